# Agate-XENG

Agate-XENG is the cross-correlation X-engine of a solar and transient radio
correlator chip. It takes 64 frequency channels of 16 signal paths, forms the
120 cross-products of every channel in four hardened partitions, tracks power
and autocorrelation per channel and path, and exports block floating point
accumulators on a 64-bit stream once per integration. This repository is its
implementation on IHP SG13G2 at 104 MHz, ported from sky130, which remains as a
synthesized reference. The block is one hard macro, `xeng_top`, of
5169.12 x 2646.00 um with four `xeng_part` partitions and 20 SRAMs.

![Routed top level (run signoff-01): four partitions in two rows, tracker
SRAMs in the west column, keep-out and merger in the east](doc/images/xeng_top_routed.png)

## Release 1.0.1

Release 1.0.1 is commit `999614d`. From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` (run
[release-04](runs/release-04.rst), 67 minutes) gave **SIGNOFF PASS at both
levels** under the sign-off command's release bars, and all 24 of its steps
passed: both levels rebuilt from RTL to GDS, both sign-off runs, flat
timing, scan shift, floorplan, current density and hold buffer checks, the
strict antenna deck on the merged top, the kit comparison, the four-state
run, the long run past sequence number 127 with its mutant case, and the
hand-off views with their read-back and its bad-input cases. **The design
is signed off.** Release 1.0.1 has the RTL, constraints and layout of
release 1.0 (commit `c99cf22`, run [release-02](runs/release-02.rst), 20 of
20 steps): the routed DEF files of both runs are identical, and release
1.0.1 adds the antenna check, the long bench run and records. Later
commits add only run records and documents. The table gives each target
against the figure of run release-04.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS at both levels | PASS | PASS | release-04 |
| setup, slow corner (1.08 V, 125 C), 5 % OCV, 0.3 ns uncertainty | 9.615 ns (104 MHz) | +1.011 ns | +0.880 ns | release-04 |
| hold, fast corner (1.32 V, -40 C), 50 ps uncertainty | >= 0 | +0.066 ns | +0.072 ns | release-04 |
| flat timing across the hierarchy, both modes and corners | >= 0 | - | +0.879 ns setup, +0.066 ns hold in func; +1.380 ns, +0.066 ns in shift | release-04 |
| throughput, workload at K = 16 | at most 8.0 cycles a beat | 8.0 | 8.0 | release-04 |
| outline goal | at most 2,846,000 and 13,685,000 um2 | 2,816,562 um2 (2178.72 x 1292.76 um) | 13,677,492 um2 (5169.12 x 2646.00 um) | release-04 |
| utilization, routed (own cells and SRAMs outside partitions and keep-out) | 53 % | 53.6 % | 53.1 % (floorplan check on the final DEF, identical in both runs) | signoff-01 |
| channel between partition rows | at most 40 um | - | 37.80 um | release-04 |
| static IR drop, fed at the block's own pins | 1.5 % partition, 1.0 % top | 0.041 % | 0.307 % (west and east edge pins) | release-04 |
| DC current density | within the kit's limits | worst 0.160 of the limit | worst 0.311 of the limit | release-04 |
| DRC, LVS, antenna | clean | clean | clean (main rules; extra rules in drc-extra-01; strict antenna deck on the merged GDS, no gate over a ratio of 220, also in antenna-01) | release-04 |
| hold buffers on reset nets | none | none | none of 1,080 | release-04 |
| synthesized cells (planned 17,000 and 12,000) | `CELLS` 6 or 8, nearest the plan | 26,179 with `CELLS = 6` | 16,113 (113,207 with the partitions) | release-04 |
| IHP and sky130 netlists | identical output streams | - | 82,688 words identical over 18 runs | release-04 |
| no control output unknown after reset | four-state run | - | passes, RTL and netlist | release-04 |
| scan shift through every chain | pattern out equals pattern in | 4 chains, 1,031 bits, none wrong | 4 chains of 9,004 to 9,009 flops, 1,041 bits, none wrong | release-04 |
| coverage (lines, branches); mutants caught (all, control) | 90 %; 85 % and 70 % | 99.1 %, 98.5 %; 29 of 30, 19 of 20 | 99.4 %, 99.1 %; 26 of 30, 19 of 20 | release-04 |
| hand-off views read back | within 20 ps of the flow, pins as documented | pass | pass | release-04 |

Closed: every check of the sign-off command at both levels, the outline
goals of both levels (the top within 13,685,000 um2 at 53.1 % routed
utilization), the kit's extra DRC rules on the merged top (run
drc-extra-01), a stricter copy of the kit's antenna deck on the merged top
(run antenna-01, and a step of `make signoff` since release-04) and every
project check above. Nothing is listed in
[signoff/pending](signoff/pending).

Open, with no check failing, and listed in the integration notes' known
limitations:

- One survivor of the sign-off command's partition mutant check (102) can
  change an output only after 128 exports of one slot (2,064 blocks at
  K = 16), far beyond that bench's limit of 30 seconds a run, so the
  command still counts it as a survivor. The project's own long run
  `make seq-wrap-bench` (4.3 million cycles) passes on the RTL and fails
  on the mutant (run mutants-03).
- The top's equivalence check decides 30 of 13,889 compare points, in the
  tracker's stage-2 power registers, by random cycles and not by proof.
- Hold margins are thin: +0.066 ns in the partition and flat, +0.072 ns at
  the top. The AXI clock may trail the core clock at the pins by at most
  0.11 ns.
- The IR check counts the current that crosses a partition from one side
  to the other at neither level; an estimate by hand bounds the top's own
  drop at about 0.7 % against its 1.0 % share (run ir-01).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings and their
tests in [doc/design_review.rst](doc/design_review.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Every run that
decided something is in [runs/runs.rst](runs/runs.rst), with its record.

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model and script tests, the accumulate bank's unit testbench,
the sign-off command's lock, design, bench, coverage and mutant checks on the
top, the partition's flow through global placement with its floorplan, early
constraint and equivalence checks, the top's early constraint check and the
pairing of the IHP and sky130 constraints, and the strict antenna deck on
its test layout. It prints one line a check and
closes with the count of checks passed and failed.

The release is made by:

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both levels from RTL to GDS, runs the sign-off command on the
partition and then on the top, runs the project's own checks on the
signed-off databases, writes the hand-off views and reads them back. Each
step prints PASS or FAIL, and the run ends with the count of steps passed.
It took 67 minutes on ten cores in run release-04.

Other targets:

| Target | Result |
|---|---|
| `make part-final part-abstract`, `make top-final` | routed GDS of each level, partition views |
| `make part-place`, `make top-place`, `make part-picture`, `make top-picture` | placed levels and their pictures |
| `make handoff`, `make handoff-check`, `make handoff-check-negative` | hand-off views of both levels in `build/handoff/`, their read-back, and the read-back on bad views |
| `make handoff-clock-paths` | slack between the two clocks from the hand-off views |
| `make sky130-synth`, `make ihp-synth-flat`, `make stream-compare` | sky130 reference netlist, flat IHP netlist, and the comparison of their output streams |
| `make flat-timing` | both levels timed flat, both modes, slow and fast |
| `make part-scan-sim`, `make top-scan-sim` | scan shift through every chain of the routed netlists |
| `make four-state`, `make current-density LEVEL=...`, `make hold-buffers LEVEL=...` | four-state run after reset, supply current density, hold buffer sources |
| `make top-antenna`, `make antenna-negative` | strict antenna deck on the merged top, and its test layout that must fail |
| `make seq-wrap-bench`, `make seq-wrap-mutant` | long run past sequence number 127 on the RTL, and on the RTL with partition mutant 102, which must fail |
| `make ci-flow`, `make bank-bench`, `make top-early` | partition through global placement, bank testbench, early checks of the top |

`build/` is the build folder; every result in it is rebuilt from the
committed files, and a stage is redone when the content of its inputs
changes.

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3.11 with NumPy and
pytest, and the sign-off command `signoff`, which alone decides sign-off.
The synthesis, layout, simulation and equivalence programs, their versions
and the step that each runs are listed in [tools/README.rst](tools/README.rst).
