# Agate-XENG

Agate-XENG is the cross-correlation X-engine of a solar and transient radio
correlator chip. It takes 64 frequency channels of 16 signal paths, forms the
120 cross-products of every channel in four hardened partitions, tracks power
and autocorrelation per channel and path, and exports block floating point
accumulators on a 64-bit stream once per integration. This repository is its
implementation on IHP SG13G2 at 104 MHz, ported from sky130, which remains as a
synthesized reference. The block is one hard macro, `xeng_top`, of
5169.12 x 2646.00 um with four `xeng_part` partitions and 20 SRAMs.

![Routed top level (run release-09, drawn by flow/picture.tcl): four partitions in two rows, tracker
SRAMs in the west column, keep-out and merger in the east](doc/images/xeng_top_routed.png)

## Release 1.4

Release 1.4 is commit `6e063f7` (tag `release-1.4`). From clean clones
beside the locked limits, each with an empty build folder and an empty
`HOME`, `make signoff SIGNOFF_FLAGS=--release` and `make signoff8
SIGNOFF_FLAGS=--release` (run [release-09](runs/release-09.rst)) gave
**SIGNOFF PASS at `xeng_part`, `xeng_top`, `xeng_part8` and `xeng_top8`**
under the sign-off command's release bars, and each run passed all 30 of
its steps. **Both designs are signed off** by the sign-off command. Every
figure below is that of run release-09 unless another run is named.

What release 1.4 changes against release 1.3 (commit `66ace2b`, tag
`release-1.3`, run [release-08](runs/release-08.rst)):

- Workload power is lower with no output word, throughput figure,
  outline or target changed (runs [power-01](runs/power-01.rst), where
  release 1.3's power went, [power-02](runs/power-02.rst), the fixes
  and their savings, and [power-03](runs/power-03.rst)). Clock gates take
  over the hold multiplexers of registers that hold their value most
  cycles, pipeline, history and link registers load only on their valid,
  read data of a macro is taken only on the cycle after a read (flagged in
  both kits' memory wrappers), and the IHP sample buffers' read enable is
  high only on a read. Eight changed modules are proven equal to release
  1.3 with each gate read as a load enable, two more on every word they
  pass while valid (`make module-equivalence`).
- The BUSY and FRAMING_ERR synchronizers of the register file no longer
  take the AXI reset, so the first STATUS read after `s_axi_aresetn`
  alone shows the core's flags; it read 0 while the core still drained.
  The locked bench's `axi_reset` and `control` runs read STATUS in the
  first cycle after the release and failed on release 1.3's RTL at both
  cell counts (run release-09, section 2).
- The top's layout holds the core reset's paths to the partitions'
  `rst_n` pins to 3.0 ns, so that with `test_mode` at 1 the port reaches
  every partition register within the constraints' 9.615 ns bound flat;
  a first release pair failed that bound in flat timing by 2.372 ns, since
  the partition's timing view does not show its reset tree (run
  release-09, section 2). The sign-off constraints are unchanged.
- *Agate-XENG interface* states STATUS's reset value, what each reset
  does to BUSY and FRAMING_ERR, the ranges of BURST_LEVEL and
  GAIN_TARGET, CTRL's unused bits, which channels n8 counts, the 8-cycle
  rule in `run` and `wait`, the bound on `in_ready` in `wait`, and two
  latency bounds (section 8), which *Agate-XENG plan*, section 3.3,
  derives.

| Figure, workload run, typical corner | Target | `xeng_part` | `xeng_top` | `xeng_part8` | `xeng_top8` |
|---|---|---|---|---|---|
| power, release 1.3 (release-08) | - | 26.68 mW | 154.93 mW | 28.89 mW | 165.06 mW |
| power, release 1.4 | 10 % below release 1.3: 24.0 and 139.4 mW | 20.93 mW (-21.6 %) | 127.31 mW (-17.8 %) | 23.52 mW (-18.6 %) | 138.62 mW (-16.0 %) |

The released design, `xeng_part` and `xeng_top`:

| Target | Specification | Partition | Top |
|---|---|---|---|
| sign-off command | SIGNOFF PASS at both levels | PASS, 30 checks | PASS, 31 checks |
| setup, slow corner (1.08 V, 125 C), 5 % OCV, 0.3 ns uncertainty | 9.615 ns (104 MHz) | +1.157 ns (release 1.3: +1.100) | +0.281 ns (release 1.3: +0.820) |
| hold, fast corner (1.32 V, -40 C), 50 ps uncertainty | >= 0 | +0.080 ns (release 1.3: +0.047) | +0.087 ns (release 1.3: +0.077) |
| flat timing across the hierarchy, both modes and corners | >= 0 | - | +0.285 ns setup, +0.081 ns hold in func; +1.790 ns, +0.080 ns in shift (release 1.3: +0.819, +0.046; +0.542, +0.046) |
| window between `clk` and `s_axi_aclk` at the pins, both modes, slow and fast | 0.5 ns either way | - | 0.659 ns trailing, 0.760 ns leading at the fast corner, 1.919 and 1.942 ns slow (release 1.3: 0.721, 0.699; 2.005, 1.782) |
| throughput at K = 16: workload, worst arrangement, 34 consecutive blocks with holds | at most 8.0 cycles a beat | 8.0, 8.0, 8.0 | 8.0, 8.0, 8.0 |
| power at the workload, typical corner | 10 % below release 1.3 | 20.93 mW | 127.31 mW |
| outline goal | at most 2,846,000 and 13,685,000 um2 | 2,816,562 um2 (2178.72 x 1292.76 um) | 13,677,492 um2 (5169.12 x 2646.00 um) |
| utilization, routed (own cells and SRAMs outside partitions and keep-out) | 53 % | 53.3 % (floorplan check on the final DEF) | 53.3 % (floorplan check on the final DEF) |
| channel between partition rows | at most 40 um | - | 37.80 um |
| worst capacitance and slew of the sign-off report, slow corner | within 90 % of the limit | 74.1 %, 49.6 % (SRAM pins) | 61.1 %, 46.9 % (SRAM pins) |
| global routing overflow before detailed routing | none (see below) | 0 | 34 |
| static IR drop, fed at the block's own pins | 1.5 % partition, 1.0 % top | 0.044 % | 0.233 % |
| DC current density | within the kit's limits | worst 0.206 of the limit | worst 0.325 of the limit |
| DRC, LVS, antenna | clean | clean | clean (main rules; strict antenna deck on the merged GDS, no gate over a ratio of 220) |
| hold buffers on reset nets | none | none of 418 | none of 1,704 |
| spare cells, about 1 % of the cells, by region | in every region of the logic | 320 in 5 regions, within 274 um of wire | 220 in 5 regions, within 576 um of wire outside the channel |
| synthesized cells (planned 17,000 and 12,000) | `CELLS` 6 or 8, nearest the plan | 24,382 with `CELLS = 6` | 14,582 |
| IHP and sky130 netlists | identical output streams | - | 119,680 words identical over 22 runs |
| no control output unknown after reset | four-state run | - | passes, RTL and netlist |
| scan shift through every chain | pattern out equals pattern in | 4 chains, 1,029 bits, none wrong | 4 chains of 9,004 to 9,010 flops, none wrong |
| coverage (lines, branches); mutants caught (all, control) | 90 %; 85 % and 70 % | 99.1 %, 98.3 %; 29 of 30, 18 of 20 | 99.4 %, 99.1 %; 27 of 30, 19 of 20 |
| hand-off views read back, both modes, each corner's SPEF | within 20 ps of the flow, every pin reached | pass | pass |

Closed: every check of the sign-off command at all four levels under the
release bars, the outline goals, the power target of release 1.4 at both
designs, every project check above, and the tests of the review findings
C1 to C5 and E1 to E4 in [doc/design_review.rst](doc/design_review.rst),
with E3's half point of utilization not met (below). No ECO script or patch exists for release 1.4: both
changes went in through the RTL and the layout's scripts, and both levels
were laid out again. Nothing is listed in
[signoff/pending](signoff/pending).

Open, with no check failing, and listed in the integration notes' known
limitations:

- The partition's routed utilization fell from 53.9 % (release 1.3, the
  same check, run power-03) to 53.3 %, beyond the half point of review
  finding E3; the gates took over more multiplexer area than they cost.
- The top's setup margin at the slow corner is +0.281 ns (release 1.3:
  +0.820 ns; +0.346 ns at `xeng_top8`). Hold margins stay thin: +0.052
  ns at `xeng_top8` and +0.062 ns at `xeng_part8`, and +0.080 / +0.081
  ns in the released partition and in flat timing.
- The sign-off command times each partition at the top by its timing
  view, which holds only the setup of the partition's reset synchronizer
  at `rst_n`. The partition's reset tree in `shift` (5.6 ns from the pin)
  is seen only by the project's flat timing, and the top's layout holds
  its share to 3.0 ns.
- Mutant survivors of the sign-off command's draw: partition 3, 100 and
  108, top 20, 23, 26 and 94 (run release-09, section 4). Two are in the
  power recovery's gating logic and need bench cases: the export skid's
  output gate opening on every free cycle (partition mutant 100; a check
  that the port's data holds while its valid is low) and the ingress
  stream registers' gate open in `IDLE` only (top mutant 94; a case that
  writes a stream register between `ENABLE` and the first beat). Partition
  mutant 108 (no third bypass) is caught by `make bank-bench`, and top
  mutant 23 moves only the free release latency of the core reset (run
  mutants-01). Mutants 3 (the sample buffer's enable held on), 20 and 26
  were not analysed further.
- The equivalence program can't prove the bank, the tracker, the skid
  buffer, the link and the export stage equal to release 1.3, since they
  differ in values that no output uses (macro pins while the port is off,
  data while valid is low); they rest on the locked bench's gap, stop and
  reset runs (run power-02).
- The sample buffers' saving (0.73 mW a partition) comes mostly from the
  sign-off weighting each macro pin's share of time as independent; the
  access count did not change.
- The top's global routing ends with 34 tracks of overflow before
  detailed routing, which ends with no violation.
- The autocorrelation link registers that placement put into the channel
  lie up to 976 um of wire from the nearest spare cell.
- The flow's final report on its own constraints, with the scan controls
  free, reads the top's setup 0.209 ns below the sign-off, +0.072 ns on
  `scan_out[1]`. On each mode's constraints it agrees within 10 ps.
- The placement estimates before global routing keep the platform's
  per-length wire values, which were not compared with the extraction.
- A mutant of the export FIFO's sequence logic, a survivor of an earlier
  draw (run mutants-03), changes an output only after 128 exports of one
  slot, far beyond the sign-off bench's limit of 30 seconds a run. The
  project's long run `make seq-wrap-bench` passes on the RTL and fails on
  that mutant (`make seq-wrap-mutant`, a step of the release runs).
- The top's equivalence check decides 30 of 13,895 compare points, in the
  tracker's stage-2 power registers, by random cycles and not by proof.
  In the partition the sign-off's check leaves 204 points to random
  cycles, and the project's own check proves the routed netlist equal to
  the RTL.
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
in release 1.4. The figures below are those of run
[release-09](runs/release-09.rst) (`make signoff8
SIGNOFF_FLAGS=--release`, commit `6e063f7`) unless another run is named.

| Target | Specification | Partition `xeng_part8` | Top `xeng_top8` |
|---|---|---|---|
| sign-off command, release bars | SIGNOFF PASS at both levels | PASS, 30 checks | PASS, 31 checks |
| setup, slow corner, func and shift | 9.615 ns, 40 ns | +1.189 ns, +4.385 ns | +0.346 ns, +2.769 ns |
| hold, fast corner, func and shift | >= 0 | +0.062 ns, +0.062 ns | +0.052 ns, +0.052 ns |
| flat timing across the hierarchy, both modes and corners | >= 0 | - | +0.334 ns setup, +0.052 ns hold in func; +1.373 ns, +0.052 ns in shift |
| throughput at K = 16: workload, worst arrangement, 34 consecutive blocks with holds | at most 8.0 cycles a beat | 8.0, 8.0, 8.0 | 8.0, 8.0, 8.0 |
| cells from INFO, least 8-bit channels of a partition in the output | 8, at least 5 | 8, 5 | 8, 5 |
| power at the workload, typical corner | - | 23.52 mW (release 1.3: 28.89) | 138.62 mW (release 1.3: 165.06) |
| synthesized cells (planned 17,000 and 12,000) | - | 26,382 | 14,616 |
| outline goal, derived in runs [part8-01](runs/part8-01.rst) and [top8-01](runs/top8-01.rst) | at most 2,925,000 and 14,190,000 um2 | 2178.72 x 1341.90 um, 2,923,624 um2 (band grown, width kept) | 5169.12 x 2744.28 um, 14,185,513 um2 |
| utilization, routed (floorplan check on the final DEF) | 53 % | 52.8 % | 51.9 % |
| channel between partition rows | at most 40 um | - | 37.80 um |
| worst capacitance and slew of the sign-off report, slow corner | within 90 % of the limit | 78.7 %, 48.8 % (SRAM pins) | 71.9 %, 46.4 % (SRAM pins) |
| global routing overflow before detailed routing | none | 0 | 16 |
| static IR drop, fed at the block's own pins | 1.5 % partition, 1.0 % top | 0.038 % | 0.246 % |
| DC current density | within the kit's limits | worst 0.181 of the limit | worst 0.408 of the limit |
| DRC, LVS, antenna | clean | clean | clean (main rules; strict antenna deck on the merged GDS) |
| hold buffers on reset nets | none | none of 455 | none of 1,268 |
| spare cells by region | in every region of the logic | 320 in 5 regions, within 239 um of wire | 230 in 6 regions, within 292 um of wire outside the channel |
| IHP and sky130 netlists at `CELLS = 8` | identical output streams | - | 119,680 words identical over 22 runs |
| scan shift through every chain | pattern out equals pattern in | 4 chains, 1,031 bits, none wrong | 4 chains of 9,284 to 9,290 flops, none wrong |
| coverage (lines, branches); mutants caught (all, control) | 90 %; 85 % and 70 % | 99.1 %, 98.3 %; 29 of 30, 18 of 20 | 99.4 %, 99.1 %; 27 of 30, 19 of 20 |
| hand-off views, named after the level, read back, both modes | within 20 ps of the flow, every pin reached | pass | pass |
| window between `clk` and `s_axi_aclk` at the pins | 0.5 ns either way | - | 0.562 ns trailing, 0.740 ns leading at the fast corner, 1.708 and 1.785 ns slow |

Closed: every check of the sign-off command at both derivative levels under
the release bars, with the outline goals,
`bench_cells` 8, `bench_burst_channels` 5 and 8.0 cycles a beat, the
worst-arrangement, consecutive-block and export overlap runs in the bench,
the level-named hand-off, and every project check above. No row of
[signoff/pending](signoff/pending) names the derivative.

Open for the derivative:

- The top's global routing ends with 16 tracks of overflow (79 in
  release 1.3), and detailed routing ends with no violation. The channel's
  overflow was a capacity fault of the flow and is gone (run
  [overflow8-01](runs/overflow8-01.rst), three attempts).
- The autocorrelation link registers that placement put into the channel
  lie up to 924 um of wire from the nearest spare cell.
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
- Hold margins are thin: +0.062 ns in the partition and +0.052 ns at the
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
  project's proof of the routed partition decides every point), the
  mutant survivors are those of the released levels (top 20, 23, 26 and
  94; partition 3, 100 and 108), the partitions' reset tree in `shift` is
  seen only by flat timing, and the IR check does not count current that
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
the full-scale level run on the top and its fault, the sign-off command's
lock, design, bench, coverage and mutant checks on the top, the partition's flow through global placement with its floorplan, early
constraint and equivalence checks, the top's early constraint check and the
pairing of the IHP and sky130 constraints, and the strict antenna deck on
its test layout. For the eight-cell derivative it adds the sign-off
command's lock, design, bench and coverage checks on `xeng_top8`,
the eight-cell partition's flow through global placement with its
floorplan, equivalence and early checks, and the full-scale level run. It prints one line a check and
closes with the count of checks passed and failed. The two sign-off
bench steps run in the background beside the layout checks, seven jobs
each; the derivative's mutant check runs in `make signoff8` and not in
the test command. It also runs the memory wrappers' read-data flag on a
bad input (`make read-flag-negative`) and the equivalence of the modules
changed for power with release 1.3 (`make module-equivalence`, which reads
commit `66ace2b` from the repository's history). At commit `996b2f1`
the test command passed all 18 checks in 6.5 minutes (391 s, `.ci/run`
whole, run level-01) on a clean clone with an empty `HOME` and the machine
otherwise idle; the released top's bench, coverage and mutant step took
388 s of it.

The release is made by:

    make signoff SIGNOFF_FLAGS=--release

It rebuilds both levels from RTL to GDS, runs the sign-off command on the
partition and then on the top, runs the project's own checks on the
signed-off databases, writes the hand-off views and reads them back. Each
step prints PASS or FAIL, and the run ends with the count of steps passed.
The kit comparison, the long bench runs and the strict antenna deck run
in the background beside the layouts and sign-offs, on cores of their own
for each cell count. In run release-09 the released design's run took 79
minutes and the derivative's (`make signoff8`) 77 minutes, side by side on
the 15 cores of the machine with ten sign-off jobs each; their kit
comparisons took 1,425 s and 1,527 s of that step's limit of 3,600 s.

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
| `make seq-wrap-bench`, `make seq-wrap-mutant` | long run past sequence number 127 on the RTL, and on the RTL with the sequence mutant of run mutants-03 (102 of that draw), which must fail |
| `make level-bench`, `make level-mutant` | full-scale level run on the RTL (channels whose level is 0x8000 against `BURST_LEVEL` 0x8000, every word compared with the model's), and on the RTL with the tracker's level missing bit 31 of a low path's power, which must fail |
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
