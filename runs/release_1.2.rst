Release 1.2
===========

Release 1.2 of Pisces-RSB is commit cea8b99. Its layout is route_21, which adds 71
clusters of spare cells to the base layers of route_20 and places every signal pin where
the abstract of release 1.1 put it. The RTL, the outline, the macro placement, the power
grid and the clock structure are those of release 1.1. The flow changed in the
floorplan stage (pins from a table), the placement stage (spares) and in every script
that walks flops or clock gates (commits 0e6205a and aefe71e), and the testbench gained
the tests below (commit b2959f1).

Spare cells
-----------

The placement stage puts the spares on a lattice of 20 um from the core's south-west
corner, wherever two rows hold a whole cluster of 16 cells (specification, section
"Spare cells"). The lattice has 24 by 6 points, and 71 of them fall on rows: 24 in the
north band, 23 in the south band, 4 in the west column and 20 in the centre. The column
of small memories covers the centre's westmost lattice column and reaches into the south
band. The 1,136 cells take 158.4 um2, 0.28% of the core.

Two placements were tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Spares placed
     - Result
   * - spare_1
     - FIRM before global placement, as obstacles
     - The logic settled differently around the clusters, and the clock tree balance
       chose more SLVT. The logic cells leaked 58.3 uW at TT after the Vt recovery
       (clock network 35.2 uW), over the target of 52.1 uW plus the spares' own
       0.15 uW. Stopped after the Vt recovery, from the working tree.
   * - route_21
     - FIRM after global placement and port-driven repair, then legalized with the logic
     - Global placement is route_20's, to the last figure of the stage (setup at SS
       -64.14 ps at placement in both). The legalizer moved the logic aside by 29,995 um
       in all, against 29,748 um on route_20, with the same largest move of 45.8 um. The
       logic cells leak 48.7 uW at TT after the Vt recovery, 0.15 uW of it in the spares.

The spare flops' clock pins are tied, so they are no clock sinks. The tree stage built
the same eight-stage tree for the same 17,564 sinks, and the clock check lists the spare
gates apart::

    cts: clk sinks by stage count: 8 stages 17564 sinks
    cts: 1470 clock gates, 20 of them memory gates, 1470 with the test enable on scan_en
    cts: 71 spare clock gates with clock, enable and test enable on their tie cells

The 312 clock gates of the RTL took 1,137 copies (route_20: 1,141), because the
legalizer moved some registers between clusters. The hold repair at the tree stage added
3,404 cells (route_20: 3,442). The repair steps of the detailed placement, tree and
routing stages each left the 71 tie nets as they are, as constants with too many loads
to split, which is what the spares need.

The floorplan check counts the spares by cluster and kind on the placed and the routed
layout::

    check_floorplan: spare cells: pass: 71 clusters of 15 cells and a tie (1136 cells), 71 expected, span at most 3.21 um (c17)
    check_floorplan: spare masters: report only: AOI22x1 71, BUFx2 71, ICGx1 71, INVx1 213, NAND2x1 142, NOR2x1 142, OAI22x1 71, SDFHx1 142, TIELOx1 71, XNOR2x1 71, XOR2x1 71
    check_floorplan: scan chains: pass: 12 chains of 1473 to 1474 flops, 0 flops on no chain, 0 plain flops, 0 spare flops on a chain

Pins
----

``scripts/pin_table.py`` wrote ``flow/pins.csv`` from the abstract at 098c680 (386 signal
pins, 111 on M4 and 275 on M5), and the floorplan stage places every pin from it. The
floorplan check compares every pin with the table on the placed and the routed layout::

    check_floorplan: pin table: pass: 386 pins against 386 in flow/pins.csv, 0 differ

The abstract that ``make views`` wrote from route_21 is identical to release 1.1's, byte
for byte.

Checks shown to fail
--------------------

Each new check was run once on a broken copy of route_21. ``make check_floorplan_test``
breaks copies of the routed DEF::

    check_floorplan_fail: the good layout passes every check
    check_floorplan_fail: no_cluster (cluster c70 removed (16 cells, 1 tie nets)) fails as it must: spare cells: 70 clusters of 15 cells and a tie (1120 cells), 71 expected, span at most 3.21 um (c17); 1 faults: 70 clusters, 71 expected
    check_floorplan_fail: off_chain (g_ingress[0].u_ingress.alloc_count[0]$_SDFFE_PP0P_ bypassed, g_ingress[0].u_ingress.alloc_count[6]$_SDFFE_PP0P_ SI moved onto its scan input net) fails as it must: scan chains: 12 chains of 1472 to 1474 flops, 1 flops on no chain, 0 plain flops, 0 spare flops on a chain; off every chain: g_ingress[0].u_ingress.alloc_count[0]$_SDFFE_PP0P_
    check_floorplan_fail: moved_pin (apb_irq on M4 moved 48 database units along Y) fails as it must: pin table: 386 pins against 386 in flow/pins.csv, 1 differ, largest difference 0.048 um (apb_irq); apb_irq off by 0.048 um
    check_floorplan_fail: turned_pins (386 pins written in the orientations N W S E FN FE FS FW in turn) passes as it must
    check_floorplan_fail: every broken copy failed its own check and the good layout passed

``make clock_checks_test`` breaks a copy of the tree database, now also with a spare
gate's test enable moved to a functional net::

    clock_checks_test: the test enable check fails as it must: clock_checks_test: 1 clock gates with the test enable off scan_en, for example u_banks.u_bank_0.u_clock_gate.u_icg
    clock_checks_test: the test enable check on a spare gate fails as it must: clock_checks_test: 1 clock gates with the test enable off scan_en, for example spare_c00_gate_0
    clock_checks_test: the stage count fails as it must: clock_checks_test: clk sinks off 8 stages, for example u_banks.g_pair\[0\].odd_read$_SDFF_PP0_/CLK at 7
    clock_checks_test: PASS: every check fails on a broken tree

The scan flush's chain trace (``scripts/scan_chains.py``) now also fails on a flop
without scan outside ``spare_*`` and on a spare flop on a chain. On route_21 it reads
``17680 scan flops, 142 spare flops`` and all 12 chains pass.

Testbench
---------

The testbench was unlocked for this release.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Result
   * - survivor 1 of the 1.1 record run (ingress 3's slot compare)
     - ``sync_discard`` gained four port-rate passes in which the last body word of a
       symbol lands in every entry of each write queue, after a one-word discard
     - caught: the run hangs to its watchdog
   * - control survivor 103 (scheduler write request stuck at 1)
     - ``sync_discard`` reuses a descriptor slot after three starts discarded before
       their first word
     - caught by ``desc_full`` and ``sync_discard``
   * - survivor 5 (a prefix entry's gate clock inverted)
     - none
     - listed as equivalent: the entry takes the same value half a cycle early, and no
       reader samples it at that edge (testbench notes, "Surviving mutants")
   * - survivor 6 (``coef_wen`` loses its APB reset)
     - none
     - listed: it shows only when an APB reset's first edge answers a coefficient
       write, and the interface document allows both outcomes for a write cut by
       ``presetn``
   * - survivor 10 (a staging gate's enable held at 1)
     - none
     - equivalent, as in 1.1
   * - APB reset window
     - the window check counts edges since ``presetn`` fell, and ``reset_apb`` cuts an
       ``FCW`` write with a two-cycle pulse
     - passes, and prints whether the cut write was carried out
   * - descriptor release window
     - ``desc_full`` drives 26 starts into and around the window
     - at four lanes one start in the window was refused and 20 taken; each taken
       symbol was emitted
   * - two-lane build
     - ``make bench_two_lanes``, which CI runs
     - all twelve tests pass; the sign-off cannot take the build (``signoff/pending``)

The sign-off's mutant check on the final testbench, before the record run
(``signoff run --only mutants``): all 90% (27 of 30, 2 set aside), control 100% (20 of
20), survivors 5, 6 and 10. The planted faults are all still caught (10 of 10).

The sign-off has no way to run the two-lane build. Its bench check runs only the
design's own testbench, and its mutant check builds every testbench against the design
elaborated at four lanes, where an ``[[extra_bench]]`` of the two-lane build stops with
``Parameter not found: 'LANES'``. ``signoff/pending`` lists the item with a reason that
starts with ``tool:``, and ``make bench_two_lanes`` stands in::

    run_bench: 12 passed, 0 failed

The same script, given a test name that the testbench does not know, fails::

    run_bench: test=no_such_run FAILED (exit 1, last line 'Aborting...'), log in build/pisces_rsb/bench_two_lanes/test_no_such_run.log
    run_bench: 0 passed, 1 failed

Record run
----------

``signoff run signoff/pisces_rsb.toml --record -j 10`` on the build of route_21 (commit
bcff6b7, whose flow is 0e6205a's) ended in::

    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: frozen, antenna, levels, record

It noted the pending row of the two-lane testbench, under which nothing fails. Commit
cea8b99 took the 18 recorded figures into ``runs/signoff.csv``. Against route_20's record
the figures that moved are cell area (13,213 to 13,313.3 um2, the spares' 158.4 um2 in
it less what the repair steps placed differently), power (85.55 to 85.50 mW, estimate),
setup slack (24.9 to 12.8 ps), hold slack (9.6 to 9.0 ps), timed endpoints (78,910 to
78,902) and wire length (744,070 to 747,480 um). The own checks had run on the same
build before it::

    scan chains: 80604 instances, 17680 scan flops, 142 spare flops
    scan flush: all chains pass
    xcheck: every control output is known after reset
    equiv: the synthesized netlist is equivalent to the RTL, and the netlist to the synthesized one
    report_clock: ss: clk  insertion  345.3 ps, skew   25.1 ps over 17561 sinks
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    report_utilization: utilization without the spare cells 64.4 %
    report_utilization: PASS: every instance placed, utilization at most 75.0 %
    report_vt_mix: PASS: RVT at least 30 % and SLVT at most 35 %
    check_floorplan: all checks passed
    check_views: 21 passed, 0 failed

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a clean checkout of cea8b99,
in a folder of its own with an empty build folder, rebuilt route_21 with a GDS identical
byte for byte to the working build's (SHA-256 a95edb89...), passed every own check (the
lines of the record run above, the view check's ``21 passed, 0 failed`` and the
floorplan check on the placed and routed layouts included), and the whole sign-off with
the release bars ended in::

    SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna, levels

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       20 of 20 items passed

The record check compared all recorded figures with the run's and found them equal. The
target passed as a whole. The sign-off again noted the pending row of the two-lane
testbench, under which nothing fails, and drew the same mutants, with survivors 5, 6 and
10. A release run leaves extra testbenches out, and the two-lane build is not one, so
the release run did not run it. ``make bench_two_lanes`` on the working tree at bcff6b7, whose testbench and RTL are cea8b99's,
passed all twelve tests, and CI runs it.

Before and after
----------------

route_20 is release 1.1 (its record and release runs), route_21 release 1.2 (the record
run above and the flow's own reports on the same build). Memory figures rest on the
abstract views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_20
     - route_21
   * - setup WNS, functional, SS / TT / FF (ps)
     - +24.9 / +123.8 / +174.4
     - +12.8 / +121.8 / +174.2
   * - hold WNS, functional, SS / TT / FF (ps)
     - +32.3 / +18.1 / +9.6
     - +28.1 / +17.7 / +9.0
   * - setup WNS, scan shift, SS / TT / FF (ps)
     - +222.5 / +370.9 / +457.1
     - +232.2 / +382.1 / +465.9
   * - hold WNS, scan shift, SS / TT / FF (ps)
     - +32.3 / +18.1 / +9.6
     - +28.1 / +17.7 / +9.0
   * - ``clk`` insertion / skew at SS (ps)
     - 340.2 / 30.0
     - 345.3 / 25.1
   * - ``clk`` insertion / skew at TT (ps)
     - 279.3 / 34.8
     - 281.6 / 28.3
   * - ``clk`` insertion / skew at FF (ps)
     - 248.5 / 39.5
     - 250.7 / 33.2
   * - clock slew at TT, sign-off (ps)
     - 31.7
     - 31.7
   * - port register skew, ``clk``, worst corner (ps)
     - 15.0
     - 16.2
   * - cells of the clock network
     - 3,349
     - 3,351
   * - hold buffers at the tree stage
     - 3,442
     - 3,404
   * - memories' power from their views, workload at TT (mW)
     - 3.0
     - 3.0
   * - clock network's power, workload at TT (mW)
     - 8.7
     - 8.7
   * - power on the workload at TT (mW)
     - 85.6
     - 85.5
   * - logic leakage at TT, Vt recovery report, before / after (uW)
     - 58.7 / 52.1
     - 55.9 / 48.7, the spares 0.15
   * - clock network leakage at TT, clock report (uW)
     - 29.1
     - 25.6
   * - leakage sums of the power check, logic cells / clock network / spares (uW)
     - 56.3 / 31.3 / none
     - 52.5 / 27.4 / 0.2
   * - static IR drop, VDD / VSS
     - 1.18% / 0.82%
     - 1.22% / 0.82%
   * - Vt mix, SLVT / LVT / RVT
     - 0.9% / 18.6% / 80.5% of 79,679
     - 0.7% / 19.1% / 80.2% of 80,585
   * - utilization placed / routed
     - 62.1% / 64.5%
     - 62.4% / 64.7% (62.1% / 64.4% without the spares)
   * - mutants caught, all / control
     - 86.7% / 95%
     - 90% / 100%
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - 98.9% / 97.7%

Setup at SS lost 12.1 ps. The worst path now runs from a read register of bank pair 7,
at the east end of the strip, to the centre's read data register
(``u_banks.g_pair[7].read_word[47]`` to ``u_banks.rd_data[47]``), across the north and
south row bands where the spare clusters stand every 20 um. The legalizer moved the
logic around them by 248 um more in all than on route_20, and the tree, the repair and
the Vt recovery then settled on other cells. Hold at FF lost 0.6 ps. The Vt recovery
swapped more cells to RVT (8,885 against 8,219), and the clock tree's balance left fewer
SLVT cells (575 against 706, all of them in the clock network), which lowered the
leakage.

Power by part
-------------

The power check of the record run, summed by ``scripts/power_by_part.py`` with the
clock network from the clock report's list (``make power_parts``)::

    Part                         Cells  Power (mW)  Dynamic (mW)  Leakage (uW)
    sample banks                    16         2.6           0.5        2062.4
    prefix staging memories          2         0.3           0.0         257.8
    coefficient memory               1         0.1           0.0         128.9
    clock tree buffers            1881         7.6           7.6          14.0
    clock gates                   1470         1.0           1.0          13.4
    registers and latches        17682         3.8           3.8           9.3
    other logic                  58416         1.5           1.5          15.6
    spare cells                   1136         0.0           0.0           0.2
    power_by_part: memories 3.0 mW from their views (estimate), clock network 8.7 mW
    power_by_part: leakage of the logic cells 52.5 uW, of the clock network 27.4 uW, of the spare cells 0.2 uW

DRC over the die
----------------

The sign-off's DRC deck runs on 128 of the die's 637 windows of 10 um, drawn anew for
each ``--seed``. Besides the release run's draw, which equals the record run's, seeds 1 to
11 ran on the same GDS (``signoff run signoff/pisces_rsb.toml --only drc --seed N -j 4
--out build/drc_seeds/seed_N`` on the working build of route_21, whose GDS equals the
release run's byte for byte), and each passed. ``scripts/drc_windows.py`` gives the
union::

    drc_windows: build/signoff/pisces_rsb (release run): pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds/seed_1: pass, 0 judged markers, 128 windows, 72 new, 200 of 637 in all (31.4%)
    drc_windows: build/drc_seeds/seed_2: pass, 0 judged markers, 128 windows, 36 new, 236 of 637 in all (37.0%)
    drc_windows: build/drc_seeds/seed_3: pass, 0 judged markers, 128 windows, 25 new, 261 of 637 in all (41.0%)
    drc_windows: build/drc_seeds/seed_4: pass, 0 judged markers, 128 windows, 18 new, 279 of 637 in all (43.8%)
    drc_windows: build/drc_seeds/seed_5: pass, 0 judged markers, 128 windows, 12 new, 291 of 637 in all (45.7%)
    drc_windows: build/drc_seeds/seed_6: pass, 0 judged markers, 128 windows, 9 new, 300 of 637 in all (47.1%)
    drc_windows: build/drc_seeds/seed_7: pass, 0 judged markers, 128 windows, 10 new, 310 of 637 in all (48.7%)
    drc_windows: build/drc_seeds/seed_8: pass, 0 judged markers, 128 windows, 12 new, 322 of 637 in all (50.5%)
    drc_windows: build/drc_seeds/seed_9: pass, 0 judged markers, 128 windows, 13 new, 335 of 637 in all (52.6%)
    drc_windows: build/drc_seeds/seed_10: pass, 0 judged markers, 128 windows, 8 new, 343 of 637 in all (53.8%)
    drc_windows: build/drc_seeds/seed_11: pass, 0 judged markers, 128 windows, 6 new, 349 of 637 in all (54.8%)
    drc_windows: 349 of 637 windows checked in 12 draws, 0 judged markers
    drc_windows: 288 windows not checked

349 of 637 windows, against route_20's 345 in 11 draws, with no judged marker. The
markers in the drawn windows are all in the 14 rules that stock blocks break too
(V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2 and the others), as on route_20. The map
(``--map``, north row first) gives the number of draws that held each window, 9 for nine
or more, and a dot for none::

    map row 12 346573371125766395967271434562436422.............
    map row 11 555997998426689956979637867777968662167.17922.1..
    map row 10 692111.11.....1112..564567998541.1.....1.111.....
    map row  9 351.1........2...1..298667563.2...........1..1...
    map row  8 6..1....4...1...1...496388565331..............1..
    map row  7 11..1...11...1..1...35747758567.2.......1.......1
    map row  6 ..1....1....2.....1..176668546621....2...1.......
    map row  5 ..1.1..1.....2..1111835617369833.................
    map row  4 .11.....11..1...1...4398648994871.1..2..1.1..1.1.
    map row  3 ...1.1....1..1...1..884566745855..............3..
    map row  2 1...2....1.1.......16767679945751.2.11.21.1..1.1.
    map row  1 ....52458997678998544783649969781267771128522432.
    map row  0 ...1..1434262576887766541394243.2.22.1.......2...

The draws fall mostly on the centre and on the north and south row bands, where the
logic and the spare clusters stand, and seldom over the memory banks and the east ends
of the row bands. The other 288 windows were not checked on route_21.


What was not done or not checked
--------------------------------

- Survivors 5 and 6 of the mutant draw have no test, for the reasons above.
- ``formats`` fails at two lanes with ``+seed=3``: a start is refused as a full
  descriptor queue, which the design and the model agree on, but the run expects a fixed
  32 symbols. The two-lane target runs the default seed, where it passes.
- The port-rate passes of ``sync_discard`` rest on the write port's arbitration: a write
  queue reaches four entries without overflowing, and the model does not follow the
  queues.
- No metal-only change was made on route_21, so the steps in the integration notes for
  using a spare flop or gate have not been tried on this layout.
