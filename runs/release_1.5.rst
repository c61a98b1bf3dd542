Release 1.5
===========

Release 1.5 of Pisces-RSB is commit d8b58fe, whose layout files are those of commit
629219d. It lays the RTL of release 1.4 out again as route_23, with a
changed top tree and a changed routed balance. The outline, the pins, the memory
placement, the power grid, the spare clusters, the placement and the tree's eight
stages are those of route_22. route_23 meets the clock insertion target at SS and the
logic cells' TT leakage target, which route_22 missed.

Cause
-----

The top tree halves the sectors by count three times. route_22's rule cut a part
across y unless it was three times wider than high. The bottom-west quarter of
route_22 held sectors from y = 5 to 79 um over 191 um of x, so it was cut across y, into
a strip 10 um high and a part 191 by 64 um. ``clock_h3_1`` then drove 19 sectors over
151 um, and ``clock_h3_4``, in the bottom-east quarter, 19 sectors over 224 um. route_21
had cut its bottom-west quarter across x. The probe of the routed tree at SS, without
derates (``clock_h3_*`` output load, slew, and the arrival range at its sectors' inputs):

.. list-table::
   :header-rows: 1

   * - Buffer
     - route_21
     - route_22
   * - ``clock_h3_0``
     - 72.0 fF, 63.7 ps, 242.7 to 255.7 ps
     - 84.4 fF, 73.6 ps, 237.3 to 259.5 ps
   * - ``clock_h3_1``
     - 72.8 fF, 64.4 ps, 240.7 to 254.5 ps
     - 89.3 fF, 75.7 ps, 233.5 to 268.6 ps
   * - ``clock_h3_4``
     - 86.7 fF, 74.2 ps, 225.6 to 256.2 ps
     - 95.4 fF, 81.1 ps, 229.0 to 258.6 ps

The staging memories' sector took 43 ps of wire from ``clock_h3_1`` and their clock pins
arrived last (361.9 and 362.5 ps). The balance, which gives each cell the Vt that
brings its registers nearest to the median, sped the late branches with SLVT: 830 of
the 3,570 clock cells, among them 455 gate copies (ICGx1 SLVT, 28.9 nW each at TT,
against 2.9 nW in LVT and 0.3 nW in RVT).

Fix
---

Each part of the top tree is now cut across the axis that leaves the smaller sum of
distances from its sectors to the centres of the two halves (``flow/cts.tcl``). In the
routed balance each leaf driver (leaf buffer, gate copy and memory gate) takes the
lowest-leakage Vt that keeps its registers' mean arrival within 8 ps of the median, and
the nearest one only where none does (``flow/clock_balance.tcl``, window in
``flow/settings.tcl``). Both are in commit 7e1f8eb.

Trials
------

tree_0 to tree_2 ran the tree stage, routing and the routed balance from route_22's
placed database. tree_3 and tree_4 ran the routed balance alone on tree_0's routed
database, since their tree stage is tree_0's. Each was judged by the clock report at SS
and TT on the balanced layout (``runs.csv``, tree_0 to tree_4).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion / skew at SS
     - SLVT clock cells
     - Clock leakage at TT
   * - route_22
     - none
     - 361.9 / 34.8 ps
     - 830
     - 33.2 uW
   * - tree_0
     - axis rule
     - 337.3 / 19.9 ps
     - 774
     - 31.1 uW
   * - tree_1
     - axis rule, 8 ps window at every level of both balance passes
     - global route overflowed after repair (3 gcell edges), stopped
     -
     -
   * - tree_2
     - axis rule, 8 ps window on the leaf drivers in both passes
     - 351.6 / 23.2 ps
     - 293
     - 16.8 uW
   * - tree_3
     - axis rule, 8 ps window at every level, routed pass only
     - 341.9 / 22.3 ps
     - 590
     - 27.2 uW
   * - tree_4
     - axis rule, 8 ps window on the leaf drivers, routed pass only
     - 337.3 / 19.9 ps
     - 438
     - 22.2 uW

A window in both passes moved the routed median 8 ps later, because each pass takes the
median again, and tree_2 missed the insertion target. A window at the upper levels
moved whole sectors, whose registers then needed faster leaf drivers. tree_4 is the
flow of this release.

Before and after
----------------

The clock report (``make report_clock``) and the leakage check (``make
report_leakage``) on route_22 and route_23, from the final layouts of the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_22
     - route_23
     - Target
   * - clk insertion at SS, no derate
     - 361.9 ps
     - 337.6 ps
     - 350 ps
   * - clk skew at SS, no derate
     - 34.8 ps
     - 20.1 ps
     - 40 ps
   * - clk insertion / skew at TT
     - 300.3 / 41.6 ps
     - 276.3 / 27.1 ps
     -
   * - clk insertion / skew at FF
     - 270.7 / 49.7 ps
     - 246.4 / 33.9 ps
     -
   * - clock network cells (SLVT, LVT, RVT)
     - 3,570 (830, 2,159, 581)
     - 3,570 (438, 2,028, 1,104)
     -
   * - clock network leakage at TT
     - 33.2 uW
     - 22.2 uW
     -
   * - logic cells' TT leakage after the recovery
     - 54.961 uW
     - 44.082 uW
     - 52.250 uW (52.1 uW plus the spares' 0.150 uW)

route_22::

    report_clock: ss: clk  insertion  361.9 ps, skew   34.8 ps over 17577 sinks (earliest g_ingress[3].u_ingress.g_entry[2].stored_data[95]$_DFF_P_/CLK, latest u_emit.u_stage_0.u_mem/rclk); early to late spread 55.8 ps
    report_clock: ss: clock network of 3570 cells, SLVT 830, LVT 2159, RVT 581
    report_clock: ss: FAIL: clk insertion 361.9 ps at SS is over 350 ps
    report_clock: tt: leakage 33.2 uW in the clock network's cells, 2500.0 uW in all cells, memories included
    report_leakage: TT leakage by group, sequential 8.780 uW, combinational 12.978 uW, clock 33.203 uW, memories 2449.099 uW
    report_leakage: TT leakage 54.961 uW in the logic cells, of which 0.150 uW in 1136 spare cells; limit 52.1 uW plus the spares' 0.150 uW, 52.250 uW
    report_leakage: FAIL: logic cells' TT leakage 54.961 uW is over 52.250 uW

route_23::

    report_clock: ss: clk  insertion  337.6 ps, skew   20.1 ps over 17577 sinks (earliest u_banks.g_pair[4].write_word[5]$_DFF_P_/CLK, latest u_emit.pipe_entry[9][4]$_DFF_P_/CLK); early to late spread 40.1 ps
    report_clock: ss: clock network of 3570 cells, SLVT 438, LVT 2028, RVT 1104
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    report_clock: tt: leakage 22.2 uW in the clock network's cells, 2490.0 uW in all cells, memories included
    report_leakage: TT leakage by group, sequential 8.977 uW, combinational 12.862 uW, clock 22.244 uW, memories 2449.099 uW
    report_leakage: TT leakage 44.082 uW in the logic cells, of which 0.150 uW in 1136 spare cells; limit 52.1 uW plus the spares' 0.150 uW, 52.250 uW
    report_leakage: PASS: logic cells' TT leakage within 52.1 uW plus the spares' own

The leakage check is new in this release (``scripts/report_leakage.tcl``). It reads the
final DEF with the TT libraries alone and sums the sequential, combinational and clock
groups of the timer's power result, and ``make signoff`` runs it beside the clock
report.

Layout
------

The flow's own timing of route_23::

    cts: 312 clock gates, 1230 copies added, 1542 register clusters on leaf buffers below them
    cts: setup repair added -819 cells, hold repair 3770
    route: ss extracted, setup WNS 19.5 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
    route: ff extracted, setup WNS 189.0 ps TNS 0.0 ps, hold WNS 1.6 ps TNS 0.0 ps
    eco: 3240 new or changed cells, 6316 nets to route again
    eco: 0 router DRC violations, 0 antenna violations
    eco: ff extracted, setup WNS 182.3 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps
    vt_recovery: before, ss setup 24.9 hold 24.6, tt setup 132.8 hold 16.6, ff setup 182.6 hold 6.5 ps
    vt_recovery: after, ss setup 24.9 hold 24.6, tt setup 133.0 hold 16.6, ff setup 182.8 hold 6.5 ps
    vt_recovery: after, TT leakage 44.071 uW in logic cells, 2493.172 uW with the memories
    vt_recovery: 11102 cells to RVT (9753 tried and returned), logic-cell leakage at TT 16.5% lower
    vt_guard: scan shift holds its setup and hold at every corner

The routed layout holds 82,078 logic cells (route_22: 82,655), 65.0% of the core
(64.8% without the spares), with SLVT 0.5%, LVT 15.8% and RVT 83.6%. The abstract is
route_22's byte for byte, and the timing models, SDC and Vt mix in ``views/`` are
written again.

Vt recovery before and after
----------------------------

The sign-off's slack check on route_23 before the recovery (``eco.def`` with the
synthesized netlist, ``signoff run signoff/pisces_rsb.toml --only parasitics,slack -D
build=build/vt_before``) and after it (the whole sign-off on ``final.def``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - func setup
     - 25.045
     - 25.127
     - 137.866
     - 138.082
     - 187.970
     - 188.116
   * - func hold
     - 24.612
     - 24.612
     - 16.623
     - 16.623
     - 6.495
     - 6.495
   * - shift setup
     - 200.539
     - 200.539
     - 382.691
     - 382.691
     - 468.404
     - 468.404
   * - shift hold
     - 24.612
     - 24.612
     - 16.623
     - 16.623
     - 6.495
     - 6.495

No figure falls. The after columns are the setup and hold figures of both modes at
every corner of the whole sign-off.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on the working build of commit
629219d rebuilt the layout from an empty build folder, ran the own checks and then the
whole sign-off::

    scan_flush: 12 passed, 0 failed
    xcheck: 8 passed, 0 failed
    equiv: the synthesized netlist is equivalent to the RTL, and the netlist to the synthesized one
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    report_leakage: PASS: logic cells' TT leakage within 52.1 uW plus the spares' own
    report_utilization: PASS: every instance placed, utilization at most 75.0 %
    report_vt_mix: PASS: RVT at least 30 % and SLVT at most 35 %
    check_floorplan: all checks passed
    check_views: 21 passed, 0 failed
    figures: synth_cells=61860 power_mw=86.928 setup_slack_ns=0.025127 hold_slack_ns=0.006495 symbol_lane_cycles=4096
    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: frozen, antenna, levels, record

Coverage 98.87% of lines and 97.77% of branches; mutants 27 of 30 and 20 of 20
(survivors 5, 6 and 10, as in release 1.4); 16 of 16 planted faults; gate-level
simulation 24 of 24; IR drop VDD 1.82% and VSS 1.38% (estimate); power 86.9 mW on the
workload at TT, of which 71.5 mW in the memories and 9.0 mW in the clock network
(estimate). The clock slew at TT is 30.9 ps. The record wrote 18 figures to
``runs/signoff.csv``.

Release run
-----------

A clean clone of commit d8b58fe with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in 70 minutes. The flow rebuilt route_23 with
the working build's GDS and DEF byte for byte (SHA-256 4af68282... and b2376d23...), every
own check passed, and the sign-off ended::

    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=61860 power_mw=86.928 setup_slack_ns=0.025127 hold_slack_ns=0.006495 symbol_lane_cycles=4096
    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check had no locked limits to compare in that clone, and passed in the record
run on the working tree.

DRC windows
-----------

The sign-off's DRC deck runs on 128 of the die's 637 windows of 10 um, drawn anew for
each ``--seed``. Seeds 1 to 12 ran on route_23's GDS (``signoff run
signoff/pisces_rsb.toml --only drc --seed N -j 2 --out build/drc_seeds/seed_N``) beside
the record run's draw, and ``scripts/drc_windows.py`` gives the union::

    drc_windows: build/signoff/pisces_rsb: pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds/seed_1: pass, 0 judged markers, 128 windows, 70 new, 198 of 637 in all (31.1%)
    drc_windows: build/drc_seeds/seed_6: pass, 0 judged markers, 128 windows, 11 new, 299 of 637 in all (46.9%)
    drc_windows: build/drc_seeds/seed_12: pass, 0 judged markers, 128 windows, 5 new, 351 of 637 in all (55.1%)
    drc_windows: 351 of 637 windows checked in 13 draws, 0 judged markers
    drc_windows: 286 windows not checked

351 windows are drawn, over the 345 of the target, with no marker outside the rules
that stock blocks break too.

What went unchecked
-------------------

- 286 of the 637 DRC windows were not drawn.
- The route, balance and timing ECO stages still time on the router's own extraction.
- The balance's window rests on its prediction of each leaf driver's delay; the
  arrivals it moves are timed by the ECO and the sign-off, not by the balance itself.
- ``make bench_two_lanes`` and ``make check_floorplan_test`` were not run for this
  release; the RTL and the floorplan scripts are those of release 1.4. ``make
  vt_guard_test`` and ``make clock_checks_test`` ran on route_23 and each check failed
  on its broken input as it must.
- The two-lane testbench stays outside the sign-off: with an ``[[extra_bench]]`` that
  defines ``RSB_LANES=2``, sign-off 1.6d ran only the design's twelve runs in its bench
  check, and its mutants check stopped on "Parameter not found: 'LANES'".
