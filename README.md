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

Figures come from the runs named in the last column. Power and IR drop rest on
the abstract memory models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | met: setup WNS +25.0 ps at SS, hold WNS +3.3 ps at FF; sign-off slack check passes in both modes | route_14 at 9dfee9d, sign-off run of that layout |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | bench workload, sign-off run at 1744e69 |
| bench_latency_cycles | at most 28 | 23 | bench latency, sign-off run at 1744e69 |
| synthesized cells | planned 85,000, at most 170,000 | 61,215 | sign-off size check, route_14 at 9dfee9d |
| utilization (cells, taps and macros over core) | 62% | 61.8% | route_14 at 9dfee9d |
| router DRC markers | 0 | 0 | route_14 at 9dfee9d and route_15 at 1744e69 |
| clk skew at SS (own report) | 40 ps | 80.7 ps | route_10 at 7145e40 |
| clk insertion at SS (own report) | 350 ps | 277.8 ps | route_10 at 7145e40 |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 1.9%, LVT 28.1%, RVT 70.0% (no recovery run yet) | route_14 at 9dfee9d |
| static IR drop per rail (estimate) | 3% | VDD 3.32%, VSS 4.57% | sign-off run of route_14 at 9dfee9d |
| scan chains | 12, balanced within one flop | 12 of 1,473 and 1,474 flops, all flushed | scan flush on the routed netlist of 7145e40 |

## What is closed and what is open

The design is not signed off. The last whole sign-off run (`signoff run
signoff/pisces_rsb.toml`, on the layout route_14 of commit 9dfee9d) ended in
SIGNOFF FAIL with 24 checks passed: lock, size, design, bench, coverage,
mutants, gate simulation, equivalence with the synthesized netlist, the RTL
check, placement, macros, grid, routing, LVS, electrical, parasitics, slack in
both modes at SS and FF, corners, clocks, the constraint checks, power and the
goals. It failed structure, crossings, IR drop, DRC and the record file. Its
record is [runs/signoff_first.rst](runs/signoff_first.rst).

Closed since that run, on the layout route_15 of commit 1744e69, and checked
there with `--only`: the crossing and structure checks, which had failed on two
scan lockup latches fed by synchronizer first stages and on unlisted crossings,
and lock, design, bench, equivalence and the RTL check again.

Open, each with its figure in `signoff/pending`:

- static IR drop over the 3% limit at the staging memories (VDD 3.32%, VSS
  4.57%, estimates on the abstract memory models);
- DRC: 152 markers of M6.W.2 (maximum M6 width) and 8,310 of V6.S.1-2-3 (V6
  spacing), at places that match the power grid's via stacks from M5 to M8;
- the sign-off record file, which needs a whole run with `--record`;
- clock skew at SS of 80.7 ps against the plan's 40 ps (own report);
- RTL freeze and the outline at 62%, and the Vt recovery with TT leakage before
  and after.

Known weaknesses: the bench's model does not count a discarded descriptor that
waits behind a held symbol, so `sync_discard` with `+seed=6` reports an overrun
that the specification allows as a failure; two lanes are not simulated; the
scan flush runs at zero delay.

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
| `make final gds views` | the flow from synthesis to the routed layout, its GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | a clean rebuild, the project's own netlist and layout checks, and the whole sign-off |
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
