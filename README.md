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

![Floorplan of route_23](runs/floorplan.png)

The strip is 4:1: ingress pins on the north edge, emission pins on the south
edge, APB, clocks and scan on the west edge, and the banks (blue) in two
groups of four facing pairs on either side of the centre, which holds most of
the logic (grey, darker where denser). The clock enters at the west edge and
runs to a root at the centre of the register load. The trunk, the root and
the three levels of the top tree are drawn in red and the sector buffers in
orange, with lines to their loads. The 71 clusters of spare cells are the
green marks on a 20 um lattice over the row bands, the west column and the
centre. `scripts/floorplan_picture.py` draws the
picture from the final DEF (`make floorplan_picture`). The routed layout is in
[runs/routed.png](runs/routed.png).

## Releases

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.5 | d8b58fe | route_23 | the RTL of 1.4 laid out again with a top tree cut into compact parts and a routed balance that picks the leaf drivers' Vt by leakage, which meet the clock insertion and leakage targets |
| 1.4 | 980dfcc | route_22 | laid out again from the RTL, which holds the drain interrupt of 1.3; a symbol that starts on the sample after another symbol's first kept sample is kept; the Vt recovery holds every setup and hold figure of both modes at SS, TT and FF |
| 1.3 | 95714c1 | route_21 with the drain interrupt ECO | drain interrupt (register interface version 2) in spare cells and metal only; base layers, pins and abstract of 1.2 |
| 1.2 | cea8b99 | route_21 | 71 clusters of spare cells in the base layers for metal-only changes; every pin held where release 1.1 put it; new tests for two earlier mutant survivors, the two-cycle APB reset and the descriptor release window |
| 1.1 | 098c680 | route_20 | every memory clock gated by its access; each register cluster of a clock gate on a copy of the gate and a leaf buffer, which cut the clock network's power |
| 1.0 | 5f627c3 | route_19 | first release |

### Release 1.5: the clock tree of the new layout

Release 1.5 lays the RTL of release 1.4 out again as route_23, from the same placement.
Each part of the top tree is cut across the axis that keeps its sectors nearest to the
centres of the halves, and the routed balance gives each leaf driver the lowest-leakage
Vt that keeps its registers within 8 ps of the median arrival. The clock insertion at
SS falls from 361.9 to 337.6 ps and the logic cells' TT leakage after the recovery from
54.96 to 44.08 uW. The record is [runs/release_1.5.rst](runs/release_1.5.rst).

State at commit d8b58fe, whose layout files are those of commit 629219d:

- Closed: the release run, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
  of d8b58fe with an empty build folder, ended in **SIGNOFF PASS pisces_rsb: 30 passed;
  not applicable: lock, frozen, antenna, levels**, and every own check of `make signoff`
  passed, the clock report and the leakage check among them. The clone held no locked
  limits to compare, and the lock check passed in the record run on the working build
  of 629219d, which wrote `runs/signoff.csv`. The release run's record check found all
  20 figures equal to that file, and its GDS and DEF are the working build's byte for
  byte. Setup +25.1 ps at SS and hold +6.5 ps at FF in the functional mode, scan shift
  +200.5 and +6.5 ps; the sign-off reads every setup and hold figure of both modes at
  SS, TT and FF unchanged or higher after the Vt recovery than before it.
- Open: 286 of the 637 DRC windows were not drawn, and the other items of "What is
  closed and what is open".

Release 1.4 (commit 980dfcc, route_22) built the drain interrupt of 1.3 from the RTL,
kept a symbol that starts on the sample after another symbol's first kept sample, and
gave the Vt recovery the guard that holds every setup and hold figure of both modes at
SS, TT and FF ([runs/release_1.4.rst](runs/release_1.4.rst)). Its layout missed the
clock insertion and leakage targets that release 1.5 meets.

### Release 1.3 and the scripts of its ECO

Release 1.3 (commit 95714c1) added the drain interrupt to route_21 with spare cells and
wiring only, signed off in its own configuration
([runs/release_1.3.rst](runs/release_1.3.rst)). Release 1.4 builds that logic from the
RTL, so the ECO's tables and patches (`eco/drain_irq/`), stage scripts
(`flow/drain_eco.tcl`, `flow/eco_route.tcl`), table, splice and leaf scripts
(`scripts/eco_*.py`, `scripts/def_wiring_diff.py`, `scripts/lef_pin_order.py`,
`scripts/leaf_*`), views (`views/drain_irq/`), picture and sign-off configuration
(`signoff/pisces_rsb_drain_irq.toml`) stay in the tree outside the build and CI. They
run at commit 95714c1: check it out in a folder of its own and run `make eco` there.

![Changed nets of the drain interrupt ECO](runs/eco_drain_irq.png)

Release 1.2 added the spare clusters and held the pins of 1.1
([runs/release_1.2.rst](runs/release_1.2.rst)), release 1.1 gated the memory clocks
([runs/release_1.1.rst](runs/release_1.1.rst)), and the record of release 1.0 is
[runs/release_1.0.rst](runs/release_1.0.rst). To rebuild an earlier release, check out
its commit in a folder of its own, with an empty build folder, and run the flow or the
whole target there, for example for release 1.0:

    git clone REPOSITORY rsb-1.0 && cd rsb-1.0 && git checkout 5f627c3
    make final gds views                 # route_19, GDS and views
    make signoff SIGNOFF_FLAGS=--release # or: rebuild and sign off

The flow is deterministic at its pinned thread counts: a rebuild of route_21 at commit
1bf8297 on 2026-12-23 gave its TT leakage before and after the recovery (55.9 and
48.7 uW) and its sign-off setup at SS of +12.8 ps and hold at FF of +9.0 ps again.

## Targets and results

The outline is that of release 1.0: the core is 476.496 x 118.800 um (56,607.7 um2)
and the die 480.816 x 123.120 um (59,198.1 um2), a 4:1 strip sized for 62% utilization
from the placed cells, taps and memories. The specification's floorplan section gives
the derivation. The planned size is 61,300 cells, the first synthesis at four lanes,
with a ceiling of 123,000.

The 1.5 column gives route_23 from `make signoff SIGNOFF_FLAGS=--record` on the working
build of commit 629219d (the whole sign-off and the own checks on that build), unless it
says otherwise. The 1.4 column gives route_22 from the whole sign-off with `--record` on
the working build of commit 980dfcc, and the 1.2 column route_21 from the release run of
commit cea8b99. Power, the memories' leakage and IR drop rest on the abstract memory
models and are estimates.

| Target | Limit | 1.5 (route_23) | 1.4 (route_22) | 1.2 (route_21) | Run of the 1.5 figure |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +25.1 ps at SS and hold WNS +6.5 ps at FF in the functional mode; scan shift +200.5 ps and +6.5 ps | +18.5 and +7.0 ps; scan shift +193.0 and +7.0 ps | +12.8 and +9.0 ps; scan shift +232.2 and +9.0 ps | sign-off, slack, both modes at SS, TT and FF |
| Vt recovery loses no setup or hold, either mode, any corner | no figure lower | met: all 12 sign-off figures equal or higher after the recovery (func setup at SS +25.045 ps before, +25.127 ps after) | met (+18.500 and +18.500 ps) | missed, not then measured: +20.7 ps before, +12.8 ps after (rebuild of route_21) | sign-off `--only parasitics,slack` on `eco.def`, whole sign-off on `final.def` |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | 4,096 | 4,096 | sign-off, bench and goals |
| bench_latency_cycles | at most 28 | 23 | 23 | 23 | sign-off, bench and goals |
| synthesized cells | planned 61,300, at most 123,000 | 61,860 in the netlist (synth_cells), 61,645 without its buffers and ties (the size check's count) | the same | 61,184 and 61,118 | sign-off, size |
| die area | at most 59,200 um2 | 59,198.1 um2 | the same | the same | sign-off, goals |
| utilization (cells, taps and memories over the core) | 62% at freeze | 62.6% placed, 65.0% after routing (64.8% without the spares) | 65.1% after routing | 62.4% placed, 64.7% after routing | floorplan check, utilization report |
| spare cells | about 1% of the cell area, clusters about 20 um apart | 71 clusters of 16 cells, 1,136 cells and 158.4 um2, each cluster complete on the routed layout, at 1.2's places | the same | 71 clusters, 1,136 cells | floorplan check on the routed layout |
| pins | each equal to 1.1's | 386 of 386 equal; the abstract is 1.2's byte for byte | the same | 386 of 386 | floorplan check, view build |
| clk insertion at SS, no derate | 350 ps | met: 337.6 ps (TT 276.3 ps, FF 246.4 ps) | missed: 361.9 ps | 345.3 ps | clock report |
| clk skew at SS, no derate | 40 ps | 20.1 ps (TT 27.1 ps, FF 33.9 ps) | 34.8 ps | 25.1 ps | clock report |
| clock slew | 60 ps at TT | 30.9 ps | 30.1 ps | 31.7 ps | sign-off, clocks |
| memories' power from their views, workload at TT (estimate) | at most 40 mW | 3.0 mW | 3.0 mW | 3.0 mW | power check summed by part |
| clock network's power, workload at TT | at most 15 mW | 9.0 mW (3,570 cells) | 9.4 mW | 8.7 mW | power check summed by part |
| TT leakage of the logic cells, before and after Vt recovery | after at most 52.1 uW plus the spares' own | met: 52.8 uW and 44.1 uW, of which the spares 0.15 uW (leakage check: 44.082 uW against 52.250 uW) | missed: 62.9 uW and 55.0 uW | 55.9 uW and 48.7 uW | Vt recovery stage, leakage check |
| TT leakage of the clock network | | 22.2 uW over 3,570 cells, 438 of them SLVT | 33.2 uW, 830 SLVT | 25.6 uW over 3,351 cells | clock report |
| router DRC markers | 0 | 0 | 0 | 0 | route and ECO stages, sign-off, routing |
| DRC (sign-off deck) | no class beyond a stock block's, over at least 345 windows | 0 markers outside the stock rules in 351 of 637 windows over 13 draws (the record run's and seeds 1 to 12) | 352 of 637 windows in 13 draws | 349 windows | sign-off, drc and draws with seeds |
| static IR drop per rail (estimate) | 3% | VDD 1.82%, VSS 1.38% | VDD 1.81%, VSS 1.06% | VDD 1.22%, VSS 0.82% | sign-off, ir |
| power on the workload at TT (estimate) | | 86.9 mW, of which 71.5 mW in the memories (68.5 mW of it the configured full-load figures) | 87.2 mW | 85.5 mW | sign-off, power |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 0.5%, LVT 15.8%, RVT 83.6% of 82,078 cells | SLVT 1.0%, LVT 16.4%, RVT 82.6% | SLVT 0.7%, LVT 19.1%, RVT 80.2% | Vt mix report |
| coverage over the 12 runs | 90% of lines and branches | lines 98.9%, branches 97.8% | 98.9% and 97.8% | 98.9% and 97.7% | sign-off, coverage |
| mutants | 85% (all), 70% (control) | 90% (27 of 30) and 100% (20 of 20) | 90% and 100% | 90% and 100% | sign-off, mutants |
| planted faults of the design review | each caught | 16 of 16 | 16 of 16 | 10 of 10 | sign-off, faults |
| scan chains | 12, balanced within one flop | 12 of 1,474 and 1,475 flops, all flushed | the same | 12 of 1,473 and 1,474 | scan flush |
| hand-off views | each check passes | 21 of 21 items pass; the rebuilt check passes 7 of 7 (committed views equal to the built ones) | the same | 21 of 21 | view check, sign-off, rebuilt |
| equivalence of the final netlist with the RTL | proved | proved by the sign-off (equiv, and rtl with 16,259 of 17,717 registers' next states and 64 random runs without a difference) and by the own run (two proofs) | proved | proved | sign-off, equiv and rtl; own equivalence run |

## What is closed and what is open

Closed in release 1.5:

- The release run from a clean checkout with the release bars passed (SIGNOFF PASS,
  30 passed), which release 1.4 had not made.
- The clock insertion at SS is 337.6 ps, within the target of 350 ps, and the skew
  20.1 ps. Each part of the top tree is now cut across the axis that leaves its sectors
  nearest to the centres of the halves, where a fixed rule had made third-level groups
  up to 224 um wide on route_22.
- The logic cells leak 44.1 uW at TT after the recovery, within 52.1 uW plus the
  spares' 0.15 uW. The routed balance spends SLVT only where a leaf driver's registers
  would otherwise fall more than 8 ps from the median arrival, so the tree holds 438
  SLVT cells where route_22's held 830, and the clock network leaks 22.2 uW.
- `make report_leakage` fails when the logic cells' TT leakage after the recovery is
  over its target, as the clock report fails on the insertion, and `make signoff` runs
  both. It failed on route_22 (54.961 uW against 52.250 uW).
- The specification's latency table counts the bank write's completion register, the
  bank read's centre register and, at two lanes, the cycle of the word's second half,
  and totals 23 cycles at four lanes and 24 at two, as the testbench measures.

Release 1.4 closed the lost symbol after a push in the cycle after a push, the Vt
recovery's guard, the drain interrupt in the RTL and the document corrections listed in
its record. Earlier releases closed the spare clusters and the pins of 1.1 (1.2), the
memory clock gating (1.1) and the drain interrupt ECO (1.3).

Open:

- DRC: 286 of route_23's 637 windows were not drawn (351 checked in 13 draws, no marker
  outside the stock rules). The draws fall mostly on the centre and the row bands.
- The sign-off cannot run the two-lane testbench: its bench check runs only the
  design's own testbench, and its mutant check stops on a testbench of another lane
  count. `signoff/pending` lists it with a reason that starts with `tool:`.
  Tried again for releases 1.4 and 1.5 (sign-off 1.6d) with an `[[extra_bench]]` that defines
  `RSB_LANES=2`: the bench check ran only the design's twelve runs, and the mutants
  check stopped again with "Parameter not found: 'LANES'". `make bench_two_lanes`,
  which CI runs, stands in and passes all twelve runs at two lanes; the release runs do
  not run it.
- The timing model writer's `fft_ready` hold (`make model_hold_probe`): on route_23 the
  model and the timer agree within 0.2 ps at SS, TT and FF, where on route_21 the model
  gave a falling `fft_ready` 4.4 ps more hold constraint at SS. The cause of that
  difference inside the writer was not found.
- The write queues are guaranteed not to overflow up to two samples a cycle over all
  ports (specification, section "Sample storage"), while no run lost a symbol at up to
  2.5.
- Gating whole lanes or streams higher in the tree, above the gate copies, was not
  tried.
- Survivors 5 and 6 of the mutant draw have no test. Survivor 5 inverts the clock at
  one register clock gate's pin, so its registers take the same value half a cycle
  early, which no reader samples. Survivor 6 holds the APB reset's second stage at 1 in
  the coefficient write enable, which shows only when an APB reset's first edge answers
  a coefficient write, and the interface document allows both outcomes for a write cut
  by `presetn`. Survivor 10, a staging memory's clock gate enable held at 1, is
  equivalent. [tb/README.rst](tb/README.rst) gives the reasons.
- The drain interrupt ECO's scripts run at commit 95714c1 only, not at this commit.

Known weaknesses:

- `formats` fails at two lanes with `+seed=3`: a start is refused as a full descriptor
  queue, which the design and the model agree on, but the run expects a fixed 32
  symbols. The two-lane target runs the default seed.
- The port-rate passes of `sync_discard` rest on the write port's arbitration, and the
  model does not follow the write queues.
- The clock report's skew is the spread of the late arrivals. The spread from the
  earliest early arrival to the latest late one, which the report prints beside it, is
  40.1 ps at SS.
- The 312 clock gates of the `clk` registers are copied into 1,542 cells, beside the 20
  memory gates. The own equivalence run proves the copies only against the synthesized
  netlist, not against the RTL in one step.
- The hold repair at the tree stage adds 3,770 cells.
- The route, balance and timing ECO stages and the views time the layout on the router's
  own extraction, which reads more setup slack than OpenROAD's. Only the Vt recovery
  reads OpenROAD's extraction.
- The balance's window is judged by its prediction of each leaf driver's delay (1.35
  times from LVT to RVT, 0.8 to SLVT), not timed cell by cell, and the routed tree's
  register arrivals move by up to the window before the timing ECO repairs hold.
- The flow's sessions of three corners pick another register for the port budgets'
  mean clock arrival than the sign-off's sessions of one, so port paths read up to 3 ps
  apart. The recovery's floor leaves port paths out for that reason, and its own figures
  are the flow's, while the comparison with the sign-off's figures is a record run, not a
  CI check.
- The planted fault for R7 orders the streams by readiness, an approximation of
  completion order, and is caught at four lanes only. R13's fault shows only inside the
  APB reset window.
- The scan flush runs at zero delay. The first own equivalence job treats an unknown of
  the RTL as a don't-care, because the output FIFO (20 entries) is read with a 5-bit
  pointer.
- Power, the memories' leakage and IR drop rest on the abstract memory models. The
  coefficient memory is read from a copy of the kit's abstract with its M4 straps set
  back, which the memory's owner must confirm (integration notes).

## Building and testing

You need the machine's sign-off command `signoff`, the open tools that it runs, and the
team tools described in [tools/README.rst](tools/README.rst). The Debian package
`rumur` is needed only for `make model`.

The test command, which CI runs, is

    make ci

It runs the sign-off's functional checks (lock, design, bench, coverage, mutants and
the planted faults) beside the flow to GDS at full size, then the early sign-off of the
placed layout, the sign-off's placement, macro, grid, routing, slack and equivalence
checks of the routed layout, the floorplan, pin, spare and scan checks of the placed
and routed layouts, the Vt recovery's guards on a recovery that gives up setup, the own
equivalence run on the final netlist and the testbench at two lanes.

Other targets:

| Target | Does |
|---|---|
| `make final gds views` | the flow from synthesis to the routed layout (clock balance, timing ECO and Vt recovery with its guards included), its GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, Vt-mix report) |
| `make check_views` | the check of the hand-off views against each other and the flat timing of the layout |
| `make manifest` | the list of the uncommitted hand-off files with sizes and checksums (`views/MANIFEST.rst`) |
| `make signoff` | a clean rebuild, the project's own netlist and layout checks (scan flush, reset X check, equivalence, clock report, leakage check, utilization, Vt mix, floorplan and scan, views) and the whole sign-off; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make bench` | the testbench at four lanes, every run once (`BENCH_RUNS` picks runs) |
| `make bench_two_lanes` | the testbench built at two lanes, with every run once |
| `make vt_guard_test` | the Vt recovery with swapped cells allowed down to -40 ps and none returned, on which both guards must fail |
| `make report_clock` | the clock report at SS, TT and FF: insertion, skew, slew, the clock network's cells and leakage, and each memory gate's enable slack |
| `make report_leakage` | the logic cells' TT leakage of the final layout, which fails over 52.1 uW plus the spare cells' own |
| `make power_parts POWER_RUN=build/signoff/NAME` | the power of the final layout by part, from a sign-off run that held the power check (after `make report_clock`) |
| `make clock_checks_test` | the stage count and test enable checks of the clock tree on a broken copy of the tree, where each must fail |
| `make check_floorplan check_layout` | the floorplan, pin table, spare and chain checks of the placed and of the routed layout |
| `make check_floorplan_test` | the same checks on broken copies of the routed layout (a cluster removed, a flop off its chain, a pin moved), where each must fail |
| `make spare_list` | the list of spare cells (`views/pisces_rsb_spares.csv`) and the cluster table of the specification |
| `make pin_table` | `flow/pins.csv` written again from release 1.1's abstract in the history |
| `make model_hold_probe` | the model's hold constraint of `fft_ready` against the timer's at SS, TT and FF (prints, judges nothing) |
| `make floorplan_picture route_picture` | the pictures in `runs/` |
| `make model` | the Murphi models of the buffer's ownership rules (outside CI) |
| `make scan_flush xcheck equiv NETLIST=build/pisces_rsb/final.v` | the scan flush, the reset X check and equivalence of one netlist |

`build/` holds every result and is not committed. Make it a link to a folder with room
before the first build.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its
  floorplan, clock tree and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and reset behaviour
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review of the plan, with
  the planted fault and the run that covers each finding
- [views/](views/): the committed hand-off views and their generators
- [runs/](runs/): the run table (`runs.csv`) and the records of deciding runs
