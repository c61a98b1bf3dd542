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
| core clock, SS 0.63 V 100 C, 5% OCV | 740.7 ps | see the sign-off table below | |
| symbol_lane_cycles (symbol_cycles x lanes) | at most 4,096 | 1,024 x 4 = 4,096 | bench workload at d09f110 |
| bench_latency_cycles | at most 28 | 23 | bench latency at d09f110 |
| synthesized cells | planned 85,000, at most 170,000 | 61,363 | sign-off size check, layout of 7145e40 |
| utilization (cells, taps and macros over core) | 62% | 61.9% | route_10 at 7145e40 |
| router DRC markers | 0 | 0 | route_10 at 7145e40 |
| clk skew at SS (own report) | 40 ps | 80.7 ps | route_10 at 7145e40 |
| clk insertion at SS (own report) | 350 ps | 277.8 ps | route_10 at 7145e40 |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 2.0%, LVT 23.4%, RVT 74.6% (no recovery run yet) | route_10 at 7145e40 |
| scan chains | 12, balanced within one flop | 12 of 1,473 and 1,474 flops, all flushed | scan flush on the routed netlist |

## What is closed and what is open

The state is given at the end of this file, with the sign-off's verdict.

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
