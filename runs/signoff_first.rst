First whole sign-off
====================

Two whole runs of ``signoff run signoff/pisces_rsb.toml`` were made. The first,
on the layout route_5 (commit 1046712), stopped in its netlist checks: the
memory clock buffers of the clock tree stage had the names of their own nets,
and the sign-off's netlist reader refuses that::

    ERROR: Cannot add cell `\u_banks.u_bank_0.u_mem_clock' because a signal
    with the same name was already created

That failure took with it the RTL, equivalence, structure, crossing, power,
IR and gate simulation checks. The buffers were renamed in commit a503ac3,
together with an ingress fix that the bench had found (a sync in a dropped
prefix left the ingress counting dropped samples and stopped the stream), and
the flow ran again (route_14). The first run was stopped once that layout was
ready.

The second run is on route_14 (commit 9dfee9d), with the bench of d09f110.
Its lines, with the notes shortened::

    PASS  size         2 of 2 items passed       the design has 61215 of the 170000 cells planned
    FAIL  structure    4 of 6 items passed       2 latches not listed (scan_lockup_0_635, scan_lockup_0_773)
                                                 2 unread inputs not listed (apb_paddr[0], apb_paddr[1])
    FAIL  crossings    1 of 2 items passed       83 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 items passed       compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed       1472 of 55872 compare points rest on 20000 random cycles
    PASS  bench, coverage, gatesim, placement, grid, lvs, macros, electrical,
          parasitics, slack, corners, power, clocks, sdc, constrained, exceptions
    FAIL  ir           0 of 2 items passed       drop/VDD 3.3196 % (at most 3), 23.2 mV at u_emit.u_stage_0.u_mem
                                                 drop/VSS 4.5664 % (at most 3), 32 mV at u_emit.u_stage_1.u_mem

Structure and crossings
-----------------------

The two latches are the scan lockup latches and the two unread inputs are the
byte address bits that the interface ignores; both are now listed with their
reasons. The crossings are the reset synchronizers, the request, acknowledge
and interrupt synchronizers of the register handshake and the held address,
data and answer registers, now listed as reset, synchroniser and qualified
crossings. Listing them showed a real fault: the scan stitching had put a
lockup latch after the first stage of two synchronizers
(``u_rst_core.sync_stage1``, ``u_config.u_ack_sync.sync_stage1``), which must
feed only their second stage. The stitching now ends the APB run of a chain on,
and splices it in after, a flop that is no such stage. On the layout of that
change (route_15, commit 1744e69) both checks pass::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed

IR drop
-------

The drop peaks at the two staging memories in the memory column at the centre's
west side. Each draws 1.5 mW through its M4 supply pins, which reach the M8
mesh only through M5 straps of 0.12 um at a 2.7 um pitch. Wider straps over the
memory column are the next change. The figures rest on the abstract memory
models and are estimates.

DRC and the end of the run
--------------------------

The second run ended::

    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 152 of 'Max. vertical width of M6 : 640nm' at (256.96, 16.16) ...
            fail rule/V6.S.1-2-3: 8310 of 'Min. spacing between V6 : 45nm' at (256.93, 15.70) ...
    PASS  goals        2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for pisces_rsb
    figures: ... synth_cells=61283 die_area_um2=61306 core_area_um2=58669 cell_area_um2=12944
             power_mw=157.75 setup_slack_ns=0.017775 hold_slack_ns=0.003987 symbol_lane_cycles=4096
    SIGNOFF FAIL pisces_rsb (not signed off): 24 passed; failed: structure, crossings, ir, drc, record

The DRC markers lie where the power grid's M5 straps meet the M8 mesh, which the
grid joins with via stacks through M6 and M7; the sign-off traces the V6
markers to via arrays of the grid. That is a diagnosis by location, not yet
confirmed, and the grid is the next change together with the IR drop. The
deck ran on 128 of the die's 637 windows. The power figure (157.75 mW) rests on
the abstract memory models and is an estimate.

No whole run has been made on route_15; only crossings and structure there,
and lock, design, bench, equivalence and the RTL check. The record file
(runs/signoff.csv) needs a whole run with ``--record``.
