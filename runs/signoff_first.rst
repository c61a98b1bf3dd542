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

Not run or not finished
-----------------------

The second run was still in its DRC, mutant and routing checks when this record
was written; the record file (runs/signoff.csv) needs a run with ``--record``.
No whole run has been made on route_15; only crossings and structure there,
and lock, design, bench, equivalence and the RTL check.
