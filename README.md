# Agate-XENG

Agate-XENG is the cross-correlation X-engine of a solar and transient radio
correlator chip. It takes 64 frequency channels of 16 signal paths, forms the
120 cross-products of every channel in four hardened partitions, tracks power
and autocorrelation per channel and path, and exports block floating point
accumulators on a 64-bit stream once per integration. This repository is its
implementation on IHP SG13G2 at 104 MHz, ported from sky130, which remains as a
synthesized reference.

![Routed top level (run top-05): four partitions in staggered rows, tracker
SRAMs in the west column, keep-out and merger in the east](doc/images/xeng_top_routed.png)

## Targets and results

The sign-off command gives **SIGNOFF PASS at both levels**: the partition
`xeng_part` in run part-signoff-02 and the top `xeng_top` in run
top-signoff-02, each on its final routed GDS. The design is **not yet signed
off as a whole**, because one of the project's own checks is open (the top's
routed utilization of 49.0 % against 53 %), and the two passes came from
separate runs, not from one `make signoff` on a clean checkout. The RTL is frozen at commit
`d8470e0`; later RTL changes need a reason from a report, a review or a
failing test. The table gives each target against the latest figure and the
run that gave it (records in [runs/](runs/runs.rst)).

| Target | Specification | Partition | Top | Runs |
|---|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5 % OCV, 0.3 ns uncertainty | 9.615 ns (104 MHz) | +1.011 ns | +0.053 ns | part-signoff-02, top-signoff-02 |
| hold, fast corner, 50 ps uncertainty | >= 0 | +0.066 ns | +0.048 ns | part-signoff-02, top-signoff-02 |
| flat timing across the hierarchy, both modes | >= 0 | - | +0.740 ns func, +0.057 ns shift (top-05 before its last repair margin) | flat-01 |
| throughput, workload at K = 16 | at most 8.0 cycles a beat | 8.0 | 8.0 | top-signoff-02 |
| synthesized cells (planned 17,000 and 12,000) | `CELLS` 6 or 8, nearest the plan | 26,179 with `CELLS = 6` (28,011 with 8) | 16,113 | part-02, top-signoff-02 |
| utilization, routed | 53 % | 53.6 % | 49.0 % (open) | part-signoff-02, top-05 |
| outline | about 2:1 | 2178.72 x 1292.76 um | 5231.52 x 2646.00 um | part-02, top-05 |
| channel between partitions | at most 40 um | - | 37.80 um | top-05 |
| static IR drop | 1.5 % partition, 1.0 % top | 0.041 % | 0.107 % (fed over every strap) | part-signoff-02, top-signoff-02 |
| DC current density | within the kit's limits | worst 0.160 of the limit | worst 0.409 of the limit | current-01 |
| DRC, LVS, antenna | clean | clean, extra rules included | clean, main rules | part-signoff-02, top-signoff-02 |
| IHP and sky130 netlists | identical output streams | - | 45,696 words identical | stream-01 |
| no control output unknown after reset | four-state run | - | passes, RTL and netlist | four-state-01 |
| scan shift through every chain | pattern out equals pattern in | 1,031 bits, none wrong | four chains of about 9,000 flops through all partitions, 1,045 bits, none wrong | part-04, top-scan-01 |
| coverage, mutants | 90 %; 85 % and 70 % | 99.1 % lines, 98.5 % branches | 99.4 %, 99.1 %; 26 of 30 and 19 of 20 caught | part-signoff-02, top-signoff-02 |
| sign-off command | SIGNOFF PASS at both levels | PASS | PASS | part-signoff-02, top-signoff-02 |

Open items with their figures are listed in
[signoff/pending](signoff/pending). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings and their tests
in [doc/design_review.rst](doc/design_review.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Build and test

The test command, which continuous integration runs, is:

    make test

It runs the model and script tests, the accumulate bank's unit testbench,
the sign-off command's lock, design, bench, coverage and mutant checks on the top, the
partition's flow through global placement with its floorplan, early
constraint and equivalence checks, the top's early constraint check and the
pairing of the IHP and sky130 constraints. It prints one line a check and
closes with the count of checks passed and failed.

Other targets:

| Target | Result |
|---|---|
| `make part-place`, `make top-place` | placed partition and top under `build/` |
| `make part-picture`, `make top-picture` | layout pictures |
| `make ci-flow` | partition through global placement, its checks and equivalence |
| `make bank-bench` | accumulate bank unit testbench |
| `make top-early` | early constraint check of the top |
| `make part-final part-abstract`, `make top-final` | routed GDS of each level, partition views |
| `make signoff` | both levels to GDS, both sign-offs, and the project's own checks (not yet run end to end) |
| `make part-scan-sim`, `make top-scan-sim`, `make stream-compare`, `make four-state`, `make flat-timing`, `make current-density` | the project's own checks |

`build/` is the build folder; every result in it is rebuilt from the
committed files, and a stage is redone when the content of its inputs
changes.

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3.11 with NumPy and
pytest, and the sign-off command `signoff`, which alone decides sign-off.
The synthesis, layout, simulation and equivalence programs and their
versions are listed in [tools/README.rst](tools/README.rst).
