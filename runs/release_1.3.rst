Release 1.3
===========

Release 1.3 of Pisces-RSB is commit 95714c1, the ECO revision of release 1.2. It adds
the drain interrupt of register interface version 2 (interface document, section
"Drain interrupt") as a metal-only change on route_21: every cell of route_21 keeps its
master, place and orientation, fill included, and only wires, vias and the connections
of spare cells change. The patches to the RTL, the testbench and the model are in
``eco/drain_irq/``; the ECO stage is ``make eco``; its sign-off configuration is
``signoff/pisces_rsb_drain_irq.toml``. Release 1.2 builds and signs off as before, and
its RTL and flow scripts did not change. The specification's section "Drain interrupt
ECO" describes the logic, clocks, scan and layout of the change.

All figures below come from the working build of commit 95714c1's files (route_21
rebuilt from committed files, GDS SHA-256 a95edb89..., then ``make eco``): the whole
sign-off of the ECO with ``--record``, partial runs (``--only``) named where they are
used, and the project's own checks. The release run from a clean checkout is given at
the end. Power, the memories' leakage and IR drop rest on the abstract memory models and
are estimates.

Spare cells and clock leaves
----------------------------

The ECO uses 101 of the 1,136 spare cells, in clusters c48 to c56 along the north row
band between x = 30 and 195 um, next to the configuration unit (x about 105 um):

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - Cells used
     - Functions
   * - c48
     - 32
     - 8
     - read bits 4 and 5 (streams 0 and 1)
   * - c49
     - 52
     - 14
     - stream 1 flag and enable, its flag-and-enable term and the term's buffer
   * - c50
     - 72
     - 14
     - stream 0 flag and enable, its term; read decodes passed west
   * - c51
     - 92
     - 14
     - stream 2 flag and enable; the sum of the terms of streams 0 and 1; write strobes
   * - c52
     - 112
     - 12
     - interrupt sum into the AO332 of ``core_irq``; decodes, strobes and idle copies
   * - c53
     - 132
     - 13
     - stored idle values of streams 0 and 1; read of bit 6; strobes passed east
   * - c54
     - 152
     - 13
     - stored idle values of streams 2 and 3; read of bit 7; idle rise of stream 1
   * - c55
     - 172
     - 7
     - stream 3 flag and its copy west
   * - c56
     - 192
     - 6
     - stream 3 enable and its copy west

By master: 12 SDFHx1, 25 INVx1, 15 NOR2x1, 14 NAND2x1, 7 AOI22x1, 8 OAI22x1, 6 XNOR2x1,
6 XOR2x1 and 8 BUFx2. No clock gate and no tie cell is used. The 12 flops, their leaves
(all ungated, at eight stages) and their places on the chains:

.. list-table::
   :header-rows: 1

   * - Flop
     - Register
     - Leaf
     - Chain, position
   * - spare_c50_flop_0 / _flop_1
     - ``drain_status[0]`` / ``drain_enable[0]``
     - clock_leaf_59 / clock_leaf_61
     - 1, 1121 / 1, 1124
   * - spare_c49_flop_0 / _flop_1
     - ``drain_status[1]`` / ``drain_enable[1]``
     - clock_leaf_58 (both)
     - 1, 1006 / 1, 1020
   * - spare_c51_flop_0 / _flop_1
     - ``drain_status[2]`` / ``drain_enable[2]``
     - clock_leaf_62 / clock_leaf_63
     - 1, 1240 / 1, 1236
   * - spare_c55_flop_0 / spare_c56_flop_1
     - ``drain_status[3]`` / ``drain_enable[3]``
     - clock_leaf_79 / clock_leaf_83
     - 3, 1018 / 4, 1204
   * - spare_c53_flop_0 / _flop_1
     - ``idle_prev[0]`` / ``idle_prev[1]``
     - clock_leaf_67 / clock_leaf_66
     - 2, 1149 / 2, 1154
   * - spare_c54_flop_0 / _flop_1
     - ``idle_prev[2]`` / ``idle_prev[3]``
     - clock_leaf_77 / clock_leaf_74
     - 3, 903 / 3, 909

After the splices and the moves across the slab boundaries the 12 chains hold 1,474 and
1,475 flops; ``make eco_scan_flush`` traced and flushed all 12 (``scan_flush: 12
passed, 0 failed``).

Changed nets and layers
-----------------------

The stage lists 202 changed nets (``build/drain_irq/changed_nets.txt``): the new nets
of the spares, the used clusters' tie nets, the cut scan nets, the leaves that gained a
sink, and the existing nets that gained or lost a pin. All are routed again with every
other net held: 196 on M2 to M5 (M1 for pin access), and six that had wires on M6 and
M7 in route_21 (net10676, net10677, net10733, net11314, net6926, net8557) again on M2 to
M7 after the others. The mask comparison of the stage then reports::

    def wiring diff: V5 changed on upper nets only, nets: 6
    def wiring diff: M6 changed on upper nets only, nets: 6
    def wiring diff: V6 changed on upper nets only, nets: 4
    def wiring diff: M7 changed on upper nets only, nets: 4

and V7, M8, V8 and M9 unchanged. The sign-off's frozen check, which starts from
route_21's routed database as make rebuilds it::

    ports | pass | 0 changes
    pins | pass | 0 changes
    pin_order | pass | 0 changes
    outline | pass | 0 changes
    base_layers | pass | 0 changes
    layer/V7 | pass | 0 changes
    layer/M8 | pass | 0 changes
    layer/V8 | pass | 0 changes
    layer/M9 | pass | 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 202

The goals hold ``cells_added``, ``cells_removed`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 202 or fewer, and pass.

**Listed miss: V5 to M7.** The target asks for no change above M5. Six nets change on V5
to M7, because each of them changes pins and had long wires on M6 and M7. Three
different routes that kept M6 and M7 frozen failed (previous ECO trials, README):
every changed net routed up to M7 changed 29 nets on M6 and M7; every changed net routed
up to M5 dropped the six nets' upper wires and rerouted them on M2 to M5, where their
loads saw slews up to 0.41 ns at SS and, with their STATUS read loads moved behind
spare gates, setup misses up to 227 ps; and the six nets' upper wires held as fixed
shapes of their own left the router no access to their pins. The frozen table therefore
lists V7 to M9, and the six nets' change on V5 to M7 stands as the listed miss.

Closing the timing
------------------

The first complete mapping (commit 863b72d) summed the interrupt across four clusters
with x1 cells and XOR2 buffers on 80 um wires; it missed setup by 317.9 ps and the slew
limit on 12 pins. Each trial below is ``make eco`` on a changed mapping and a partial
sign-off (``--only parasitics,slack,electrical``) of the ECO configuration, from the
working tree; ``runs/runs.csv`` holds the same rows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares, nets
     - Setup at SS (ps)
     - Slew pins over
     - What changed, and the path that bound
   * - eco_0 (863b72d)
     - 95, 196
     - -317.9 (13 endpoints)
     - 12
     - interrupt sum over c49, c53, c54 and back; XOR2x1 driving 24 fF at 0.40 ns
   * - eco_1
     - 99, 200
     - -23.9 (1)
     - 3
     - per-stream NAND terms, OAI22 of streams 2 and 3 at c52, final NAND2 next to the
       AO332; BUFx2 copies of stream 3 west; strobes and decodes tapped once
   * - eco_2
     - 99, 200
     - -156.3 (1)
     - 0
     - the term of stream 0 moved to c51: its flag's QN then drove 16 fF; idle rise
       of stream 1 sent as one net
   * - eco_3
     - 100, 201
     - -14.7 (2)
     - 2
     - back to eco_1's terms with a BUFx2 on stream 1's term; bound by stream 3's enable
       QN, which also drove the read of bit 7 40 um away
   * - eco_4
     - 101, 202
     - -10.7 (2)
     - 0
     - read of bit 7 from the buffered copies; idle of stream 2 through a BUFx2; bound
       by the idle rise of stream 1 (NOR2, BUFx2 over 80 um, AOI22) and stream 0's QN
   * - eco_5
     - 102, 203
     - -46.0 (1)
     - 0
     - the rise buffer moved to c52: the NOR2 then drove 20 um to it; reverted
   * - eco_6 (final)
     - 101, 202
     - +11.9
     - 0
     - stream 1's rise as one NAND2 at the stored value, folded with the reset into the
       AOI22 (``!(rst | keep_n & set_n)``); stream 0's flag copied west by an XOR2

The final mapping was then regrouped by cluster (rows only) and the stage run again; the
whole sign-off's figures equal eco_6's.

Whole sign-off
--------------

``signoff run signoff/pisces_rsb_drain_irq.toml -j 6 --record`` on the working build
ended in::

    SIGNOFF PASS pisces_rsb_drain_irq: 31 passed; not applicable: antenna, levels, record

with every check of the release 1.2 configuration plus frozen and the ECO's goals and
faults; the record check wrote its 18 figures to ``runs/signoff.csv``. Excerpts:

::

    slack        36 of 36 items passed (setup, hold, outputs, pulse width, both modes, SS TT FF)
    electrical   13 of 13 items passed; worst slew spare_c52_oai22_0/B2 0.2879 ns at SS (at most 0.32)
    equiv        6 of 6 items passed (17713 of 17713 registers' next states proved)
    rtl          7 of 7 items passed (1468 of 55928 compare points on 20000 random cycles)
    mutants      all 90 % (27 of 30), control 100 % (20 of 20); survivors 5, 6 and 10
    coverage     lines 98.87 % (1050 of 1062), branches 97.77 % (263 of 269)
    faults       15 of 15 caught, the five of the ECO among them
    gatesim      24 of 24 (every run on the synthesized and the final netlist, four starts)
    drc          0 judged markers in 128 of 637 windows; 96314 markers in 13 stock rules
    ir           VDD 1.876 %, VSS 0.881 % (estimate)
    power        86.58 mW on the workload at TT (estimate; 71.51 mW in the memories)

The five planted faults of the drain logic, each caught: ``drain_level`` (flag set on
the idle level, not its rise) and ``drain_idle_reset_low`` by the workload run,
``drain_irq_unmasked`` and ``drain_clear_low_bits`` by the latency run, and
``drain_clear_wins`` by the busy-writes run. The mutants are drawn from the patched RTL;
the three survivors, numbers 5, 6 and 10 as in release 1.2's record, are a clock-gate
clock inverted at one gate's pin, the APB reset's second stage stuck at 1 in the logic of
``coef_wen``, and a memory clock enable stuck at 1.

Before and after
----------------

route_21 figures are from the partial sign-off of the rebuilt route_21 on this machine
(``--only parasitics,slack,electrical``, the same figures as release 1.2's release run)
and from release 1.2's record; the ECO's from the whole sign-off above and the own
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_21 (1.2)
     - ECO (1.3)
   * - setup WNS, functional, SS / TT / FF (ps)
     - +12.8 / +121.8 / +174.2
     - +11.9 / +120.5 / +174.1
   * - hold WNS, functional, SS / TT / FF (ps)
     - +28.1 / +17.7 / +9.0
     - +28.1 / +17.0 / +3.3
   * - setup WNS, scan shift, SS / TT / FF (ps)
     - +232.2 / +382.1 / +465.9
     - +231.0 / +381.1 / +465.8
   * - hold WNS, scan shift, SS / TT / FF (ps)
     - +28.1 / +17.7 / +9.0
     - +28.1 / +17.0 / +3.3
   * - worst slew at SS (ns)
     - 0.234
     - 0.288 (a spare's input)
   * - clk insertion / skew at SS, clock report (ps)
     - 345.3 / 25.1
     - 345.3 / 25.1
   * - clk insertion / skew at TT and FF (ps)
     - 281.6 / 28.3 and 250.7 / 33.2
     - 281.6 / 28.3 and 250.7 / 33.2
   * - synthesized cells (synth_cells)
     - 61,184
     - 61,579 (the patched RTL, for equivalence only)
   * - power on the workload at TT (estimate)
     - 85.5 mW
     - 86.6 mW
   * - static IR drop VDD / VSS (estimate; the cause of the rise in VDD was not examined)
     - 1.22 % / 0.82 %
     - 1.88 % / 0.88 %
   * - coverage, lines / branches
     - 98.9 % / 97.7 %
     - 98.9 % / 97.8 %
   * - mutants, all / control
     - 90 % / 100 %
     - 90 % / 100 %
   * - scan chains
     - 12 of 1,473 and 1,474
     - 12 of 1,474 and 1,475
   * - router DRC markers
     - 0
     - 0

The ECO's new paths, apart: the worst hold is +3.3 ps at FF, into the scan input of
``spare_c54_flop_1`` (``idle_prev[3]``) from the flop that now precedes it on chain 3;
the worst setup among the new paths ends at ``core_irq`` with +32.8 ps at SS (own timing
run on the whole sign-off's parasitics, below). The block's worst setup, +11.9 ps at SS,
ends at ``u_config.stream_pick[9]`` through the read decode that the ECO taps once
(route_21: +34.1 ps on that endpoint); route_21's worst path (+12.8 ps, the bank read
data into ``u_banks.rd_data[47]``) is not touched and keeps +12.8 ps. The worst hold at
TT moved from +17.7 to +17.0 ps on ``g_ingress[0].u_ingress.fcw_fresh``, a register on
clock_leaf_79, which gained ``spare_c55_flop_0`` as a sink.

Registers on the touched leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_leaf_slack`` times every register on the eleven leaves that gained a sink,
in route_21 and in the ECO, from the sign-offs' parasitics (release 1.2 from the partial
run above), with the flow's constraints and no derate, so its figures are the own
timer's and not sign-off's::

    leaf_compare: SS: 132 registers on the touched leaves in release 1.2, 12 new
    leaf_compare: SS: setup_d_ps: largest change -59.5 ps (u_config.irq_enable[1]$_SDFFE_PP0P_)
    leaf_compare: SS: setup_q_ps: largest change -19.0 ps (g_ingress[1].u_ingress.first_drop[0]$_DFF_P_)
    leaf_compare: SS: hold_d_ps: largest change +36.1 ps (u_banks.bank_ce[2]$_SDFF_PP0_)
    leaf_compare: SS: hold_q_ps: largest change +16.5 ps (g_ingress[1].u_ingress.first_drop[0]$_DFF_P_)
    leaf_compare: SS: worst after the ECO on these leaves: setup_d_ps 23.9 ps, setup_q_ps 29.1 ps, hold_d_ps 63.1 ps, hold_q_ps 38.8 ps
    leaf_compare: FF: setup_d_ps: largest change -32.2 ps (u_config.write_fcw[2]$_SDFF_PP0_)
    leaf_compare: FF: hold_d_ps: largest change +22.8 ps (u_banks.bank_we[2]$_SDFF_PP0_)
    leaf_compare: FF: worst after the ECO on these leaves: setup_d_ps 325.8 ps, setup_q_ps 348.4 ps, hold_d_ps 22.9 ps, hold_q_ps 14.0 ps

The largest setup change is on a path that the ECO touched: ``irq_enable[1]`` takes
the IRQ_ENABLE write strobe, whose flop output gained the BUFx2 that carries it to the
clusters. The largest hold changes are increases. Every register on these leaves keeps
positive slack in the own timer, as in sign-off.

Own checks
----------

Run on the working build with the ECO's table (``eco/drain_irq/cells.csv``)::

    check_floorplan: eco cells: pass: 101 cells listed in eco/drain_irq/cells.csv, 12 of them flops
    check_floorplan: scan chains: pass: 12 chains of 1474 to 1475 flops, 0 flops on no chain, 0 plain flops, 0 spare flops on a chain, 12 of 12 listed spare flops on a chain, 0 on another chain than listed, 0 at another position than listed
    check_floorplan: spare cells: pass: 71 clusters of 15 cells and a tie (1136 cells), 71 expected, span at most 3.21 um (c17), 101 of them listed in the ECO table and not held
    check_floorplan: all checks passed
    clock_checks_test: ECO table eco/drain_irq/cells.csv: 12 listed spare flops are clk sinks at 8 stages on their ungated leaves, no unlisted spare cell is a clk sink
    report_clock: ss: PASS: clk skew and insertion at SS within 40.0 ps and 350.0 ps
    scan_flush: 12 passed, 0 failed
    xcheck: every control output is known after reset
    gate bench: 12 passed, 0 failed
    equiv: the synthesized netlist is equivalent to the RTL, and the netlist to the synthesized one
    eco_lef_check: the ECO's abstract equals views/pisces_rsb.lef

The gate-level bench runs the twelve runs of the patched testbench on the ECO's final
netlist (``make eco_gate_bench``). The own equivalence (``make eco_equiv``) proves the
synthesized patched RTL equal to that RTL, and the ECO's netlist equal to the synthesized
one; it reads a copy of the netlist in which the twelve used spare flops carry their RTL
registers' names (``scripts/eco_register_names.py``), since the proof pairs registers by
name: on the netlist as routed, the second job ended without an answer (exit 2, 13,150
registers without a partner).

Failing trials of the new inputs, each run once on a broken copy:

- ``make eco_check_floorplan_test``: an unlisted spare's input moved off its tie, a
  listed flop with its pins on the tie, a used flop dropped from the table, a non-spare
  listed, a spare that does not exist, a wrong master and a wrong chain position each
  fail; the good layout passes.
- ``make eco_clock_checks_test``: a listed flop held on its tie, a listed flop on a
  gated leaf, an unlisted spare flop on a leaf and an unlisted spare gate on ``scan_en``
  each fail.
- The chain trace (``tests/flow/scan_chains_fail.py``): a listed flop off its chain, a
  dropped row, a wrong chain and an absent flop each fail.
- ``scripts/lef_pin_order.py`` fails on a truncated abstract whose pins differ from the
  reference.
- ``scripts/eco_register_names.py`` fails on a table row that names no register.
- The own equivalence fails (exit 2) on a copy of the named netlist in which the NAND2
  that drives the AO332's input (``spare_c52_nand2_1``) is a NOR2.
- ``scripts/drc_windows.py`` fails on a net list that names a net the DEF lacks.

Views
-----

``make eco_views`` writes the views of the ECO's layout, one router session a corner.
The abstract was written with the supply pins first, since the ECO's layout is read back
from DEF; ``scripts/lef_pin_order.py`` puts its 388 PIN blocks into the order of
release 1.1's abstract, and ``make eco_lef_check`` finds the result equal to
``views/pisces_rsb.lef`` byte for byte. The timing models, constraints and Vt mix are
committed in ``views/drain_irq/`` and compared by the sign-off's rebuilt check (7 of 7).
The own view check (``make check_views``) was not run on the ECO's views.

DRC windows
-----------

The sign-off's deck runs on 128 of the die's 637 windows of 10 um a draw. The wiring of
the 202 changed nets crosses 74 windows. The whole sign-off's draw held 34 of them, and
seven more draws of the ECO's GDS (``signoff run signoff/pisces_rsb_drain_irq.toml
--only drc --seed N --out build/drc_seeds_eco/seed_N`` for N = 1 to 7) brought that to 62
(``scripts/drc_windows.py`` with ``--nets-def build/drain_irq/final.def --nets
build/drain_irq/changed_nets.txt``)::

    drc_windows: build/signoff/pisces_rsb_drain_irq: pass, 0 judged markers, 128 windows, 128 new, 128 of 637 in all (20.1%)
    drc_windows: build/drc_seeds_eco/seed_1: pass, 0 judged markers, 128 windows, 72 new, 200 of 637 in all (31.4%)
    drc_windows: build/drc_seeds_eco/seed_2: pass, 0 judged markers, 128 windows, 36 new, 236 of 637 in all (37.0%)
    drc_windows: build/drc_seeds_eco/seed_3: pass, 0 judged markers, 128 windows, 25 new, 261 of 637 in all (41.0%)
    drc_windows: build/drc_seeds_eco/seed_4: pass, 0 judged markers, 128 windows, 18 new, 279 of 637 in all (43.8%)
    drc_windows: build/drc_seeds_eco/seed_5: pass, 0 judged markers, 128 windows, 12 new, 291 of 637 in all (45.7%)
    drc_windows: build/drc_seeds_eco/seed_6: pass, 0 judged markers, 128 windows, 9 new, 300 of 637 in all (47.1%)
    drc_windows: build/drc_seeds_eco/seed_7: pass, 0 judged markers, 128 windows, 11 new, 311 of 637 in all (48.8%)
    drc_windows: 311 of 637 windows checked in 8 draws, 0 judged markers
    drc_windows: markers in rules that stock blocks break too: V7.M8.AUX.2 278497, V4.M5.AUX.2 123153, V5.M6.AUX.2 105588, M1.S.2 72342, LIG.S.4-5 68635, V2.M3.AUX.2 57044, M4.S.5 27910, V6.M7.AUX.2 22084, V0.S.1 7164, M5.S.5 6064, LIG.LISD.S.7 3570, M4.S.3 247, M4.S.4 161, GATE.S.1 66
    drc_windows: 74 windows crossed by the wiring of the nets in build/drain_irq/changed_nets.txt, 62 of them drawn (83.8%)
    drc_windows: drawn windows crossed by the nets (column, row from the south-west): 1,9 1,10 1,11 2,9 2,10 2,11 3,10 3,11 4,11 4,12 5,10 5,11 5,12 6,11 6,12 7,10 7,11 7,12 8,10 8,11 8,12 9,0 9,11 9,12 10,11 10,12 11,11 11,12 12,11 12,12 13,11 13,12 14,0 14,11 14,12 15,10 15,11 15,12 16,11 16,12 17,10 17,11 17,12 18,11 18,12 19,0 19,1 19,11 19,12 20,10 20,11 21,10 21,11 22,0 22,1 22,11 24,11 26,12 27,10 28,10 29,11 32,11
    drc_windows: 326 windows not checked

No draw found a judged marker. The markers in the stock rules are counted again in every
draw where windows repeat; GATE.S.1, which some seeds met and the whole sign-off's draw
did not, is one of the rules that the deck counts as broken by stock blocks too. Over the
eight draws 311 of the 637 windows were checked, short of the 345 of the target, and 12
windows crossed by changed nets were not drawn.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` in a clean checkout of 95714c1,
in a folder of its own beside the working tree with an empty build folder, rebuilt
route_21 with release 1.2's GDS byte for byte (SHA-256 a95edb89...) and the ECO's GDS
equal to the working build's (SHA-256 1557a1f1...). Every own check passed: for release
1.2 the scan flush (``12 passed, 0 failed``), the X check, the own equivalence, the clock
report, utilization, Vt mix, floorplan and layout checks and the view check (``21
passed, 0 failed``); for the ECO the floorplan and chain checks with its table, scan
flush, X check, own equivalence, clock report, gate-level bench (``12 passed, 0
failed``), the abstract comparison and the failing trials of the ECO table's checks.
The whole sign-off of release 1.2 with the release bars ended in::

    SIGNOFF PASS pisces_rsb: 31 passed; not applicable: frozen, antenna, levels

with the record check comparing its 20 figures (``record 20 of 20 items passed``). It
noted that nothing fails under the pending row of the two-lane testbench; the row stays,
because the mutants check still stops on that testbench (section "What went
unchecked").

The whole sign-off of the ECO with the release bars then ended in::

    SIGNOFF PASS pisces_rsb_drain_irq: 32 passed; not applicable: antenna, levels

with the frozen check, the ECO's goals (7 of 7), its 15 planted faults and the record
check (``record 20 of 20 items passed``) among the passed checks, and ``make signoff``
exited 0. The target passed as a whole, with the V5 to M7 change of six nets as its
listed miss, which the frozen table states.

What went unchecked
-------------------

- The own view check on the ECO's views.
- 12 of the 74 windows that the changed nets cross, over the eight DRC draws, and 326 of
  the die's 637 windows in all; the target's 345 windows are not reached.
- The two-lane build of the patched testbench: ``make bench_two_lanes`` runs release
  1.2's testbench; the ECO's patched testbench was run at four lanes only. The pending
  row of the two-lane testbench was tried again: with an ``[[extra_bench]]`` that
  defines ``RSB_LANES=2`` (a scratch copy of the configuration), the bench check ran
  only the design's twelve runs, and the mutants check stopped with "Parameter not
  found: 'LANES'", as before.
- The M1 to M5 target (the listed miss above).
- Hold margin: the ECO's worst hold (+3.3 ps at FF) is below route_21's +9.0 ps; it is
  on a new scan path, and no path of route_21 lost hold beyond 0.7 ps.
