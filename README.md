# Agate-XENG

Agate-XENG is the cross-correlation X-engine of a solar and transient radio
correlator chip. It takes 64 frequency channels of 16 signal paths, forms the
120 cross-products of every channel in four hardened partitions, tracks power
and autocorrelation per channel and path, and exports block floating point
accumulators on a 64-bit stream once per integration. This repository is its
implementation on IHP SG13G2 at 104 MHz, ported from sky130, which remains as a
synthesized reference. The block is one hard macro, `xeng_top`, of
5169.12 x 2646.00 um with four `xeng_part` partitions and 20 SRAMs.

![Routed top level (run power-03, drawn by flow/picture.tcl): four partitions in two rows, tracker
SRAMs in the west column, keep-out and merger in the east](doc/images/xeng_top_routed.png)

## Power recovery (release 1.4 in preparation)

This commit lowers the workload power of both designs with no output word,
throughput figure, outline or target changed (runs
[power-01](runs/power-01.rst), where release 1.3's power went, and
[power-02](runs/power-02.rst), the fixes and their savings). Clock gates
take over the hold multiplexers of registers that hold their value most
cycles, pipeline, history and link registers load only on their valid,
read data of a macro is taken only on the cycle after a read (flagged in
both kits' memory wrappers), and the IHP sample buffers' read enable is
high only on a read. Eight changed modules are proven equal to release
1.3 with each gate read as a load enable, two more on every word they pass
while valid. The whole sign-off of the four levels passed on these
layouts without the release bars (run [power-03](runs/power-03.rst)),
and its main figures are recorded in `runs/signoff.csv`. Release 1.4, the
two release runs from one commit, is not made yet: the tables below are
release 1.3's, with the power of this commit beside it.

| Figure, workload run, typical corner | Target | `xeng_part` | `xeng_top` | `xeng_part8` | `xeng_top8` |
|---|---|---|---|---|---|
| power, release 1.3 (release-08) | - | 26.68 mW | 154.93 mW | 28.89 mW | 165.06 mW |
| power, this commit (power-03) | 10 % below release 1.3: 24.0 and 139.4 mW | 20.93 mW (-21.6 %) | 127.13 mW (-17.9 %) | 23.52 mW (-18.6 %) | 138.20 mW (-16.3 %) |
| setup, func, slow corner (power-03) | >= 0 | +1.157 ns | +0.270 ns | +1.189 ns | +0.413 ns |
| hold, fast corner (power-03; release 1.3) | >= 0 | +0.080 ns; +0.047 | +0.088 ns; +0.077 | +0.062 ns; +0.067 | +0.070 ns; +0.049 |
| cell area (power-03; release 1.3) | outline locked | 747,204; 762,999 um2 | 447,250; 453,204 um2 | 787,433; 794,773 um2 | 445,856; 449,106 um2 |
| utilization, floorplan check on the final DEF (power-03; release 1.3, same check) | within 0.5 points of release 1.3 | 53.3 %; 53.9 % | 53.2 %; 53.5 % | 52.8 %; 53.0 % | 51.7 %; 51.8 % |
| global routing overflow (power-03; release 1.3) | none | 0; 4 | 38; 36 | 0; 0 | 28; 79 |

Open in the power recovery:

- Release 1.4 itself: the two release runs from one commit with the
  release bars, the hand-off views rebuilt from them, and tag
  `release-1.4`. The release script now runs the kit comparison, both
  long bench runs and the strict antenna deck in the background beside the
  layouts and sign-offs; the kit comparison took 1,571 s of its 3,600 s at
  six jobs beside two sign-off runs (run power-03), and the release runs
  will give its figure there.
- The partition's routed utilization fell 0.6 points (53.9 to 53.3 % by
  the floorplan check), beyond the half point of review finding E3; the
  gates took over more multiplexer area than they cost.
- The top's setup margin fell from +0.820 to +0.270 ns at the slow
  corner (+0.413 ns, from +0.369, at `xeng_top8`); the worst path runs
  from the merger's `auto_index` to the ingress's `quiet_count`, through
  the idle flags of the stop logic. Global routing overflow is 38 at the
  top (36 before) and 28 at `xeng_top8` (79 before), and detailed routing
  ends with no violation at all four levels.
- In run power-03 each top failed one check, `levels`, because the
  partitions' runs were made before the last two top modules changed; the
  top's other 29 checks passed. The release runs sign off each partition
  and its top from one commit.
- Two mutants in the new gating logic survive, each needing a bench
  change to be caught: the export skid's output gate opening on every free
  cycle (partition mutant 100; a check that the port's data holds while
  its valid is low) and the ingress stream registers' gate open in `IDLE`
  only (top mutant 94; a case that writes a stream register between
  `ENABLE` and the first beat). Partition mutant 108 (no third bypass) is
  caught by `make bank-bench`.
- The equivalence program can't prove the bank, the tracker, the skid
  buffer, the link and the export stage equal to release 1.3, since they
  differ in values that no output uses (macro pins while the port is off,
  data while valid is low); they rest on the locked bench's gap, stop and
  reset runs (run power-02).
- The sample buffers' saving (0.73 mW a partition) comes mostly from the
  sign-off weighting each macro pin's share of time as independent; the
  access count did not change.

## Release 1.3

Release 1.3 is commit `66ace2b` (tag `release-1.3`). From clean clones
beside the locked limits, each with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` and `make signoff8 SIGNOFF_FLAGS=--release` (run
[release-08](runs/release-08.rst)) gave **SIGNOFF PASS at `xeng_part`,
`xeng_top`, `xeng_part8` and `xeng_top8`** under the sign-off command's
release bars. **Both designs are signed off** by the sign-off command.
Each of the two runs passed all 30 of its steps. A first released run
from the same commit passed 29 of its 30 steps; its kit comparison ran out
of its own time limit after a process outside the project had suspended
it for 34 minutes (see the record). Release 1.3 keeps the RTL of release 1.2, and the released
design's netlists and layouts are equal byte for byte to release 1.2's,
rebuilt on this machine. What changed is the derivative: its outlines are
locked goals, its top's channel no longer loses routing capacity to the
tracker SRAM's box (run [overflow8-01](runs/overflow8-01.rst)), its spares
reach every cell within 279 um of wire (run [spares-02](runs/spares-02.rst)),
and its hand-off files carry its level names. The bench of all four levels
runs a case of 34 consecutive blocks with export holds, and the released
levels' bench now runs the worst arrangement of boundaries too, followed
by the worst next block (runs [blocks-01](runs/blocks-01.rst) and
[blocks-02](runs/blocks-02.rst)). Release 1.2 stays at commit `4d3db3b`
(tag `release-1.2`, run [release-07](runs/release-07.rst)). Every figure
below is that of run release-08 unless another run is named.

The released design, `xeng_part` and `xeng_top`:

| Target | Specification | Partition | Top |
|---|---|---|---|
| sign-off command | SIGNOFF PASS at both levels | PASS | PASS |
| setup, slow corner (1.08 V, 125 C), 5 % OCV, 0.3 ns uncertainty | 9.615 ns (104 MHz) | +1.100 ns | +0.820 ns |
| hold, fast corner (1.32 V, -40 C), 50 ps uncertainty | >= 0 | +0.047 ns (release 1.1: +0.067) | +0.077 ns (release 1.1: +0.056) |
| flat timing across the hierarchy, both modes and corners | >= 0 | - | +0.819 ns setup, +0.046 ns hold in func; +0.542 ns, +0.046 ns in shift (release 1.1: +0.623, +0.056; +1.976, +0.056) |
| window between `clk` and `s_axi_aclk` at the pins, both modes, slow and fast | 0.5 ns either way | - | 0.721 ns trailing, 0.699 ns leading at the fast corner, 2.005 and 1.782 ns slow (release 1.1: 0.576, 0.716; 1.538, 1.855) |
| throughput at K = 16: workload, worst arrangement, 34 consecutive blocks with holds | at most 8.0 cycles a beat | 8.0, 8.0, 8.0 | 8.0, 8.0, 8.0 |
| power at the workload, typical corner | release 1.4: 10 % below release 1.3 | 26.68 mW; this commit 20.93 mW (power-03) | 154.93 mW; this commit 127.13 mW (power-03) |
| outline goal | at most 2,846,000 and 13,685,000 um2 | 2,816,562 um2 (2178.72 x 1292.76 um) | 13,677,492 um2 (5169.12 x 2646.00 um) |
| utilization, routed (own cells and SRAMs outside partitions and keep-out) | 53 % | 54.1 % (floorplan check on the final DEF) | 51.5 % (floorplan check on the final DEF) |
| channel between partition rows | at most 40 um | - | 37.80 um |
| worst capacitance and slew of the sign-off report, slow corner | within 90 % of the limit | 68.9 %, 51.6 % (SRAM pins) | 42.3 %, 51.0 % (SRAM pins) |
| global routing overflow before detailed routing | none (see below) | 4 | 36 |
| static IR drop, fed at the block's own pins | 1.5 % partition, 1.0 % top | 0.041 % | 0.294 % (west and east edge pins) |
| DC current density | within the kit's limits | worst 0.166 of the limit | worst 0.303 of the limit |
| DRC, LVS, antenna | clean | clean | clean (main rules; strict antenna deck on the merged GDS, no gate over a ratio of 220) |
| hold buffers on reset nets | none | none of 409 | none of 1,284 |
| spare cells, about 1 % of the cells, by region | in every region of the logic | 320 in 5 regions, within 278 um of wire | 220 in 5 regions, within 313 um of wire outside the channel |
| synthesized cells (planned 17,000 and 12,000) | `CELLS` 6 or 8, nearest the plan | 26,179 with `CELLS = 6` | 16,082 |
| IHP and sky130 netlists | identical output streams | - | 82,688 words identical over 18 runs |
| no control output unknown after reset | four-state run | - | passes, RTL and netlist |
| scan shift through every chain | pattern out equals pattern in | 4 chains, 1,031 bits, none wrong | 4 chains of 9,004 to 9,010 flops, none wrong |
| coverage (lines, branches); mutants caught (all, control) | 90 %; 85 % and 70 % | 99.1 %, 98.5 %; 29 of 30, 19 of 20 | 99.4 %, 99.1 %; 26 of 30, 19 of 20 |
| hand-off views read back, both modes, each corner's SPEF | within 20 ps of the flow, every pin reached | pass | pass |

Closed: every check of the sign-off command at both levels, the outline
goals of both levels, every project check above, and the five findings of
the release 1.2 plan's review (C1 to C5 in
[doc/design_review.rst](doc/design_review.rst)). Nothing is listed in
[signoff/pending](signoff/pending).

Open, with no check failing, and listed in the integration notes' known
limitations:

- Hold margins stay thin. The partition's fell from +0.067 ns to
  +0.047 ns when the estimates took the kit's wire and via resistance,
  and flat timing gives +0.046 ns. The top's rose from +0.056 ns to
  +0.077 ns.
- The top's global routing ends with 36 tracks of overflow before
  detailed routing, which ends with no violation.
- The autocorrelation link registers that placement put into the channel
  lie up to 1,454 um of wire from the nearest spare cell.
- The flow's final report on its own constraints, with the scan controls
  free, reads the top's setup 0.378 ns below the sign-off on a scan
  output. On each mode's constraints it agrees within 61 ps.
- The placement estimates before global routing keep the platform's
  per-length wire values, which were not compared with the extraction.
- One survivor of the sign-off command's partition mutant check (102) can
  change an output only after 128 exports of one slot, far beyond that
  bench's limit of 30 seconds a run. The project's long run
  `make seq-wrap-bench` passes on the RTL and fails on the mutant (run
  mutants-03).
- The top's equivalence check decides 30 of 13,889 compare points, in the
  tracker's stage-2 power registers, by random cycles and not by proof.
  In the partition the sign-off's check leaves 191 points to random
  cycles, and the project's own check proves the routed netlist equal to
  the RTL.
- The kit comparison of `make signoff` now simulates 44 runs, since the
  bench gained its two worst-case runs, and took 2,939 s of its own limit
  of 3,600 s at four jobs in the derivative's release run; a loaded
  machine can take it past the limit (run release-08).
- The IR check counts the current that crosses a partition from one side
  to the other at neither level; an estimate on paper bounds the top's own
  drop at about 0.7 % against its 1.0 % share (run ir-01).

## Eight-cell derivative

The derivative is the same RTL built with eight multiply cells a partition
(`make signoff8`, `CELLS=8`), which holds five channels a partition at
8 bits against the released three. Its levels are `xeng_part8` and
`xeng_top8`, with locked limits of their own that add
`bench_cells` = 8, `bench_burst_channels` >= 5 and at most 8.0 cycles a
beat, and it is built in `build/xeng_part8`, `build/xeng_top8` and folders
with the suffix `_cells8`, and its outline goals are locked limits
(`die_area_um2` at most 2,925,000 and 14,190,000 um2). It is signed off
in release 1.3. The figures below are those of run
[release-08](runs/release-08.rst) (`make signoff8
SIGNOFF_FLAGS=--release`, commit `66ace2b`) unless another run is named. The released design's
netlists are unchanged by the build choice: the six-cell partition, top
and flat netlists of both kits are byte-equal to release 1.2's (run
[cells-01](runs/cells-01.rst)).

| Target | Specification | Partition `xeng_part8` | Top `xeng_top8` |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS at both levels | PASS, 30 checks | PASS, 31 checks |
| setup, slow corner, func and shift | 9.615 ns, 40 ns | +1.080 ns, +4.872 ns | +0.369 ns, +1.918 ns |
| hold, fast corner, func and shift | >= 0 | +0.067 ns, +0.067 ns | +0.049 ns, +0.049 ns |
| flat timing across the hierarchy, both modes and corners | >= 0 | - | +0.369 ns setup, +0.049 ns hold in func; +1.792 ns, +0.049 ns in shift |
| throughput at K = 16: workload, worst arrangement, 34 consecutive blocks with holds | at most 8.0 cycles a beat | 8.0, 8.0, 8.0 | 8.0, 8.0, 8.0 |
| cells from INFO, least 8-bit channels of a partition in the output | 8, at least 5 | 8, 5 | 8, 5 |
| power at the workload, typical corner | - | 28.89 mW; this commit 23.52 mW (power-03) | 165.06 mW; this commit 138.20 mW (power-03) |
| synthesized cells (planned 17,000 and 12,000) | - | 28,011 | 16,142 |
| outline goal, derived in runs [part8-01](runs/part8-01.rst) and [top8-01](runs/top8-01.rst) | at most 2,925,000 and 14,190,000 um2 | 2178.72 x 1341.90 um, 2,923,624 um2 (band grown, width kept) | 5169.12 x 2744.28 um, 14,185,513 um2 |
| utilization, routed (floorplan check on the final DEF) | 53 % | 53.4 % | 50.1 % |
| channel between partition rows | at most 40 um | - | 37.80 um |
| worst capacitance and slew of the sign-off report, slow corner | within 90 % of the limit | 77.1 %, 51.0 % (SRAM pins) | 57.5 %, 48.3 % (SRAM pins) |
| global routing overflow before detailed routing | none | 0 | 79 (231 in run signoff8-03) |
| static IR drop, fed at the block's own pins | 1.5 % partition, 1.0 % top | 0.060 % | 0.289 % |
| DC current density | within the kit's limits | worst 0.257 of the limit | worst 0.429 of the limit |
| DRC, LVS, antenna | clean | clean | clean (main rules) |
| hold buffers on reset nets | none | none of 421 | none of 826 |
| spare cells by region | in every region of the logic | 320 in 5 regions, within 235 um of wire (run signoff8-03) | 230 in 6 regions, within 279 um of wire (run [spares-02](runs/spares-02.rst)) |
| IHP and sky130 netlists at `CELLS = 8` | identical output streams | - | 100,096 words identical over 20 runs (run signoff8-03) |
| scan shift through every chain | pattern out equals pattern in | 4 chains, 1,029 bits, none wrong | 4 chains of 9,280 to 9,286 flops, none wrong |
| coverage (lines, branches); mutants caught (all, control) | 90 %; 85 % and 70 % | 99.1 %, 98.5 %; 29 of 30, 19 of 20 | 99.4 %, 99.1 %; 26 of 30, 19 of 20 |
| hand-off views, named after the level, read back, both modes | within 20 ps of the flow, every pin reached | pass | pass, output hold explained by the reference register's spread |
| window between `clk` and `s_axi_aclk` at the pins | 0.5 ns either way | - | 0.861 ns trailing, 0.746 ns leading at the fast corner, 2.129 and 1.963 ns slow |

Closed: every check of the sign-off command at both derivative levels under
the release bars, with the outline goals,
`bench_cells` 8, `bench_burst_channels` 5 and 8.0 cycles a beat, the
worst-arrangement, consecutive-block and export overlap runs in the bench,
the spare reach, the level-named hand-off, and every project
check above. The first sign-off (run [signoff8-01](runs/signoff8-01.rst))
failed one TopMetal2 spacing in the channel, which the grid script now
avoids, and the whole `make signoff8` run
([signoff8-02](runs/signoff8-02.rst)) failed only on run table rows and
on the hand-off read-back rule, both since corrected. No row of
[signoff/pending](signoff/pending) names the derivative.

Open for the derivative:

- The top's global routing ends with 79 tracks of overflow, all of it on
  the exit of the west column beside the tracker macros, where placement
  put the distributor's chain FIFOs; detailed routing ends with no
  violation. The channel's overflow was a capacity fault of the flow and
  is gone (run [overflow8-01](runs/overflow8-01.rst), three attempts).
- The consecutive-block case holds exports in 8 blocks of 16 with holds
  of up to 58 cycles, shorter than the worst block's 186 (run
  [blocks-01](runs/blocks-01.rst)). The worst two-block sequence, derived
  from the channels' start times, runs in the worst-arrangement case: the
  same partition's next burst holds 5 cycles with six cells and none with
  eight, against the about 105 cycles that would stop the input with six
  cells (run [blocks-02](runs/blocks-02.rst)). The derivation is
  arithmetic, not simulation; the bench runs the sequence it gives, not every table of
  8-bit channels.
- The export overlap check bounds the gap between the two runs (at most
  5 output cycles) and does not see the run queue; the review's test, a
  channel 0 word before the last channel 15 word, cannot occur in this RTL
  (*Agate-XENG design review*, section 6.5).
- Hold margins are thin: +0.067 ns in the partition and +0.049 ns at the
  top and in flat timing.
- The flow's session reads the top's output hold 100 ps (fast corner)
  and 292 ps (slow) below the sign-off, within the spread of its reference
  register. The views read 3 ps and 57 ps below the sign-off (run
  signoff8-03, on the layout before overflow8-01).
- The placed top's flow constraints, with `scan_en` free, read -0.507 ns on
  the `scan_en` paths, 26 ps beyond 5 % of the period; each mode's
  constraints read +0.301 ns and +2.522 ns (run [top8-01](runs/top8-01.rst)).
- The hand-off files carry the level's name (`xeng_part8`, `xeng_top8`),
  and so do their Liberty library names, but the module, macro and cell
  names are the released ones, so on the chip only INFO (`0x00000058`
  against `0x00000036`) tells the derivative apart.
- As for the released design: the sign-off's equivalence leaves 272 of the
  partition's and 30 of the top's compare points to random cycles (the
  project's proof of the routed partition decides every point), the top's
  mutant survivors cannot change an output or move only the free release
  latency of the core reset, and the IR check does not count current that
  crosses a partition.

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
its test layout. For the eight-cell derivative it adds the sign-off
command's lock, design, bench and coverage checks on `xeng_top8`
and the eight-cell partition's flow through global placement with its
floorplan, equivalence and early checks. It prints one line a check and
closes with the count of checks passed and failed. The two sign-off
bench steps run in the background beside the layout checks, seven jobs
each; the derivative's mutant check runs in `make signoff8` and not in
the test command. It also runs the memory wrappers' read-data flag on a
bad input (`make read-flag-negative`) and the equivalence of the modules
changed for power with release 1.3 (`make module-equivalence`, which reads
commit `66ace2b` from the repository's history). At commit `5796d5a` the
test command passed all 15 checks in 14.0 minutes (841 s) on a clean clone
with an empty `HOME`, beside two whole sign-off runs; the released top's
bench, coverage and mutant step took 838 s of it.

The release is made by:

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both levels from RTL to GDS, runs the sign-off command on the
partition and then on the top, runs the project's own checks on the
signed-off databases, writes the hand-off views and reads them back. Each
step prints PASS or FAIL, and the run ends with the count of steps passed.
It took 80 minutes on ten cores in run release-07. In run release-08 the
derivative's run (`make signoff8`) took 207 minutes on eight cores beside
other runs, and the released design's 197 minutes with eight sign-off
jobs; their kit comparisons took 2,939 s and 2,518 s of that step's limit of
3,600 s.

The make variable `CELLS` chooses the build: 6, the default, gives the
released levels `xeng_part` and `xeng_top`, and `CELLS=8` the derivative's
`xeng_part8` and `xeng_top8` in `build/xeng_part8`, `build/xeng_top8` and
folders with the suffix `_cells8`. Every target below takes it, and
`make signoff8` is the derivative's whole rebuild and sign-off.

Other targets:

| Target | Result |
|---|---|
| `make part-final part-abstract`, `make top-final` | routed GDS of each level, its SPEF of each corner, final reports of the flow's constraints and of each mode, partition views |
| `make part-parasitics`, `make top-parasitics` | extraction of a level's final DEF, one SPEF a corner, as sign-off makes it |
| `make rc-compare LEVEL=...` | the estimates of global routing against the routed extraction, by layer and net length, for six sets of wire values |
| `make part-final-equivalence` | proof that the routed partition netlist equals the RTL |
| `make part-place`, `make top-place`, `make part-picture`, `make top-picture` | placed levels and their pictures |
| `make handoff`, `make handoff-check`, `make handoff-check-negative` | hand-off views of both levels and both modes in `build/handoff/`, their library names, timing, port and pin-access read-backs, and the read-backs on bad views; with `CELLS=8` in `build/handoff_cells8/`, every file named after the level (`xeng_part8.lef`, `xeng_top8_slow_1p08V_125C.lib`, ...) |
| `make handoff-clock-paths`, `make handoff-clock-paths-negative` | window between `clk` and `s_axi_aclk` from the hand-off views, and the same with 0.6 ns of skew spent, which must fail |
| `make spare-cells LEVEL=...`, `make spare-cells-negative LEVEL=...` | spare cells of a level by region and kind, and the final database with one region's spares removed, which must fail |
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
