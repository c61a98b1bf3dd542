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

![Floorplan of route_21](runs/floorplan.png)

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
| 1.3 | 95714c1 | route_21 with the drain interrupt ECO (`build/drain_irq/`) | drain interrupt (register interface version 2) in spare cells and metal only; base layers, pins and abstract of 1.2 |
| 1.2 | cea8b99 | route_21 | 71 clusters of spare cells in the base layers for metal-only changes; every pin held where release 1.1 put it; new tests for two earlier mutant survivors, the two-cycle APB reset and the descriptor release window |
| 1.1 | 098c680 | route_20 | every memory clock gated by its access; each register cluster of a clock gate on a copy of the gate and a leaf buffer, which cut the clock network's power |
| 1.0 | 5f627c3 | route_19 | first release |

### Release 1.3: the drain interrupt as a metal-only ECO on release 1.2

Release 1.3 (commit 95714c1) is the ECO revision of release 1.2. It adds the
drain interrupt of register interface version 2 (interface document, section
"Drain interrupt") on route_21 with spare cells and wiring only: `make eco`
rebuilds route_21 if needed, connects 101 spare cells and moves 52 pins from
the tables in `eco/drain_irq/`, routes the 202 changed nets again with every
other net held, splices their wiring back and writes
`build/drain_irq/final.gds`. Its sign-off configuration is
`signoff/pisces_rsb_drain_irq.toml`, with the same locked limits, the patched
RTL, testbench and model, a frozen table that starts from route_21, and goals
of no cell added, removed or moved and at most 202 nets rerouted. The record
of the release is [runs/release_1.3.rst](runs/release_1.3.rst), and the
picture below shows the changed nets (blue M1 to M3, orange M4 and M5, magenta
M6 and M7) over the used spares (red) and the unused ones (green), from x = 0
to 230 um in the north half of the strip (`make eco_picture`).

![Changed nets of the drain interrupt ECO](runs/eco_drain_irq.png)

State at commit 95714c1 (figures from the whole sign-off with `--record` on the
working build of that commit's files, and the own checks):

- Closed: the whole sign-off of the ECO ended in **SIGNOFF PASS
  pisces_rsb_drain_irq: 31 passed; not applicable: antenna, levels, record**;
  frozen: ports, pins, pin order, outline and base layers unchanged, V7 to M9
  unchanged, no cell added, removed, resized or moved, 202 nets rerouted.
  Setup +11.9 ps at SS, hold +3.3 ps at FF (release 1.2: +12.8 and +9.0 ps);
  clock insertion 345.3 ps and skew 25.1 ps at SS, as in 1.2; 12 chains of
  1,474 and 1,475 flops, all flushed; the patched bench on the patched RTL and
  on the ECO's final netlist (gate-level, 12 of 12); coverage 98.9% of lines
  and 97.8% of branches; mutants 90% and 100%; 15 of 15 planted faults caught;
  equivalence proved by the sign-off and by the own run against the patched
  RTL; the abstract equals 1.1's byte for byte.
- Open, listed miss: six changed nets (net10676, net10677, net10733,
  net11314, net6926, net8557) change on V5 to M7, where the target allows M1
  to M5 only. Three routes that kept M6 and M7 frozen failed: all changed nets
  up to M7 changed 29 nets on M6 and M7; all up to M5 dropped the six nets'
  upper wires and rerouted them on M2 to M5, with slews up to 0.41 ns at SS
  and setup misses up to 227 ps once their read loads moved behind spares; and
  their upper wires held as fixed shapes of their own left no pin access. The
  frozen table holds V7 to M9, and the stage routes those six nets again on
  M2 to M7 after the others.
- Release run: `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6` from a
  clean checkout of 95714c1 rebuilt route_21 byte for byte (SHA-256
  a95edb89...) and the ECO's GDS equal to the working build's (SHA-256
  1557a1f1...), passed every own check of both layouts, and ended in
  **SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna,
  levels** and **SIGNOFF PASS pisces_rsb_drain_irq: 32 passed; not
  applicable: antenna, levels**, each with its record check passing. The
  target passed as a whole, with the listed miss below.

Release 1.2 leaves the RTL, the outline, the macros, the grid and the clock
structure of 1.1 as they are. The flow places the pins from a table of 1.1's
abstract and adds the spare cells after global placement (commit 0e6205a), and
the testbench gained the tests of [runs/release_1.2.rst](runs/release_1.2.rst),
the record of the release. Release 1.1 gated the memory clocks in their
wrappers and restructured the register clock gating
([runs/release_1.1.rst](runs/release_1.1.rst)); the record of release 1.0 is
[runs/release_1.0.rst](runs/release_1.0.rst).

To build release 1.3, run `make eco` (which builds route_21 first) and
`make eco_views build/drain_irq/final.v`; release 1.2 is `make final gds
views` on the same commit. To rebuild an earlier release, check out its commit in a folder of its own,
with an empty build folder, and run the flow or the whole target there, for
example for release 1.0:

    git clone REPOSITORY rsb-1.0 && cd rsb-1.0 && git checkout 5f627c3
    make final gds views                 # route_19, GDS and views
    make signoff SIGNOFF_FLAGS=--release # or: rebuild and sign off

The flow is deterministic at its pinned thread counts: a rebuild of 1.0 on
2026-12-21 (from commit 2779e14, whose flow is 5f627c3's) gave route_19's GDS
byte for byte (SHA-256 f2e8c323...) and its clock report unchanged.

## Targets and results

The RTL was frozen at commit 1744e69, and the outline with it; release 1.1
changed only the memory wrappers, and release 1.2 nothing. The core is
476.496 x 118.800 um (56,607.7 um2) and the die 480.816 x 123.120 um
(59,198.1 um2), a 4:1 strip sized for 62% utilization from the placed cells,
taps and memories. The specification's floorplan section gives the
derivation. The planned size is 61,300 cells, the first synthesis at four
lanes, with a ceiling of 123,000.

Figures come from the final layout route_21 as `make signoff
SIGNOFF_FLAGS=--release` built and checked it from a clean checkout of the
release commit cea8b99 (the release run), unless the last column says
otherwise. The 1.3 column gives the ECO's layout from the whole sign-off of its
configuration with `--record` on the working build of commit 95714c1's files,
and from the own checks on that build (release record of 1.3). The release run's figures equal the record run's (its record
check compared all 20). Release 1.1's figures (route_20) stand beside them.
Power, the memories' leakage and IR drop rest on the abstract memory models
and are estimates.

| Target | Limit | 1.3 (ECO on route_21) | 1.2 (route_21) | 1.1 (route_20) | Run of the 1.2 figure |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +11.9 ps at SS and hold WNS +3.3 ps at FF in the functional mode (the hold on a new scan path); scan shift +231.0 ps and +3.3 ps | met: setup WNS +12.8 ps at SS and hold WNS +9.0 ps at FF in the functional mode; scan shift +232.2 ps and +9.0 ps; flow +18.4 ps and +10.0 ps | +24.9 and +9.6 ps; scan shift +222.5 and +9.6 ps | release sign-off, slack, both modes at SS, TT and FF |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 4,096 | 1,024 x 4 = 4,096 | 4,096 | release sign-off, bench and goals |
| bench_latency_cycles | at most 28 | 23 | 23 | 23 | release sign-off, bench and goals |
| synthesized cells | planned 61,300, at most 123,000 | 61,579 in the patched RTL's netlist, made for equivalence only; the layout keeps route_21's cells | 61,184 in the netlist (synth_cells), 61,118 without its buffers and ties (the size check's count) | 61,184 and 61,118 | release sign-off, size |
| die area | at most 59,200 um2 | the same | 59,198.1 um2 (480.816 x 123.120 um) | the same | release sign-off, goals |
| utilization (cells, taps and memories over the core) | 62% at freeze | 64.7% after routing, route_21's cells unchanged | 62.4% placed (62.1% without the spares), 64.7% after routing (64.4%) | 62.1% and 64.5% | floorplan check, utilization report |
| spare cells | about 1% of the cell area, clusters about 20 um apart | 101 of the 1,136 in use in clusters c48 to c56; the other 62 clusters complete | 71 clusters of 16 cells, 1,136 cells and 158.4 um2 (1.2% of the cell area), each cluster complete on the routed layout | none | floorplan check on the routed layout |
| pins | each equal to 1.1's | unchanged (frozen check); the abstract is 1.1's byte for byte once its pins are put in 1.1's order | 386 of 386 equal in layer and rectangle; the abstract is 1.1's byte for byte | moved from 1.0's | floorplan check, view build |
| clk insertion at SS, no derate | 350 ps | 345.3 ps (TT 281.6 ps, FF 250.7 ps) | 345.3 ps (TT 281.6 ps, FF 250.7 ps) | 340.2 ps (TT 279.3, FF 248.5) | clock report |
| clk skew at SS, no derate | 40 ps | 25.1 ps (TT 28.3 ps, FF 33.2 ps) | 25.1 ps (TT 28.3 ps, FF 33.2 ps) | 30.0 ps (TT 34.8, FF 39.5) | clock report |
| clock slew | 60 ps at TT | 31.7 ps | 31.7 ps | 31.7 ps | release sign-off, clocks |
| memories' power from their views, workload at TT (estimate) | at most 40 mW | not run | 3.0 mW | 3.0 mW | power check summed by part |
| clock network's power, workload at TT | at most 15 mW | 8.7 mW (the power check's clock figure) | 8.7 mW (3,351 cells) | 8.7 mW | power check summed by part |
| TT leakage of the logic cells, before and after Vt recovery | after at most 52.1 uW plus the spares' own | route_21's cells; not measured again | 55.9 uW and 48.7 uW, of which the spares 0.15 uW (power check's sum 52.5 uW) | 58.7 uW and 52.1 uW (56.3 uW) | Vt recovery stage |
| TT leakage of the clock network | | route_21's clock cells; not measured again | 25.6 uW over 3,351 cells (power check's sum 27.4 uW) | 29.1 uW over 3,349 cells (31.3 uW) | clock report |
| router DRC markers | 0 | 0 | 0 | 0 | route and ECO stages, release sign-off, routing |
| DRC (sign-off deck) | no class beyond a stock block's, over at least 345 windows | 0 markers outside the stock rules in 311 of 637 windows over 8 draws (the whole sign-off's and seeds 1 to 7), 62 of the 74 crossed by changed nets: short of 345 windows | 0 markers outside the stock rules, in 349 of 637 windows over 12 draws | 0 markers in 345 of 637 windows over 11 draws | release sign-off, drc and draws with seeds 1 to 11 |
| static IR drop per rail (estimate) | 3% | VDD 1.88%, VSS 0.88% | VDD 1.22%, VSS 0.82% | VDD 1.18%, VSS 0.82% | release sign-off, ir |
| power on the workload at TT (estimate) | | 86.6 mW, of which 71.5 mW in the memories | 85.5 mW, of which 71.5 mW in the memories (68.5 mW of it the configured full-load figures) | 85.6 mW, 71.5 mW in the memories | release sign-off, power |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | the same cells: SLVT 0.7%, LVT 19.1%, RVT 80.2% | SLVT 0.7%, LVT 19.1%, RVT 80.2% of 80,585 cells | SLVT 0.9%, LVT 18.6%, RVT 80.5% | Vt mix report |
| coverage over the 12 runs | 90% of lines and branches | lines 98.9%, branches 97.8% (patched RTL and bench) | lines 98.9%, branches 97.7% | lines 98.9%, branches 97.7% | release sign-off, coverage |
| mutants | 85% (all), 70% (control) | 90% (27 of 30) and 100% (20 of 20), on the patched RTL | 90% (27 of 30) and 100% (20 of 20) | 86.7% (26 of 30) and 95% | release sign-off, mutants |
| planted faults of the design review | each caught | 15 of 15, the five drain faults among them | 10 of 10 | 10 of 10 | release sign-off, faults |
| scan chains | 12, balanced within one flop | 12 of 1,474 and 1,475 flops, all flushed; the 12 used spare flops on chains 1 to 4 | 12 of 1,473 and 1,474 flops, all flushed; the 142 spare flops on none | the same, without spares | scan flush |
| hand-off views | each check passes | the rebuilt check passes 7 of 7; the own view check was not run | 21 of 21 items pass | 21 of 21 | view check |
| equivalence of the final netlist with the RTL | proved | proved by the sign-off (equiv, and rtl with 1,468 of 55,928 points on random cycles) and by the own run against the patched RTL | proved by the sign-off and by the own run (two proofs), the spares in the netlist | the same | release sign-off, equiv, own equivalence run |

## What is closed and what is open

Closed in release 1.3 (the drain interrupt ECO):

- The drain interrupt of register interface version 2 in 101 spare cells and
  wiring on route_21, signed off with SIGNOFF PASS in its own configuration
  (see the release section above for the figures). The used spares keep their
  names; the floorplan and chain checks, the clock checks and the clock report
  take the ECO's table, hold a listed spare as a functional cell and every
  other spare to its tie, and each fails once on a broken copy
  (`make eco_check_floorplan_test eco_clock_checks_test`).
- The design review's findings E1 to E4 each have a covering run or check.
- `make signoff` rebuilds route_21, applies the ECO, runs the own checks on
  both layouts and the whole sign-off of both configurations; CI runs the
  ECO's functional checks and the ECO stage with its frozen and equivalence
  checks.

Closed in release 1.2:

- 71 clusters of spare cells stand in the base layers, each with three
  inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an XNOR2, a
  buffer, two SDFHx1 scan flops, an ICGx1 and a tie cell that holds every
  input low. They are placed FIRM on a 20 um lattice after global placement,
  so global placement is 1.1's and the legalizer moved the logic aside. Every
  register lies within about 20 um of Manhattan wire of a cluster.
  [views/pisces_rsb_spares.csv](views/pisces_rsb_spares.csv) lists them
  (`make spare_list`), and the integration notes say how a change uses a spare
  gate, flop or clock gate.
- The scan stages, the clock tree stage and its checks, the clock report and
  the Vt recovery skip the spares. The clock check reports the spare gates
  apart and fails on one whose test enable is on a functional net.
- The floorplan check counts the spares by cluster and kind, compares every
  pin with the table of 1.1's abstract, and requires every flop outside the
  spares on a chain, on the placed layout (`make check_floorplan`) and on the
  routed one (`make check_layout`). `make check_floorplan_test` shows each of
  the three failing on a broken copy of the routed layout.
- The pins are those of release 1.1. The flow places them from
  `flow/pins.csv`, which `scripts/pin_table.py` writes from 1.1's abstract,
  and the abstract of route_21 is 1.1's byte for byte.
- The design review's findings S1 to S5 on the spare plan each have a fix and
  a covering run or check.
- Testbench: survivor 1 of the 1.1 record run and the control survivor 103
  are caught. The APB reset window check accepts the two-cycle `presetn`
  minimum, which `reset_apb` now applies, and `desc_full` drives starts into
  the descriptor release window and checks either outcome. Every planted fault
  is still caught.
- The logic cells leak 48.7 uW at TT after the Vt recovery, 0.15 uW of it in
  the spares, against 52.1 uW in 1.1, and the clock network 25.6 uW against
  29.1 uW.
- The record run (`signoff run --record` on the working build at bcff6b7)
  ended in SIGNOFF PASS with 30 checks passed, so the record holds route_21's
  figures (commit cea8b99).
- Release 1.2: `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` from a
  clean checkout of cea8b99 rebuilt route_21 with the working build's GDS
  byte for byte (SHA-256 a95edb89...), passed every own check and ended in
  **SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna,
  levels**. The target passed as a whole.
- DRC ran on 349 of route_21's 637 windows in 12 draws (the release run's and
  seeds 1 to 11) without a marker outside the stock rules; the map is in the
  release record.

Open:

- Release 1.3: six changed nets change on V5 to M7, where the target allows
  M1 to M5 (listed miss, above). The ECO's worst hold is +3.3 ps at FF, on a
  new scan path into `spare_c54_flop_1`, against route_21's +9.0 ps. The own
  view check was not run on the ECO's views. DRC ran on 311 of the 637
  windows of the ECO's GDS in 8 draws, short of the 345 windows of the
  target; those draws held 62 of the 74 windows that the changed nets cross. The patched testbench runs at four lanes
  only. The own equivalence run reads a copy of the ECO's netlist with the
  used spare flops renamed to their RTL registers, since its proof pairs
  registers by name.
- The sign-off cannot run the two-lane testbench: its bench check runs only
  the design's own testbench, and its mutant check stops on a testbench of
  another lane count. `signoff/pending` lists it with a reason that starts
  with `tool:`. Tried again for release 1.3 with an `[[extra_bench]]` that
  defines `RSB_LANES=2`: the bench check ran only the design's twelve runs,
  and the mutants check stopped with "Parameter not found: 'LANES'". `make bench_two_lanes`, which CI runs, stands in and passes
  all twelve tests at two lanes; the release runs do not run it.
- Survivors 5 and 6 of the mutant draw have no test. Survivor 5 clocks one
  prefix entry on the falling edge, so the entry takes the same value half a
  cycle early, which no reader samples. Survivor 6 shows only when an APB
  reset's first edge answers a coefficient write, and the interface document
  allows both outcomes for a write cut by `presetn`. Survivor 10 is
  equivalent. [tb/README.rst](tb/README.rst) gives the reasons.
- DRC: 288 of the 637 windows were not drawn. The draws are random and fall
  mostly on the centre and the row bands, seldom over the memory banks.
- The timing model writer's `fft_ready` hold: on route_21 the model gives a
  falling `fft_ready` 4.4 ps more hold constraint at SS than the timer on the
  same netlist, and the falling edge now binds, so the view item passes with
  3.7 ps of its 5 ps (`make model_hold_probe`). The cause inside the writer
  was not found.
- Setup at SS is 12.8 ps, against 24.9 ps in 1.1. The worst path runs from a
  far bank pair's read register to the read data register in the centre; the
  spares in the row bands moved some of that logic.
- Gating whole lanes or streams higher in the tree, above the gate copies,
  was not tried.

Known weaknesses:

- The ECO's spare cells are x1 gates and one BUFx2 a cluster. A net of more
  than about 80 um needs a buffer on the way or the slew limit at SS is
  missed, and a second change in the same clusters would find few cells left
  in c49 to c54.
- `formats` fails at two lanes with `+seed=3`: a start is refused as a full
  descriptor queue, which the design and the model agree on, but the run
  expects a fixed 32 symbols. The two-lane target runs the default seed.
- The port-rate passes of `sync_discard` rest on the write port's
  arbitration, and the model does not follow the write queues.
- The clock report's skew is the spread of the late arrivals. The spread from
  the earliest early arrival to the latest late one, which the report prints
  beside it, is 43.5 ps at SS.
- The 312 clock gates of the `clk` registers are copied into 1,449 cells,
  beside the 20 memory gates. The own equivalence run proves the copies only
  against the synthesized netlist, not against the RTL in one step.
- The hold repair at the tree stage adds 3,404 cells.
- The flow's own timing and the sign-off's differ by up to 13 ps on paths
  through cells that the Vt recovery swaps to RVT, so the recovery keeps 30 ps
  of slack on each swapped cell.
- The planted fault for R7 orders the streams by readiness, an approximation
  of completion order, and is caught at four lanes only. R13's fault shows
  only inside the APB reset window.
- The scan flush runs at zero delay. The first own equivalence job treats an
  unknown of the RTL as a don't-care, because the output FIFO (20 entries) is
  read with a 5-bit pointer.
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
mutants), and those of the drain interrupt ECO's configuration (the same and
its planted faults), beside the flow to GDS at full size, then the early
sign-off of the placed layout, the sign-off's placement, macro, grid, routing,
slack and equivalence checks of the routed layout, the floorplan, pin, spare
and scan checks of the placed and routed layouts, the own equivalence run on
the final netlist, the testbench at two lanes, and the ECO stage on the routed
layout with the ECO configuration's frozen, equiv and rtl checks and the own
equivalence run on the ECO's netlist. The ECO's slack, DRC and the rest of its
whole sign-off run in `make signoff`, not in CI.

Other targets:

| Target | Does |
|---|---|
| `make final gds views` | the flow from synthesis to the routed layout (clock balance, ECO and Vt recovery included), its GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, Vt-mix report) |
| `make check_views` | the check of the hand-off views against each other and the flat timing of the layout |
| `make manifest` | the list of the uncommitted hand-off files with sizes and checksums (`views/MANIFEST.rst`) |
| `make signoff` | a clean rebuild of release 1.2 and of the ECO of release 1.3, the project's own netlist and layout checks of both (scan flush, reset X check, equivalence, clock report, utilization, Vt mix, floorplan and scan, views; gate-level bench and abstract comparison of the ECO), and the whole sign-off of both configurations, one after the other; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco` | the drain interrupt ECO on route_21: spare connections, route of the changed nets, splice, mask comparison and GDS (`build/drain_irq/`) |
| `make eco_src eco_synth eco_bench` | the patched RTL, testbench and model in the build folder; the synthesis of the patched RTL for equivalence; the patched testbench on the patched RTL |
| `make eco_tables` | `eco/drain_irq/cells.csv` and `rewire.csv` written again from the hand-written mapping, pin moves and scan plan |
| `make eco_views eco_lef_check` | the ECO's hand-off views, and the comparison of its abstract with release 1.1's |
| `make eco_checks` | the own checks of the ECO's layout and netlist (floorplan and chains with the ECO's table, scan flush, X check, equivalence, clock report, gate-level bench, abstract) |
| `make eco_check_floorplan_test eco_clock_checks_test` | the ECO table's checks on broken copies, where each must fail |
| `make eco_leaf_slack` | every register on the clock leaves that the ECO touched, in route_21 and in the ECO, at SS and FF (after both whole sign-offs) |
| `make eco_picture` | the picture of the ECO's changed nets in `runs/` |
| `make report_clock` | the clock report at SS, TT and FF: insertion, skew, slew, the clock network's cells and leakage, and each memory gate's enable slack |
| `make power_parts POWER_RUN=build/signoff/NAME` | the power of the final layout by part, from a sign-off run that held the power check (after `make report_clock`) |
| `make clock_checks_test` | the stage count and test enable checks of the clock tree on a broken copy of the tree, where each must fail |
| `make check_floorplan check_layout` | the floorplan, pin table, spare and chain checks of the placed and of the routed layout |
| `make check_floorplan_test` | the same checks on broken copies of the routed layout (a cluster removed, a flop off its chain, a pin moved), where each must fail |
| `make spare_list` | the list of spare cells (`views/pisces_rsb_spares.csv`) and the cluster table of the specification |
| `make pin_table` | `flow/pins.csv` written again from release 1.1's abstract in the history |
| `make bench_two_lanes` | the testbench built at two lanes, with every test run once |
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
