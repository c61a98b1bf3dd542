Release 1.4
===========

Release 1.4 of Pisces-RSB is commit 980dfcc, laid out from the RTL again as route_22. The RTL now holds
the drain interrupt that release 1.3 added to route_21 in spare cells (register interface
version 2), and a change to the descriptor push. The flow's Vt recovery gained a guard
that holds every setup and hold figure of both modes at SS, TT and FF. The outline, the
pins, the memory placement, the power grid, the spare clusters and the clock structure
are those of release 1.2.

A symbol lost after a sync on the sample after a first kept sample
------------------------------------------------------------------

A sync on the sample right after a symbol's first kept sample starts a symbol whose
descriptor push comes in the cycle after the previous push. The ingress refused every
push in that cycle, because ``desc_full`` is registered from the queue's next count and
does not yet hold the push still on its way. The started symbol was received whole,
never emitted and counted in ``OVERRUNS``, although the queue held one or two
descriptors. This showed with W = 0, and whenever entry 0 keeps its whole prefix
(L = W), at two and four lanes. The specification's model decision and the pipeline
model took the same rule, so neither found it.

The scheduler now also registers ``desc_near_full`` (three descriptors held), and the
ingress refuses a push in the cycle after a push only on it (commit 2a262d3). The
decision row, the pipeline model and the testbench's reference model follow. Both Murphi
models pass again (``make model``)::

    PASS: rsb_messages: 3750504 states, 20738948 rules fired, 96 s
    PASS: rsb_pipeline: 923636 states, 16406602 rules fired, 61 s

The testbench drives the four cases as the second scenario of the ``desc_full`` run
(``sync_after_push``): W = 0 with both prefixes 0, W = 48 with both 48, W = 16 with
prefixes 16 and 40 (sync on sample 25), and W = 4 with 4 and 200 (sync on sample 197).
The entry-0 symbol must be emitted whole, ``OVERRUNS`` and the overrun flag must stay
0. The planted fault ``push_after_push`` puts the old rule back, and the run fails on
it, as the sign-off's faults check shows on every run::

    OVERRUNS right after the sync of case 0 reads 00000001, expected 00000000

Three earlier runs (``sync_discard``, ``fcw_step``, ``busy_writes``) drew their refused
starts from syncs on consecutive samples and now fill the descriptor queue instead.

The Vt recovery's guard
-----------------------

The recovery's old guard passed a loss of setup down to 0 ps and of hold down to 5 ps,
timed only the functional mode, and kept 30 ps on each swapped cell. The sign-off's
slack check (``--only parasitics,slack``) on the rebuilt route_21, once on the database
before the recovery (``eco.def``) and once after it (``final.def``), shows what it let
through: 7.9 ps of setup at SS, while the flow's own timing read a gain.

.. list-table:: route_21, sign-off before and after the recovery (ps)
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - func setup
     - 20.681
     - 12.771
     - 121.835
     - 121.792
     - 174.175
     - 174.175
   * - func hold
     - 28.117
     - 28.117
     - 17.693
     - 17.693
     - 8.960
     - 8.960
   * - shift setup
     - 232.236
     - 232.236
     - 382.092
     - 382.092
     - 465.933
     - 465.933
   * - shift hold
     - 28.117
     - 28.117
     - 17.693
     - 17.693
     - 8.960
     - 8.960

The worst path after the recovery (a far bank pair's ``read_word[47]`` to
``u_banks.rd_data[47]``) read +30.2 ps on the router's own extraction and +12.2 ps in
the same session on the sign-off's SPEF, so the flow judged the swaps on optimistic
wires. Four trials led to the guard that the flow now runs (``runs.csv``, vt_0 to vt_3):

.. list-table::
   :header-rows: 1

   * - Run
     - Recovery
     - Result
   * - vt_0
     - the old stage, router's extraction, 30 ps kept (route_21 rebuild)
     - sign-off func setup at SS 20.7 ps before, 12.8 ps after
   * - vt_1
     - OpenROAD's extraction, 12 ps kept, then the swapped cells on and beside each
       path that lost slack returned
     - every swap went back: a TT setup loss of 0.05 ps on ``fft_ready`` to
       ``read_pointer[3]`` had no swapped cell on the path or its nets, and cells
       returned made it worse
   * - vt_2
     - OpenROAD's extraction, the floor raised to the flow's SS setup WNS, and each band
       checked on all six functional figures, a group that lowers one returned and
       tried again in halves
     - every flow figure held, but the sign-off read 18.5 ps before and 15.6 ps after on
       route_22: the flow's worst path was a port path that it read 3 ps worse than the
       sign-off, and inner paths fell to that floor
   * - vt_3
     - as vt_2, with ``scan_en`` held low and the floor taken over paths between
       registers and memories (23.5 ps)
     - the sign-off reads every figure of both modes unchanged or better (below)

The port path differs because its budget counts from the register nearest the mean clock
arrival, and the recovery's session of three corners picks another register than the
sign-off's session of one (``write_word[109]`` at 355.8 ps against ``data[91]`` at
353.0 ps at SS).

The stage (``flow/vt_recovery.tcl``) reads the SPEF that ``flow/extract.tcl`` writes
from ``eco.def`` with OpenROAD's extractor and the platform's via resistance. Each
swapped cell keeps the largest of 12 ps, the worst setup slack at SS between registers
and memories, and the worst setup slack at SS. After each band the functional figures at
SS, TT and FF are timed, and a group of swaps that lowers one of them goes back and is
tried again in halves, down to four cells. The stage stops if any functional figure is
still lower. ``flow/vt_guard.tcl`` then times scan shift with ``scan_en`` held high on
the recovered layout and with every swap returned, and stops the flow on any lower
figure. On route_22::

    vt_recovery: before, ss setup 15.5 hold 26.9, tt setup 120.1 hold 17.9, ff setup 171.6 hold 7.0 ps
    vt_recovery: worst setup slack at SS between registers and memories 23.5 ps
    vt_recovery: every swapped cell keeps 23.5 ps of setup slack at SS
    vt_recovery: 112 timing checks of swapped groups, 22 cells returned by them
    vt_recovery: after, ss setup 15.5 hold 26.9, tt setup 120.1 hold 17.9, ff setup 171.6 hold 7.0 ps
    vt_recovery: after, TT leakage 54.952 uW in logic cells, 2504.053 uW with the memories
    vt_recovery: 10399 cells to RVT (10181 tried and returned), logic-cell leakage at TT 12.7% lower
    vt_guard: scan shift holds its setup and hold at every corner

The sign-off's slack check on route_22 before the recovery (``eco.def``) and after it
(``final.def``), the same database:

.. list-table:: route_22, sign-off before and after the recovery (ps)
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - func setup
     - 18.500
     - 18.500
     - 123.790
     - 123.797
     - 175.517
     - 175.521
   * - func hold
     - 26.865
     - 26.865
     - 17.007
     - 17.007
     - 6.996
     - 6.996
   * - shift setup
     - 193.029
     - 193.029
     - 374.952
     - 374.952
     - 460.022
     - 460.022
   * - shift hold
     - 26.865
     - 26.865
     - 17.007
     - 17.007
     - 6.996
     - 6.996

No figure falls, so the requirement holds on route_22. ``make vt_guard_test`` shows both
guards failing on a recovery that gives up setup (swapped cells allowed down to -40 ps,
none returned); CI runs it::

    vt_recovery: functional timing lost at ss max, tt max, tt min, ff max: before, ss setup 15.5 hold 26.9, tt setup 120.1 hold 17.9, ff setup 171.6 hold 7.0 ps; after, ss setup -40.1 hold 26.9, tt setup 82.3 hold 17.7, ff setup 150.5 hold 7.0 ps
    vt_guard: scan shift timing lost by the recovery: hold at tt

Layout
------

route_22 runs the flow of release 1.2 on the new RTL: the same floorplan, pin table,
macro placement, power grid, spare lattice and clock structure. Synthesis gave
61,860 cells. The routed layout holds 82,655 logic cells (route_21: 80,585), and
the stages read, in the flow's own timing::

    route: ss extracted, setup WNS 20.3 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
    route: ff extracted, setup WNS 180.7 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -0.7 ps
    eco: before, setup 13.9 ps, hold -3.3 ps, 0 slew violations
    eco: 3248 new or changed cells, 6213 nets to route again
    eco: 0 router DRC violations, 0 antenna violations
    eco: ss extracted, setup WNS 14.5 ps TNS 0.0 ps, hold WNS 27.3 ps TNS 0.0 ps
    eco: ff extracted, setup WNS 172.4 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps

The tree stage built the same eight-stage tree for 17,580 sinks. Setup repair now puts
inverter pairs on the ``scan_en`` tree (``CKINVDCx16`` and ``CKINVDCx20``), which the
test enable check first refused, since it followed buffers alone; it now follows pairs
of inverters and fails on an odd count. The 312 clock gates took 1,230 copies, and the
hold repair at the tree stage added 3,957 cells (route_21: 3,404)::

    cts: 312 clock gates, 1230 copies added, 1542 register clusters on leaf buffers below them
    cts: clk sinks by stage count: 8 stages 17580 sinks
    cts: 1563 clock gates, 20 of them memory gates, 1563 with the test enable on scan_en
    cts: 71 spare clock gates with clock, enable and test enable on their tie cells

The clock report misses the insertion target at SS and meets the skew target::

    report_clock: ss: clk  insertion  361.9 ps, skew   34.8 ps over 17577 sinks (earliest g_ingress[3].u_ingress.g_entry[2].stored_data[95]$_DFF_P_/CLK, latest u_emit.u_stage_0.u_mem/rclk); early to late spread 55.8 ps
    report_clock: ss: clock network of 3570 cells, SLVT 830, LVT 2159, RVT 581
    report_clock: ss: FAIL: clk insertion 361.9 ps at SS is over 350 ps
    report_clock: tt: clk  insertion  300.3 ps, skew   41.6 ps over 17577 sinks
    report_clock: ff: clk  insertion  270.7 ps, skew   49.7 ps over 17577 sinks

The latest sinks are the clock pins of the two staging memories (361.9 and 362.5 ps at
SS, the bank memories 333 to 341 ps). Their shared sector ``clock_sector_146`` hangs on
``clock_h3_1``, which drives 19 sectors and 78 fF with 67 ps of slew, below a
second-level buffer 107 um from the first-level one. Every cell on that path is SLVT
already, so the routed balance could not speed it up. No change to the tree was tried.

The TT leakage of the logic cells is 62.9 uW before the recovery and 55.0 uW after it,
over the target of 52.1 uW plus the spares' 0.15 uW. The clock network's share is
33.2 uW against 25.6 uW on route_21, with 253 more SLVT cells in the tree, which the
balance chose for the new placement.

Own checks
----------

On the working build of commit 980dfcc:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and layout (``make check_floorplan check_layout``)
     - all checks passed: 386 pins equal to the table, 71 complete spare clusters, 12
       chains of 1,474 to 1,475 flops with no flop off a chain
   * - scan flush (``make scan_flush``)
     - 12 chains pass
   * - reset X check (``make xcheck``)
     - every output known after reset
   * - own equivalence (``make equiv``)
     - both proofs end equivalent: the synthesized netlist against the RTL, and the
       final netlist against the synthesized one
   * - view check (``make check_views``)
     - 21 passed, 0 failed; the model's port slacks within 2.2 ps of the flat timing
   * - utilization (``make report_utilization``)
     - 65.1% (64.8% without the spares), at most 75%
   * - Vt mix (``make report_vt_mix``)
     - SLVT 1.0%, LVT 16.4%, RVT 82.6% of 82,655 cells
   * - clock report (``make report_clock``)
     - fails on the insertion at SS (361.9 ps over 350 ps), listed above
   * - clock checks on a broken tree (``make clock_checks_test``)
     - every check fails as it must, the inverted test enable among them
   * - Vt guards (``make vt_guard_test``)
     - both guards fail on a recovery that gives up setup
   * - testbench at four and two lanes (``make bench``, ``make bench_two_lanes``)
     - 12 of 12 runs pass at each
   * - fft_ready hold of the timing model (``make model_hold_probe``)
     - the model and the timer agree within 0.1 ps at SS, TT and FF

Two faults of the testbench came up in the sign-off runs. The first whole sign-off was
stopped early, because the bench had thirteen runs and the sign-off allows twelve;
``sync_after_push`` became the second scenario of ``desc_full``. The second whole
sign-off (29 passed) failed its gate-level simulation on ``fcw_step`` and
``busy_writes``: their drain scenarios emitted a windowed symbol of stream 3 without
writing its coefficients, which passed only where the memory starts at zero. The
scenarios now load them (commit 980dfcc).

Whole sign-off
--------------

``signoff run signoff/pisces_rsb.toml -j 6 --record`` on the working build of commit
980dfcc::

    PASS  lock, rebuilt, size, structure, design, placement, crossings, equiv, lvs, rtl,
          electrical, parasitics, slack, corners, grid, coverage, macros, constrained,
          clocks, exceptions, sdc, power, ir, routing, bench, gatesim, mutants, goals,
          drc, faults
    PASS  gatesim      24 of 24 items passed
    PASS  faults       16 of 16 items passed
    figures: synth_cells=61860 power_mw=87.237 setup_slack_ns=0.0185 hold_slack_ns=0.006996 symbol_lane_cycles=4096
    SIGNOFF PASS pisces_rsb: 30 passed; not applicable: frozen, antenna, levels, record

Coverage 98.87% of lines and 97.77% of branches; mutants 27 of 30 and 20 of 20
(survivors 5, 6 and 10, as in release 1.3); IR drop VDD 1.81%, VSS 1.06% (estimate);
power 87.2 mW on the workload at TT (estimate).

DRC windows
-----------

The sign-off's DRC deck runs on 128 of the die's 637 windows of 10 um, drawn anew for
each ``--seed``. Seeds 1 to 12 ran on the same GDS (``signoff run
signoff/pisces_rsb.toml --only drc --seed N -j 2 --out build/drc_seeds/seed_N``, seeds
11 and 12 at ``-j 3``), beside the record run's draw, and ``scripts/drc_windows.py`` gives the union::

    drc_windows: build/signoff/pisces_rsb: pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds/seed_1: pass, 0 judged markers, 128 windows, 70 new, 198 of 637 in all (31.1%)
    drc_windows: build/drc_seeds/seed_2: pass, 0 judged markers, 128 windows, 30 new, 228 of 637 in all (35.8%)
    drc_windows: build/drc_seeds/seed_3: pass, 0 judged markers, 128 windows, 31 new, 259 of 637 in all (40.7%)
    drc_windows: build/drc_seeds/seed_4: pass, 0 judged markers, 128 windows, 18 new, 277 of 637 in all (43.5%)
    drc_windows: build/drc_seeds/seed_5: pass, 0 judged markers, 128 windows, 11 new, 288 of 637 in all (45.2%)
    drc_windows: build/drc_seeds/seed_6: pass, 0 judged markers, 128 windows, 12 new, 300 of 637 in all (47.1%)
    drc_windows: build/drc_seeds/seed_7: pass, 0 judged markers, 128 windows, 12 new, 312 of 637 in all (49.0%)
    drc_windows: build/drc_seeds/seed_8: pass, 0 judged markers, 128 windows, 9 new, 321 of 637 in all (50.4%)
    drc_windows: build/drc_seeds/seed_9: pass, 0 judged markers, 128 windows, 11 new, 332 of 637 in all (52.1%)
    drc_windows: build/drc_seeds/seed_10: pass, 0 judged markers, 128 windows, 7 new, 339 of 637 in all (53.2%)
    drc_windows: build/drc_seeds/seed_11: pass, 0 judged markers, 128 windows, 8 new, 347 of 637 in all (54.5%)
    drc_windows: build/drc_seeds/seed_12: pass, 0 judged markers, 128 windows, 5 new, 352 of 637 in all (55.3%)
    drc_windows: 352 of 637 windows checked in 13 draws, 0 judged markers
    drc_windows: 285 windows not checked

What went unchecked
-------------------

- The release run from a clean checkout with the release bars was not made for 1.4.
- No change to the clock tree was tried against the insertion miss, and none to the
  balance against the leakage miss.
- The route, balance and timing ECO stages still time on the router's own extraction.
- The recovery's floor and guard use the flow's figures. The sign-off's figures before
  and after were compared once, by hand, on route_22 and on the rebuilt route_21.
- The drain interrupt ECO's scripts were not run at this commit.

352 of 637 windows are drawn, over the 345 of the target, with no judged marker.
