# Pisces-RSB

Pisces-RSB is the receive sample buffer of a 5G handset modem, hardened as one
block, `pisces_rsb`, on ASAP7. It takes four streams of 32-bit IQ samples (two
carriers on two antennas), drops each symbol's cyclic prefix except its last
window span, keeps the symbols in sixteen 256 x 128 sample banks, and sends each
completed symbol to the FFT engine with the stream's frequency offset removed
and the windowed prefix added onto the symbol tail. The least-slack stream
leaves first. The core clock runs at 1.35 GHz and the APB clock at 100 MHz.
The block has four emission lanes, so a 4,096-point symbol leaves in 1,024
cycles.

![Floorplan of route_20](runs/floorplan.png)

The strip is 4:1: ingress pins on the north edge, emission pins on the south
edge, APB, clocks and scan on the west edge, and the banks (blue) in two
groups of four facing pairs on either side of the centre, which holds most of
the logic (grey, darker where denser). The clock enters at the west edge and
runs to a root at the centre of the register load. The trunk, the root and
the three levels of the top tree are drawn in red and the sector buffers in
orange, with lines to their loads. `scripts/floorplan_picture.py` draws the
picture from the final DEF (`make floorplan_picture`). The routed layout is in
[runs/routed.png](runs/routed.png).

## Releases

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.1 | 098c680 | route_20 | every memory clock gated by its access; each register cluster of a clock gate on a copy of the gate and a leaf buffer, which cut the clock network's power |
| 1.0 | 5f627c3 | route_19 | first release |

Release 1.1 changes the RTL only in the memory wrappers, which now gate
their memory's clock (commit 65ed16b), and the flow only in the clock tree
stage (commit 61ecad8). The record of the release, with the power by part
before and after, the clock attempts and the timing of both releases, is
[runs/release_1.1.rst](runs/release_1.1.rst); that of release 1.0 is
[runs/release_1.0.rst](runs/release_1.0.rst).

To rebuild release 1.0, check out its commit in a folder of its own, with an
empty build folder, and run the flow or the whole target there:

    git clone REPOSITORY rsb-1.0 && cd rsb-1.0 && git checkout 5f627c3
    make final gds views                 # route_19, GDS and views
    make signoff SIGNOFF_FLAGS=--release # or: rebuild and sign off

The flow is deterministic at its pinned thread counts: a rebuild of 1.0 on
2026-12-21 (from commit 2779e14, whose flow is 5f627c3's) gave route_19's GDS
byte for byte (SHA-256 f2e8c323...) and its clock report unchanged.

## Targets and results

The RTL was frozen at commit 1744e69, and the outline with it, and release
1.1 changed only the memory wrappers. The core is 476.496 x 118.800 um
(56,607.7 um2) and the die 480.816 x 123.120 um (59,198.1 um2), a 4:1 strip
sized for 62% utilization from the placed cells, taps and memories. The
specification's floorplan section gives the derivation. The planned size is
61,300 cells, the first synthesis at four lanes, with a ceiling of 123,000.

Figures come from the final layout route_20 as `make signoff
SIGNOFF_FLAGS=--release` built and checked it from a clean checkout of the
release commit 098c680 (the release run), unless the last column says
otherwise. The release run's figures equal the record run's (its record
check compared all 20). Release 1.0's figures (route_19) stand beside them. Power, the
memories' leakage and IR drop rest on the abstract memory models and are
estimates.

| Target | Limit | 1.1 (route_20) | 1.0 (route_19) | Run of the 1.1 figure |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +24.9 ps at SS and hold WNS +9.6 ps at FF in the functional mode; scan shift +222.5 ps and +9.6 ps; flow +26.3 ps and +9.9 ps | +21.3 and +8.7 ps; scan shift +207.2 and +8.7 ps | release sign-off, slack, both modes at SS, TT and FF |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | 4,096 | release sign-off, bench and goals |
| bench_latency_cycles | at most 28 | 23 | 23 | release sign-off, bench and goals |
| synthesized cells | planned 61,300, at most 123,000 | 61,184 in the netlist (synth_cells), 61,118 without its buffers and ties (the size check's count) | 61,283 and 61,215 | release sign-off, size |
| die area | at most 59,200 um2 | 59,198.1 um2 (480.816 x 123.120 um) | the same | release sign-off, goals |
| utilization (cells, taps and memories over the core) | 62% at freeze | 62.1% placed, 64.5% after routing | 62.0% and 65.7% | floorplan check, utilization report |
| clk insertion at SS, no derate | 350 ps | 340.2 ps (TT 279.3 ps, FF 248.5 ps) | 334.7 ps (TT 273.9, FF 243.0) | clock report |
| clk skew at SS, no derate | 40 ps | 30.0 ps (TT 34.8 ps, FF 39.5 ps) | 32.0 ps (TT 34.6, FF 39.6) | clock report |
| clock slew | 60 ps at TT | 31.7 ps | 36.3 ps | release sign-off, clocks |
| memories' power from their views, workload at TT (estimate) | at most 40 mW | 3.0 mW | 79.0 mW | power check summed by part |
| clock network's power, workload at TT | at most 15 mW | 8.7 mW | 21.9 mW (21.3 mW in the plan's sum over fewer cells) | power check summed by part |
| TT leakage of the logic cells, before and after Vt recovery | after at most 75.7 uW | 58.7 uW and 52.1 uW (power check's sum 56.3 uW) | 81.1 and 75.7 uW (79.3 uW) | Vt recovery stage |
| TT leakage of the clock network | below 52.7 uW | 29.1 uW over 3,349 cells (power check's sum 31.3 uW) | 52.7 uW over 5,935 cells (54.2 uW) | clock report |
| router DRC markers | 0 | 0 | 0 | route and ECO stages, release sign-off, routing |
| DRC (sign-off deck) | no class beyond a stock block's | 0 markers outside the stock rules, in 345 of 637 windows over 11 draws | 0 markers in 318 windows | release sign-off, drc and draws with seeds 1 to 10 |
| static IR drop per rail (estimate) | 3% | VDD 1.18%, VSS 0.82% | VDD 2.17%, VSS 1.57% | release sign-off, ir |
| power on the workload at TT (estimate) | | 85.6 mW, of which 71.5 mW in the memories (68.5 mW of it the configured full-load figures) | 174.7 mW, 147.5 mW in the memories | release sign-off, power |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 0.9%, LVT 18.6%, RVT 80.5% | SLVT 1.7%, LVT 21.5%, RVT 76.8% | Vt mix report |
| coverage over the 12 runs | 90% of lines and branches | lines 98.9%, branches 97.7% | the same | release sign-off, coverage |
| mutants | 85% (all), 70% (control) | 86.7% (26 of 30) and 95% | 90% and 95% | release sign-off, mutants |
| planted faults of the design review | each caught | 10 of 10 | 9 of 9 | release sign-off, faults |
| scan chains | 12, balanced within one flop | 12 of 1,473 and 1,474 flops, all flushed | the same | scan flush |
| hand-off views | each check passes | 21 of 21 items pass | 20 of 21 | view check |
| equivalence of the final netlist with the RTL | proved | proved by the sign-off and by the own run (two proofs) | the same | release sign-off, equiv, own equivalence run |

## What is closed and what is open

Closed in release 1.1:

- Every memory's clock is gated by its access inside its wrapper, through
  `rsb_clock_gate` with its test enable on `scan_en`. Both ports of a staging
  memory share one gate. The memories take 3.0 mW from their views on the
  workload, against 79.0 mW in 1.0 (estimate).
- Each register cluster of a clock gate (at most 16 registers within about
  40 um) has a copy of the gate at the branch stage and a BUFx6f leaf buffer
  below it, and each memory gate drives the memory's own leaf buffer. The
  clock network takes 8.7 mW against 21.9 mW, and leaks 29.1 uW at TT against
  52.7 uW (clock report). The six attempts are in
  [runs/clock_gating.rst](runs/clock_gating.rst).
- Both clock targets at SS hold: 340.2 ps of insertion and 30.0 ps of skew
  (TT 279.3 and 34.8 ps, FF 248.5 and 39.5 ps). Every `clk` sink is eight
  stages deep, which the flow checks after the tree stage and on the routed
  layout, and every clock gate's test enable reaches `scan_en`; `make
  clock_checks_test` shows both checks failing on a broken copy of the tree.
- The logic cells leak 52.1 uW at TT after the Vt recovery, against 75.7 uW.
- The view check passes all 21 items: on route_20 the timing model's
  `fft_ready` hold at SS agrees with the flat timing within 0.1 ps (see the
  open items for its cause).
- The design review's findings P1 to P5 on the power plan each have a fix and
  a covering run or test; P4's planted fault is caught by the bench, which
  brings the planted faults to 10.
- The corrected locked limits are in use: a ceiling of 123,000 synthesized
  cells (planned 61,300) and a die area of at most 59,200 um2, which the
  frozen outline meets (59,198.1 um2).
- The hand-off views are built by `make views`, checked by `make
  check_views`, committed in [views/](views/) and compared by every sign-off
  run (`[[rebuilt]]`); the GDS, netlists and SPEF are listed in
  [views/MANIFEST.rst](views/MANIFEST.rst).
- The own equivalence run proves the final netlist equal to the RTL in two
  steps, RTL to the synthesized netlist and that to the final netlist with
  the clock gate copies allowed (`make equiv`), and fails on a netlist with
  one gate changed. CI and `make signoff` run it.
- `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 84a2832
  rebuilt route_20 (GDS SHA-256 d46da44b..., equal to the working build's),
  passed every own check, the view check included, and ended in SIGNOFF PASS
  with 30 checks passed, so the record holds route_20's figures.
- Release 1.1: `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` from a
  clean checkout of 098c680 rebuilt the same GDS, passed every own check and
  ended in **SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen,
  antenna, levels**. The target passed as a whole, with no listed item.

Open:

- DRC ran on 345 of route_20's 637 windows in 11 draws (the release run's
  and seeds 1 to 10), without a marker outside the stock rules; release 1.0's
  9 draws reached 318 windows. The draws are random, so these are not the
  same windows as 1.0's. They fall mostly on the centre and on the north and
  south row bands, and seldom over the memory banks (`scripts/drc_windows.py
  --map`). The other 292 windows were not checked.
- The timing model writer's `fft_ready` hold constraint: on route_19 it gave
  a rising `fft_ready` 14.3 ps more hold constraint at SS than the timer on
  the same netlist and parasitics, and the view item failed. On route_20 it
  gives 0.6 ps more on the rising edge and 7.0 ps more on the falling edge
  (`make model_hold_probe`), and the item passes. Its cause inside the writer
  was not found, so another layout can fail the item again.
- The pin placer orders pins by the netlist, so release 1.1 moved some west,
  north and south pins from their 1.0 positions (up to 26 um for `rst_n`,
  `presetn` and `pclk`). The integration notes give the new positions. The
  flow does not yet hold the pins of an earlier release.
- Of the sign-off's 30 drawn mutants, four survive on the 1.1 RTL
  (survivors 1, 5, 6 and 10 of the record run). Survivor 10 holds the enable of a staging memory's clock gate
  at 1: the memory's own enables still guard every write and read, so the
  design behaves the same, and it is an equivalent mutant. Survivors 1, 5
  and 6 need better tests, which wait for the next release because the bench
  is locked for this one. Survivor 5 clocks one configuration entry's
  registers on the falling edge; they are written long before they are read,
  which is probably why no run notices, but this was not studied.
- Gating whole lanes or streams higher in the tree, above the gate copies, was
  not tried. The tree has no spare stage for it (design review P2), and the
  power targets were met without it.

Known weaknesses:

- The clock report's skew is the spread of the late arrivals. The spread from
  the earliest early arrival to the latest late one, which the report prints
  beside it, is about 49 ps at SS, because the early analysis gives each pin
  less delay from its smaller slews.
- The 312 clock gates of the `clk` registers are copied into 1,453 cells,
  beside the 20 memory gates. The sign-off's equivalence and structure checks accept
  them; the own equivalence run proves the copies only against the
  synthesized netlist, not against the RTL in one step.
- The hold repair at the tree stage adds 3,442 cells, 892 more than in 1.0,
  because a cluster of 16 spreads its registers wider than a gate copy of
  four did.
- The planted fault for P4 shows that the bench catches a staging read in
  the cycle of its write. A trial copy with a gate on each staging port
  failed the bench in the same way, since both simulators give a wrong value
  for such a read, so the bench does not tell one gate from two.
- The flow's own timing and the sign-off's differ by up to 13 ps on paths
  through cells that the Vt recovery swaps to RVT, so the recovery keeps 30 ps
  of slack on each swapped cell.
- The bench holds back a sample in the rare window where the ports cannot
  show whether a stream's oldest symbol has released its descriptor. No run
  that was made needed it, so that path is not exercised.
- The bench's APB reset window check assumes `presetn` low for at least three
  `pclk` edges, so a pulse of the specified two-cycle minimum would trip it;
  the runs hold it for three.
- The planted fault for R7 orders the streams by readiness, an approximation
  of completion order, and is caught at four lanes only. R13's fault shows
  only inside the APB reset window.
- Two lanes are simulated only outside the sign-off (`+define+RSB_LANES=2`,
  see [tb/README.rst](tb/README.rst)).
- The scan flush runs at zero delay. The first own equivalence job treats an unknown
  of the RTL as a don't-care, because the output FIFO (20 entries) is read with
  a 5-bit pointer.
- Power, the memories' leakage and IR drop rest on the abstract memory models.
  The workload accesses each bank in well under one cycle in a hundred, so
  the gated memories' figure depends on that traffic. The coefficient memory
  is read from a copy of the kit's abstract with its M4 straps set back, which
  the memory's owner must confirm (integration notes).

## Building and testing

You need the machine's sign-off command `signoff`, the open tools that it runs,
and the team tools described in [tools/README.rst](tools/README.rst). The
Debian package `rumur` is needed only for `make model`.

The test command, which CI runs, is

    make ci

It runs the sign-off's functional checks (lock, design, bench, coverage and
mutants) beside the flow to GDS at full size, then the early sign-off of the
placed layout, the sign-off's placement, macro, grid, routing, slack and
equivalence checks of the routed layout, the floorplan and scan check, and
the own equivalence run on the final netlist.

Other targets:

| Target | Does |
|---|---|
| `make final gds views` | the flow from synthesis to the routed layout (clock balance, ECO and Vt recovery included), its GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, Vt-mix report) |
| `make check_views` | the check of the hand-off views against each other and the flat timing of the layout |
| `make manifest` | the list of the uncommitted hand-off files with sizes and checksums (`views/MANIFEST.rst`) |
| `make signoff` | a clean rebuild, the project's own netlist and layout checks (scan flush, reset X check, equivalence, clock report, utilization, Vt mix, floorplan and scan, views), and the whole sign-off; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make report_clock` | the clock report at SS, TT and FF: insertion, skew, slew, the clock network's cells and leakage, and each memory gate's enable slack |
| `make power_parts POWER_RUN=build/signoff/NAME` | the power of the final layout by part, from a sign-off run that held the power check (after `make report_clock`) |
| `make clock_checks_test` | the stage count and test enable checks of the clock tree on a broken copy of the tree, where both must fail |
| `make model_hold_probe` | the model's hold constraint of `fft_ready` against the timer's at SS, TT and FF (prints, judges nothing) |
| `make floorplan_picture route_picture` | the pictures in `runs/` |
| `make model` | the Murphi models of the buffer's ownership rules (outside CI) |
| `make scan_flush xcheck equiv NETLIST=build/pisces_rsb/final.v` | the scan flush, the reset X check and equivalence of one netlist |

`build/` holds every result and is not committed. Make it a link to a folder
with room before the first build.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its
  floorplan, clock tree and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and reset behaviour
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review of the plan, with
  the planted fault and the run that covers each finding
- [views/](views/): the committed hand-off views and their generators
- [runs/](runs/): the run table (`runs.csv`) and the records of deciding runs
