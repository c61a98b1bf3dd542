Release 1.1
===========

Release 1.1 of Pisces-RSB is commit 098c680. Its layout is route_20, in which every
memory's clock is gated by its access and each register cluster of a clock gate has its
own copy of the gate at the branch stage with a leaf buffer below it. The RTL changed
only in the memory wrappers (commit 65ed16b) and the flow only in the clock tree stage
(commit 61ecad8). The attempts that led to route_20 are recorded in "Memory clocks gated
and register gating restructured" in this folder.

Two clean checkouts, each in a folder of its own with an empty build folder, rebuilt
route_20 from the RTL and ran the project's own checks and the whole sign-off::

    git clone REPOSITORY check && cd check
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7     # at 84a2832
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7    # at 098c680, the release

Both builds gave the GDS of the working build byte for byte (SHA-256 d46da44b...) and
the committed views unchanged (the sign-off's rebuilt check). Commit 098c680 took
runs/signoff.csv from the record run, so every recorded figure is route_20's.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` in the clean checkout of 84a2832
passed every own check and ended in::

    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: frozen, antenna, levels, record

The record check writes the figures and compares none. Against release 1.0's record, the
figures that moved are cell area (13,843.9 to 13,213.0 um2), power (174.68 to 85.55 mW,
estimate), setup slack (21.3 to 24.9 ps), hold slack (8.7 to 9.6 ps), synthesized cells
(61,283 to 61,184), timed endpoints (85,918 to 78,910) and wire length (764,412 to
744,070 um). The own checks in the same target::

    scan flush: all chains pass
    xcheck: every control output is known after reset
    report_clock: ss: clk  insertion  340.2 ps, skew   30.0 ps over 17561 sinks
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    report_utilization: PASS: every instance placed, utilization at most 75.0 %
    report_vt_mix: PASS: RVT at least 30 % and SLVT at most 35 %
    check_floorplan: all checks passed
    check_views: 21 passed, 0 failed

The own equivalence run passed both its jobs, the synthesized netlist against the RTL and
the final netlist against the synthesized one.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in the clean checkout of
098c680 rebuilt route_20 (the same GDS), passed every own check (the same lines as the
record run's above, the view check's ``21 passed, 0 failed`` included), and the whole
sign-off with the release bars ended in::

    SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna, levels

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       20 of 20 items passed

The record check compared all 20 recorded figures with the run's and found them equal.
The target passed as a whole, so no item of release 1.1 is listed as failing.

Power by part
-------------

Both figures come from the power check's per-instance file for the same workload at TT,
summed by ``scripts/power_by_part.py`` with the clock network taken from the clock
report's list (``make power_parts``). Release 1.0: ``signoff run --only power`` on a
rebuild of route_19 from commit 2779e14, whose GDS equals the release's byte for byte.
Release 1.1: the power check of the record run at 84a2832, whose figures equal those of the same check run earlier on the working build of route_20. Memory figures rest on the abstract views and are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, 1.0
     - Power, 1.0 (mW)
     - Leakage, 1.0 (uW)
     - Cells, 1.1
     - Power, 1.1 (mW)
     - Leakage, 1.1 (uW)
   * - 16 sample banks
     - 16
     - 60.2
     - 2,062.4
     - 16
     - 2.6
     - 2,062.4
   * - 2 prefix staging memories
     - 2
     - 14.8
     - 257.8
     - 2
     - 0.3
     - 257.8
   * - coefficient memory
     - 1
     - 4.0
     - 128.9
     - 1
     - 0.1
     - 128.9
   * - clock tree buffers
     - 957
     - 18.7
     - 14.0
     - 1,875
     - 7.7
     - 16.4
   * - clock gates
     - 4,978
     - 3.2
     - 40.2
     - 1,474
     - 1.0
     - 14.8
   * - registers and latches
     - 17,682
     - 3.8
     - 8.9
     - 17,682
     - 3.8
     - 9.5
   * - other logic
     - 56,470
     - 1.6
     - 16.2
     - 58,648
     - 1.6
     - 15.5
   * - all instances
     -
     - 106.2
     -
     -
     - 17.1
     -
   * - power_mw, with 68.5 mW of full-load memory figures
     -
     - 174.7
     -
     -
     - 85.6
     -

The memories fall from 79.0 mW to 3.0 mW. The workload accesses each bank in well under
one cycle in a hundred, and a bank's clock now toggles only then. The clock network falls
from 21.9 mW to 8.7 mW, because its 1,474 gate copies, against 4,978, and its 138 sector
buffers drive less wire in every cycle than 1.0's 647 branch buffers did. The power
check's ``power_mw`` adds the 68.5 mW of full-load memory figures that the
specification's limits give for the drop analysis to the instances' sum.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - 1.0
     - 1.1
   * - memories, from their views
     - at most 40 mW
     - 79.0 mW
     - 3.0 mW
   * - clock network, tree buffers and clock gates
     - at most 15 mW
     - 21.9 mW (21.3 mW in the plan's sum)
     - 8.7 mW
   * - TT leakage of the logic cells, Vt recovery report
     - at most 75.7 uW
     - 75.7 uW
     - 52.1 uW
   * - TT leakage of the clock network, clock report
     - below 52.7 uW
     - 52.7 uW
     - 29.1 uW
   * - TT leakage of the logic cells, power check summed
     -
     - 79.3 uW
     - 56.3 uW
   * - TT leakage of the clock network, power check summed
     -
     - 54.2 uW
     - 31.3 uW

The plan's 21.3 mW and 53.5 uW for 1.0's clock network summed about 5,900 cells. The
clock report lists 5,935 cells in 1.0's clock network, and the script sums all of them,
which gives 21.9 mW and 54.2 uW.

Clock tree
----------

The clock report (``make report_clock``, extracted parasitics, no derate) on both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - 1.0 (route_19)
     - 1.1 (route_20)
   * - ``clk`` insertion / skew (ps)
     - SS
     - 334.7 / 32.0
     - 340.2 / 30.0
   * - ``clk`` insertion / skew (ps)
     - TT
     - 273.9 / 34.6
     - 279.3 / 34.8
   * - ``clk`` insertion / skew (ps)
     - FF
     - 243.0 / 39.6
     - 248.5 / 39.5
   * - worst clock slew at a register or memory pin (ps)
     - TT
     - 36.3
     - 32.6
   * - cells of the clock network
     -
     - 5,935
     - 3,349
   * - hold buffers added at the tree stage
     -
     - 2,550
     - 3,442

Every ``clk`` sink of route_20 is eight stages below the port, which the stage count of
the tree and balance stages reported (17,564 sinks, memory pins included). The latest
sink at SS is a staging memory's read clock (``u_emit.u_stage_1.u_mem/rclk``). The check
that every clock gate's test enable reaches ``scan_en`` passed on all 1,474 gates, the 20
memory gates among them. On a copy of route_20's tree database with one memory gate's
test enable moved to a loose net and one register hung a stage higher, both checks fail
(``make clock_checks_test``)::

    clock_checks_test: the test enable check fails as it must: clock_checks_test: 1 clock gates with the test enable off scan_en, for example u_banks.u_bank_0.u_clock_gate.u_icg
    clock_checks_test: the stage count fails as it must: clock_checks_test: clk sinks off 8 stages, for example u_banks.g_pair\[0\].odd_read$_SDFF_PP0_/CLK at 7
    clock_checks_test: PASS: both checks fail on a broken tree

Timing in both modes
--------------------

The sign-off's slack check, in the release runs of both releases:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, 1.0 (ps)
     - Setup WNS, 1.1 (ps)
     - Hold WNS, 1.0 (ps)
     - Hold WNS, 1.1 (ps)
   * - func
     - SS
     - +21.3
     - +24.9
     - +29.5
     - +32.3
   * - func
     - TT
     - +127.1
     - +123.8
     - +18.7
     - +18.1
   * - func
     - FF
     - +177.7
     - +174.4
     - +8.7
     - +9.6
   * - shift
     - SS
     - +207.2
     - +222.5
     - +29.5
     - +32.3
   * - shift
     - TT
     - +379.1
     - +370.9
     - +18.7
     - +18.1
   * - shift
     - FF
     - +473.4
     - +457.1
     - +8.7
     - +9.6

1.0's figures are its release run's, 1.1's the record run's. Setup at SS and hold at FF,
the two that bind, both improved. The Vt recovery on route_20 moved no setup or hold
figure of the flow's own timing by more than 0.1 ps (SS setup 26.4 ps before, 26.3 ps
after; hold unchanged at every corner).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - static IR drop, VDD / VSS (estimate)
     - 2.17% / 1.57%
     - 1.18% / 0.82%
   * - clock slew at TT, sign-off
     - 36.3 ps
     - 31.7 ps
   * - port register skew, ``clk``, worst corner
     - 17.1 ps
     - 15.0 ps
   * - Vt mix, SLVT / LVT / RVT
     - 1.7% / 21.5% / 76.8%
     - 0.9% / 18.6% / 80.5%
   * - utilization after routing
     - 65.7%
     - 64.5%
   * - synthesized cells, netlist / without buffers and ties
     - 61,283 / 61,215
     - 61,184 / 61,118
   * - mutants caught, all / control
     - 90% / 95%
     - 86.7% / 95%
   * - planted faults caught
     - 9 of 9
     - 10 of 10
   * - view check
     - 20 of 21
     - 21 of 21

The view check's ``fft_ready`` hold item passes on route_20. ``make model_hold_probe``
gives the model's hold constraint against the timer's on the same netlist and parasitics:
a rising ``fft_ready`` +0.64 ps at SS, +0.35 ps at TT and +0.05 ps at FF (route_19: +14.3,
+10.0 and +7.2 ps), and a falling one +6.96, +2.87 and -0.06 ps. The cause inside the
model writer was not found, so the item stays listed as a weakness.

Of the mutants, survivor 10 holds the enable of ``u_emit.u_stage_0``'s clock gate at 1.
The memory's own write and read enables still guard every access, so the design's
behaviour is unchanged, and the mutant is equivalent. Survivors 1, 5 and 6 need better
tests, which wait because the testbench is locked for this release. The mutant score
stays above its bar (86.7% against 85%).

DRC over the die
----------------

The sign-off's DRC deck runs on 128 of the die's 637 windows of 10 um, drawn anew for
each ``--seed``. Besides the release run's draw, seeds 1 to 10 ran on the same GDS
(``signoff run signoff/pisces_rsb.toml --only drc --seed N -j 4 --out
build/drc_seeds/a5_seed_N`` on the working build of route_20, whose GDS equals the
release run's byte for byte), and each passed. ``scripts/drc_windows.py`` gives the
union (run folders shortened to their path in the build)::

    drc_windows: build/signoff/pisces_rsb (release run): pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds/a5_seed_1: pass, 0 judged markers, 128 windows, 72 new, 200 of 637 in all (31.4%)
    drc_windows: build/drc_seeds/a5_seed_2: pass, 0 judged markers, 128 windows, 34 new, 234 of 637 in all (36.7%)
    drc_windows: build/drc_seeds/a5_seed_3: pass, 0 judged markers, 128 windows, 25 new, 259 of 637 in all (40.7%)
    drc_windows: build/drc_seeds/a5_seed_4: pass, 0 judged markers, 128 windows, 18 new, 277 of 637 in all (43.5%)
    drc_windows: build/drc_seeds/a5_seed_5: pass, 0 judged markers, 128 windows, 11 new, 288 of 637 in all (45.2%)
    drc_windows: build/drc_seeds/a5_seed_6: pass, 0 judged markers, 128 windows, 12 new, 300 of 637 in all (47.1%)
    drc_windows: build/drc_seeds/a5_seed_7: pass, 0 judged markers, 128 windows, 12 new, 312 of 637 in all (49.0%)
    drc_windows: build/drc_seeds/a5_seed_8: pass, 0 judged markers, 128 windows, 11 new, 323 of 637 in all (50.7%)
    drc_windows: build/drc_seeds/a5_seed_9: pass, 0 judged markers, 128 windows, 14 new, 337 of 637 in all (52.9%)
    drc_windows: build/drc_seeds/a5_seed_10: pass, 0 judged markers, 128 windows, 8 new, 345 of 637 in all (54.2%)
    drc_windows: 345 of 637 windows checked in 11 draws, 0 judged markers

345 of 637 windows, against release 1.0's 318 in 9 draws, with no judged marker. The
draws are random, so the windows are not 1.0's. As on route_19 they fall mostly on the
centre and on the north and south row bands, and seldom over the memory banks and the
east ends of the row bands, and the last draws added 8 to 14 windows each. The other 292
windows were not checked on route_20. The stock-rule markers in the drawn windows are
in the same 14 rules as route_19's (V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2 and
the others that stock blocks break too).

What was not done or not checked
--------------------------------

- Gating of idle lanes or streams above the gate copies was not tried, because the tree
  has no spare stage for it and the targets were met without it.
- Attempts 1, 3 and 4 were stopped at the tree stage or at placement, so they have no
  routed clock figures and no power check.
- The trial with a gate on each staging port ran the planted fault only, from a scratch
  copy of the RTL that was not kept.
- The model writer's ``fft_ready`` error was measured again but not explained.
