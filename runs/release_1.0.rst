Release 1.0
===========

Release 1.0 of Pisces-RSB is commit 5f627c3. Its layout is route_19: the flow of commit
e9bfb4f, with M5 straps every 5.4 um and a Vt recovery that keeps 30 ps of setup on each
swapped cell. No RTL, constraint or flow file changed after e9bfb4f; later commits
changed the GDS stream (written without dates since fe9f1d5, so that each build gives the
same file), the project's own checks and the documents.

Two clean checkouts, each in a folder of its own with an empty build folder, rebuilt
route_19 from the RTL and ran the project's own checks and the whole sign-off::

    git clone REPOSITORY check && cd check
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7     # at fe9f1d5
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7    # at 5f627c3, the release

Both builds gave the GDS of the working build byte for byte (SHA-256 f2e8c323...) and
the committed views unchanged (the sign-off's rebuilt check). Commit 5f627c3 took
runs/signoff.csv from the record run, so every recorded figure is route_19's.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in the clean checkout of
5f627c3. The whole sign-off with the release bars ended in::

    SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna, levels

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       20 of 20 items passed

Main figures: setup +21.3 ps (functional, SS), hold +8.7 ps (FF), scan shift setup
+207.2 ps; clock slew 36.3 ps at TT; port register skew at most 17.1 ps; IR drop VDD
2.17% and VSS 1.57%; power 174.7 mW on the workload at TT, 147.5 mW of it in the memories;
lines 98.9% and branches 97.7% covered; mutants 90% (control 95%); DRC 0 judged markers in
its 128 windows. Power and IR drop rest on the abstract memory models and are estimates,
and the memories' timing on their typical views only. Every figure of the run equals the
record run's but for the bench's simulation time.

The project's own checks in the same target::

    scan flush: all chains pass  (12 chains of 1,473 and 1,474 flops)
    xcheck: every control output is known after reset
    report_clock: ss: clk  insertion  334.7 ps, skew   32.0 ps over 17561 sinks
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    report_utilization: PASS: every instance placed, utilization at most 75.0 %  (65.7 %)
    report_vt_mix: PASS: RVT at least 30 % and SLVT at most 35 %  (SLVT 1.7, LVT 21.5, RVT 76.8 %)
    check_floorplan: all checks passed
    check_views: FAIL timing SS: fft_ready hold: model 67.0 ps, flat 75.7 ps
    check_views: 20 passed, 1 failed

The own equivalence run passed both its jobs, the synthesized netlist against the RTL in
58 s and the final netlist against the synthesized one in 142 s. Its verdict lines are
kept with the tools' log excerpts.

So the target failed, on the view check's ``fft_ready`` item alone. ``make
model_hold_probe`` places that gap in the timing model writer: it gives a rising
``fft_ready`` 14.3 ps more hold constraint at SS than the timer finds on the same netlist,
parasitics and constraints (the integration notes give the figures).

Record run
----------

The whole sign-off with ``--record`` at fe9f1d5 ended in::

    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: frozen, antenna, levels, record

The record check writes the figures and compares none (N/A); the other 30 checks are
those of the release run. Against the figures that the record held before (route_18's,
with route_19's two slack figures), cell area moved from 13,856.2 to 13,843.9 um2,
power from 174.59 to 174.68 mW (estimate), timed endpoints from 85,862 to 85,918 and
wire length from 766,986 to 764,412 um; the other 14 figures were unchanged. The
``make signoff`` target failed on the view check's one item, as in the release run. Its
own checks were those of fe9f1d5, which did not yet include the own equivalence run
(added to the target at be34c31); their figures equal the release run's.

Timing in both modes, before and after the Vt recovery
------------------------------------------------------

The sign-off's slack check on the ECO layout of route_19, before the recovery
(``signoff run --only slack`` with ``-D build`` on that DEF), against the whole sign-off
after it (the record run below):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS before (ps)
     - Hold WNS after (ps)
   * - func
     - SS
     - +21.1
     - +21.3
     - +29.5
     - +29.5
   * - func
     - TT
     - +127.1
     - +127.1
     - +18.7
     - +18.7
   * - func
     - FF
     - +177.8
     - +177.7
     - +8.7
     - +8.7
   * - shift
     - SS
     - +207.2
     - +207.2
     - +29.5
     - +29.5
   * - shift
     - TT
     - +379.1
     - +379.1
     - +18.7
     - +18.7
   * - shift
     - FF
     - +473.4
     - +473.4
     - +8.7
     - +8.7

The recovery gave up no setup or hold slack in either mode at any corner.

DRC over the die
----------------

The sign-off's DRC deck runs on 128 of the die's 637 windows of 10 um, drawn anew for
each ``--seed``. Besides the release run's draw, seeds 1 to 8 ran on the same GDS (the
working build, identical byte for byte), each as ``signoff run signoff/pisces_rsb.toml
--only drc --seed N -j 4 --out build/drc_seeds/r19_seed_N``, and each passed.
``scripts/drc_windows.py --map`` places each drawn window from its cut, counts the union
and prints how many draws held each window, north row first::

    drc_windows: release run: pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds/r19_seed_1: pass, 0 judged markers, 128 windows, 69 new, 197 of 637 in all (30.9%)
    drc_windows: build/drc_seeds/r19_seed_2: pass, 0 judged markers, 128 windows, 35 new, 232 of 637 in all (36.4%)
    drc_windows: build/drc_seeds/r19_seed_3: pass, 0 judged markers, 128 windows, 26 new, 258 of 637 in all (40.5%)
    drc_windows: build/drc_seeds/r19_seed_4: pass, 0 judged markers, 128 windows, 16 new, 274 of 637 in all (43.0%)
    drc_windows: build/drc_seeds/r19_seed_5: pass, 0 judged markers, 128 windows, 11 new, 285 of 637 in all (44.7%)
    drc_windows: build/drc_seeds/r19_seed_6: pass, 0 judged markers, 128 windows, 8 new, 293 of 637 in all (46.0%)
    drc_windows: build/drc_seeds/r19_seed_7: pass, 0 judged markers, 128 windows, 12 new, 305 of 637 in all (47.9%)
    drc_windows: build/drc_seeds/r19_seed_8: pass, 0 judged markers, 128 windows, 13 new, 318 of 637 in all (49.9%)
    drc_windows: 318 of 637 windows checked in 9 draws, 0 judged markers
    drc_windows: 319 windows not checked
    drc_windows: map row 12 .44251.555.116336383526.4334522243221............
    drc_windows: map row 11 2458557666.3477753657445646465635444233..6512....
    drc_windows: map row 10 271111.11.....11.1..25443668753..1.......11......
    drc_windows: map row  9 .2..1...1....1......265443522........1....1..1...
    drc_windows: map row  8 ...1....4.......1...26415733...1..............1..
    drc_windows: map row  7 11..1...11...1......22454544435.2...............1
    drc_windows: map row  6 ..3....1....1....11...64757344511....2...1.......
    drc_windows: map row  5 ..1.....1....1..1..1654524552624.................
    drc_windows: map row  4 .11.................1666647753651.1..1..1.1..11..
    drc_windows: map row  3 ...1......1......1..463733633745..............3..
    drc_windows: map row  2 1........1.........15446547722441....1.11.1..1.1.
    drc_windows: map row  1 ....34845695347766534554647746576256571.17112431.
    drc_windows: map row  0 ...1.3654315458478555327148123323111.........3...

No draw found a marker outside the rules that stock blocks break too. The stock rules'
markers (not judged), summed over the nine draws, were V7.M8.AUX.2 314416, V4.M5.AUX.2 137663, V5.M6.AUX.2 128260, M1.S.2 82399, LIG.S.4-5 78407, V2.M3.AUX.2 63693, M4.S.5 35371, V6.M7.AUX.2 24644, V0.S.1 23112, M5.S.5 7902, LIG.LISD.S.7 2406, M4.S.3 257, M4.S.4 149, GATE.S.1 33. The union covers 318 of the 637 windows (49.9%). The draws fall mostly on the
centre and on the north and south row bands, and seldom over the two groups of memory
banks or the east ends of the row bands; the last three draws added 8, 12 and 13 windows,
so further seeds reach little more. The other 319 windows were not checked on route_19.
On route_18, three draws had covered 234 windows, also without a judged marker.


Earlier candidate
-----------------

Commit 52aa656 was named release 1.0 first. A clean checkout of commit 9933963 rebuilt
route_19 with ``make signoff SIGNOFF_FLAGS=--release`` and ran the own checks; its
sign-off stopped at the rebuilt check, because the committed Vt-mix view named a scratch
build folder. In the same checkout and build, the release bars then passed 30 checks at
97f2c49 and failed the record check, whose setup slack was still route_18's (5.1 ps
against 21.3 ps), and at 52aa656, with the two slack figures renewed by ``signoff run
--only slack --record``, ended in SIGNOFF PASS (31 passed). That release had no clean
``make signoff`` at its own commit and no whole record run of route_19, so it was
replaced by the runs above.

route_18 (flow at commit 864be06) was the first layout with the new clock tree. Its
whole sign-off with ``--record`` (repository at commit c554d8a) ended in ``SIGNOFF
FAIL pisces_rsb (not signed off): 29 passed; failed: ir``::

    FAIL  ir     fail drop/VDD: 3.7906 % (at most 3), 26.5 mV at clock_branch_542 (260.874, 119.07)

The drop sat in the row band above the centre, where the clock tree's sector and branch
buffers and clock gate copies sit among the ingress logic, and came from the thin M1 and
M2 rails between M5 straps 10.8 um apart. With straps every 5.4 um route_19 reads 2.17%
on VDD and 1.57% on VSS. The same run showed setup at SS of 18.6 ps before the Vt
recovery and 5.1 ps after it, which led to the 30 ps that the recovery now keeps.
