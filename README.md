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

![Floorplan of route_19](runs/floorplan.png)

The strip is 4:1: ingress pins on the north edge, emission pins on the south
edge, APB, clocks and scan on the west edge, and the banks (blue) in two
groups of four facing pairs on either side of the centre, which holds most of
the logic (grey, darker where denser). The clock enters at the west edge and
runs to a root at the centre of the register load. The trunk, the root and
the three levels of the top tree are drawn in red and the sector buffers in
orange, with lines to their loads. `scripts/floorplan_picture.py` draws the
picture from the final DEF (`make floorplan_picture`). The routed layout is in
[runs/routed.png](runs/routed.png).

## Targets and results

The RTL is frozen as it stands at commit 1744e69, and the outline with it.
The core is 476.496 x 118.800 um (56,607.7 um2) and the die 480.816 x
123.120 um (59,198.1 um2), a 4:1 strip sized for 62% utilization from the
placed cells, taps and memories. The specification's floorplan section gives
the derivation. The planned size is 61,300 cells, the first synthesis at four
lanes, with a ceiling of 123,000.

Figures come from the final layout route_19 as `make signoff
SIGNOFF_FLAGS=--release` built and checked it from a clean checkout of the
release commit 5f627c3 (the release run), unless the last column says
otherwise. Power, the memories' leakage and IR drop rest on the abstract
memory models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +21.3 ps at SS and hold WNS +8.7 ps at FF in the functional mode; scan shift +207.2 ps and +8.7 ps; flow +12.0 ps and +9.8 ps | release sign-off, slack, both modes at SS, TT and FF |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | release sign-off, bench and goals |
| bench_latency_cycles | at most 28 | 23 | release sign-off, bench and goals |
| synthesized cells | planned 61,300, at most 123,000 | 61,215 | release sign-off, size |
| die area | at most 59,200 um2 | 59,198.1 um2 (480.816 x 123.120 um) | release sign-off, goals |
| utilization (cells, taps and memories over the core) | 62% at freeze | 62.0% placed, 65.7% after routing | floorplan check, utilization report |
| clk insertion at SS, no derate | 350 ps | 334.7 ps (TT 273.9 ps, FF 243.0 ps) | clock report, route_19 |
| clk skew at SS, no derate | 40 ps | 32.0 ps (TT 34.6 ps, FF 39.6 ps) | clock report, route_19 |
| clock slew | 60 ps at TT | 36.3 ps | release sign-off, clocks |
| router DRC markers | 0 | 0 | route and ECO stages, release sign-off routing |
| DRC (sign-off deck) | no class beyond a stock block's | 0 markers outside the stock rules, in 318 of 637 windows of route_19 over 9 draws | release sign-off drc and draws with seeds 1 to 8 |
| static IR drop per rail (estimate) | 3% | VDD 2.17%, VSS 1.57% | release sign-off, ir |
| power on the workload at TT (estimate) | | 174.7 mW, of which 147.5 mW in the memories | release sign-off, power |
| TT leakage of the logic cells, before and after Vt recovery | | 81.1 uW and 75.7 uW, of which 52.7 uW in the clock network (route_17: 129.4 uW, 107.9 uW in its tree) | Vt recovery stage, route_19 |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 1.7%, LVT 21.5%, RVT 76.8% | Vt mix report, route_19 |
| coverage over the 12 runs | 90% of lines and branches | lines 98.9%, branches 97.7% | release sign-off, coverage |
| mutants | 85% (all), 70% (control) | 90% and 95% | release sign-off, mutants |
| planted faults of the design review | each caught | 9 of 9 | release sign-off, faults |
| scan chains | 12, balanced within one flop | 12 of 1,473 and 1,474 flops, all flushed | scan flush, route_19 |
| hand-off views | each check passes | 20 of 21 items pass | view check, release run |
| equivalence of the final netlist with the RTL | proved | proved by the sign-off and by the own run (two proofs) | release sign-off equiv, own equivalence run |

## Release 1.0

Release 1.0 is commit 5f627c3, with the layout route_19. A clean checkout of
that commit, with an empty build folder, ran

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

which rebuilt route_19 from the RTL (its GDS equals the working build's byte
for byte), ran the project's own checks and the whole sign-off with the
release bars:

**SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna, levels**.

The target itself failed, on the one listed item of the own view check. A
clean checkout of fe9f1d5 had run the same target with `--record` first
(SIGNOFF PASS, 30 passed; the record check writes and compares nothing), and
5f627c3 took its figures into runs/signoff.csv, so every recorded figure is
route_19's. The record of both runs, the timing before and after the Vt
recovery and the DRC draws is [runs/release_1.0.rst](runs/release_1.0.rst).
An earlier candidate, 52aa656, passed the release bars without a clean
`make signoff` at its own commit and was replaced.

Signed off at release: every check of the sign-off on route_19 with the
release bars, among them slack in both modes (setup +21.3 ps at SS, hold
+8.7 ps at FF), clocks, IR drop (VDD 2.17%, VSS 1.57%), DRC on the drawn
windows, LVS, equivalence, bench, coverage, mutants, the nine planted faults,
the goals, the rebuilt views and the record. The own checks pass but for the
view item: scan flush, reset X check, equivalence, clock report (both targets
met), utilization, Vt mix, floorplan and scan.

Open at release: the view check's `fft_ready` hold item, whose cause lies in
the timing model writer (so `make signoff` fails on it), and DRC beyond the
318 windows of route_19 that 9 draws reached.

## What is closed and what is open

Closed:

- The corrected locked limits are in use: a ceiling of 123,000 synthesized
  cells (planned 61,300) and a die area of at most 59,200 um2, which the
  frozen outline meets (59,198.1 um2).
- The clock tree is built from the registers up and balanced by Vt, and meets
  both targets at SS: 334.7 ps of insertion and 32.0 ps of skew against 350 ps
  and 40 ps (own report, route_19). The attempts and their figures are in
  [runs/clock_tree.rst](runs/clock_tree.rst). The same tree halved the clock
  network's TT leakage (52.7 uW against 107.9 uW) and the hold buffers at the
  tree stage (2,550 against 4,617).
- The static IR drop, which the first layout with the new tree (route_18)
  missed with 3.79% on VDD, is 2.17% on route_19 with M5 straps every
  5.4 um.
- The Vt recovery runs on the final database with the leakage split into
  clock network, other logic and memories, and it gave up no setup or hold in either mode at any corner.
- Each high-severity finding of the design review is planted as a fault and
  caught by the bench (9 of 9).
- The hand-off views are built by `make views`, checked by `make
  check_views`, committed in [views/](views/) and compared by every sign-off
  run (`[[rebuilt]]`); the GDS, netlists and SPEF are listed in
  [views/MANIFEST.rst](views/MANIFEST.rst).
- The integration notes give measured figures, each naming its run.
- The own equivalence run proves the final netlist equal to the RTL in two
  steps, RTL to the synthesized netlist and that to the final netlist with
  the clock gate copies allowed (`make equiv`, 2 to 3 minutes), and fails on
  a netlist with one gate changed. CI and `make signoff` run it.
- The whole sign-off with `--record` passed on route_19, so the record holds
  the final layout's figures.

Open:

- The view check misses one of 21 items: the Liberty model's `fft_ready` hold
  slack at SS is 8.7 ps below the flat timing's on route_19 (67.0 against
  75.7 ps), over the check's 5 ps tolerance, and `make signoff` fails on this
  item. `make model_hold_probe` places the gap in the timing model writer: it
  gives a rising `fft_ready` 14.3 ps more hold constraint at SS than the timer
  finds on the same netlist and parasitics (10.0 ps at TT, 7.2 ps at FF),
  while the falling edge, and both edges of `ing_valid[0]` at SS, agree within
  0.12 ps. The model errs on the safe side; the integration notes give the
  figures.
- DRC ran on 318 of route_19's 637 windows in 9 draws (the release run's and
  seeds 1 to 8), without a marker outside the stock rules. The draws fall
  mostly on the centre and on the north and south row bands, and seldom over
  the memory banks or the east ends of the row bands: the last draws added
  8 to 13 windows each, so further seeds reach little more
  (`scripts/drc_windows.py --map`).

Known weaknesses:

- The clock report's skew is the spread of the late arrivals. The spread from
  the earliest early arrival to the latest late one, which the report prints
  beside it, is about 50 ps at SS, because the early analysis gives each pin
  up to 17 ps less from its smaller slews.
- The clock gates are copied into 4,978 cells for 17,561 clock pins. The
  sign-off's equivalence and structure checks accept them; the own
  equivalence run proves the copies only against the synthesized netlist,
  not against the RTL in one step.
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
  The coefficient memory is read from a copy of the kit's abstract with its M4
  straps set back, which the memory's owner must confirm (integration notes).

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
