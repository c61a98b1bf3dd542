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

![Routed layout](runs/routed.png)

The strip is 4:1: ingress pins on the north edge, emission pins on the south
edge, APB, clocks and scan on the west edge, and the banks in two groups of four
facing pairs on either side of the centre.

## Targets and results

The RTL is frozen as it stands at commit 1744e69, and the outline with it.
The core is 476.496 x 118.800 um (56,607.7 um2) and the die 480.816 x
123.120 um (59,198.1 um2), a 4:1 strip sized for 62% utilization from the
placed cells, taps and memories. The specification's floorplan section gives
the derivation.

Figures come from the layout route_17, built by `make final gds views` at
commit 130e55b, and from the whole sign-off run of that layout at commit
19c6f3e, unless the last column says otherwise. Power and IR drop rest on the
abstract memory models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +9.8 ps at SS, hold WNS +8.8 ps at FF, both modes; flow +12.2 ps and +9.7 ps | sign-off slack check, both modes, SS, TT and FF |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | sign-off bench and goals |
| bench_latency_cycles | at most 28 | 23 | sign-off bench and goals |
| synthesized cells | planned 85,000, at most 170,000 | 61,215 | sign-off size check |
| utilization (cells, taps and macros over the core) | 62% at freeze | 62.0% placed, 64.4% after routing | floorplan check and utilization report |
| die area | | 59,198.1 um2 (480.816 x 123.120 um) | sign-off figures |
| router DRC markers | 0 | 0 | route and ECO stages, sign-off routing check |
| DRC (sign-off deck) | no class beyond a stock block's | 0 markers outside the stock rules (128 of 637 windows) | sign-off drc check |
| static IR drop per rail (estimate) | 3% | VDD 1.83%, VSS 1.67% | sign-off ir check |
| power on the workload at TT (estimate) | | 157.9 mW, of which 147.5 mW in the memories | sign-off power check |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 2.0%, LVT 13.2%, RVT 84.8% | Vt mix report |
| TT leakage of the logic cells, before and after recovery | | 138.5 uW and 129.4 uW (-6.6%) | Vt recovery stage |
| clk skew at SS (own report, no derate) | 40 ps | 71.0 ps | clock report |
| clk insertion at SS (own report) | 350 ps | 459.4 ps | clock report |
| coverage over the 12 runs | 90% of lines and branches | lines 98.9%, branches 97.7% | sign-off coverage check |
| scan chains | 12, balanced within one flop | 12 of 1,473 and 1,474 flops, all flushed | scan flush on the final netlist |

## What is closed and what is open

The whole sign-off run of route_17 (`signoff run signoff/pisces_rsb.toml
-j 6 --record`, repository at 19c6f3e) ended in **SIGNOFF PASS**, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its record is [runs/signoff_frozen.rst](runs/signoff_frozen.rst)
and its figures are in [runs/signoff.csv](runs/signoff.csv). The sign-off does
not judge the clock tree's skew and insertion, and the project's clock report
still misses the specification's targets for both, so `make signoff` fails on
that report and the block is not signed off in full.

`make signoff` from a clean build at commit 0f7d31c rebuilt the same layout
(every flow figure equal) and its sign-off run ended in **SIGNOFF PASS** with
29 checks passed, the record check among them (figures within 2% of
runs/signoff.csv). Of the own checks there, the scan flush, the reset X check,
utilization, the Vt mix and the floorplan and scan check passed, and the clock
report failed on skew and insertion as above.

Closed with this layout: the power grid's DRC misses (M6.W.2 and V6.S.1-2-3,
from via stacks between the M5 straps and the M8 mesh) and the IR drop at the
staging memories, by a grid with straps of its own on every layer and a mesh
at 10 um; the RTL freeze and the outline at 62%; the Vt recovery with the TT
leakage before and after from the same routed database; hold margin, which
the routed-layout ECO now keeps at 5 ps or more at every corner. The records
are [runs/route_frozen.rst](runs/route_frozen.rst) and
[runs/signoff_frozen.rst](runs/signoff_frozen.rst).

Open, each with its figure in `signoff/pending`:

- clock skew at SS of 71.0 ps against the specification's 40 ps, and
  insertion of 459.4 ps against its 350 ps (own report). The trunk from the
  west `clk` pin to the root takes 157 ps, the root tree has about seven
  levels to the clock gates, and the wide output FIFO gates drive trees of up
  to four levels, whose registers arrive last.

Known weaknesses:

- The clock network's SLVT buffers hold most of the logic cells' leakage
  (107.9 uW of 129.4 uW at TT); the recovery leaves them alone so that the
  tree does not move.
- The bench holds back a sample in the rare window where the ports cannot
  show whether a stream's oldest symbol has released its descriptor. No run
  that was made (all 12 runs with seeds 1 to 8, `sync_discard` with seeds 9
  to 48) needed it, so that path is not exercised.
- Two lanes are simulated only outside the sign-off (`+define+RSB_LANES=2`,
  see [tb/README.rst](tb/README.rst)). All 12 runs passed at two lanes with
  seeds 1 and 2 when the lane count was still a bench parameter; with the
  macro, only `latency`, `desc_full` and `workload` were run again there.
- The scan flush runs at zero delay.
- Equivalence in the own check uses the checker's don't-care for unknown
  values, because the output FIFO (20 entries) is read with a 5-bit pointer.
- The sign-off's DRC runs on 128 of the die's 637 windows, drawn at random.

## Building and testing

You need the machine's sign-off command `signoff`, the open tools that it runs,
and the team tools described in [tools/README.rst](tools/README.rst). The
Debian package `rumur` is needed only for `make model`.

The test command, which CI runs, is

    make ci

It runs the sign-off's functional checks (lock, design, bench, coverage and
mutants) beside the flow to GDS at full size, then the early sign-off of the
placed layout, the sign-off's placement, macro, grid, routing and slack checks
of the routed layout (misses listed in `signoff/pending` are allowed), the
floorplan and scan check, and equivalence of the routed netlist with the RTL.

Other targets:

| Target | Does |
|---|---|
| `make final gds views` | the flow from synthesis to the routed layout (ECO and Vt recovery included), its GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | a clean rebuild, the project's own netlist and layout checks (scan flush, reset X check, clock, utilization, Vt mix, floorplan and scan), and the whole sign-off |
| `make model` | the Murphi models of the buffer's ownership rules (outside CI) |
| `make scan_flush xcheck equiv NETLIST=build/pisces_rsb/final.v` | the scan flush, the reset X check and equivalence of one netlist |

`build/` holds every result and is not committed. Make it a link to a folder
with room before the first build.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its
  floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and reset behaviour
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [runs/](runs/): the run table (`runs.csv`) and the records of deciding runs
