Layout on the frozen outline
============================

The layout route_16 is the first on the frozen outline (476.496 x 118.800 um core,
480.816 x 123.120 um die) with the RTL of commit 1744e69. It was made by
``make final gds views`` from a clean build folder at commit 369ce0a, and a trial in a
separate folder gave the same figures to the last digit. route_17 (commit 130e55b) is the
same layout with a hold ECO and is the final one.

Power grid
----------

The whole sign-off of route_14 had failed DRC with 152 markers of M6.W.2 (M6 wider than
640 nm across) and 8,310 of V6.S.1-2-3 (V6 cuts closer than 45 nm), and IR drop with
3.32% on VDD and 4.57% on VSS. The grid joined its 0.12 um M5 straps to the 1.6 um M8
mesh by via stacks. Each stack left an M6 pad 1.6 um tall, and the tool's V6 arrays in it
stood 34 nm apart. The worst drop sat at the staging memories, which draw 8.9 mW each in
the power estimate from an 8.36 um width, through three M5 straps that ran up to 10 um to
the next M8 strap of their net::

    drop/VSS  4.5664 % (at most 3), 32 mV at u_emit.u_stage_1.u_mem (194.368, 29.04)

Every layer now has straps of its own: M6 at 21.6 um, M7 (0.544 um) over the M5 straps,
V6 cuts at an 80 nm pitch, and the M8 and M9 mesh at 10 um in place of 20 um. The banks
get M7 straps every 5.4 um. The staging and coefficient memories get M5 every 1.35 um, M6
every 5.4 um and M7 every 2.7 um. A first try with M6 every 10.8 um in the core and every
2.7 um over the small memories overflowed two edges in global routing, in the south row
band and at the foot of the memory column, because M6 is the only horizontal layer over
the memories. With the sparser M6 the block routes with no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15 (1744e69, first outline)
     - route_16 (369ce0a, frozen outline)
   * - core
     - 485.028 x 120.960 um
     - 476.496 x 118.800 um
   * - utilization placed / final
     - 59.8% / 61.9%
     - 62.0% / 64.0%
   * - global route overflow
     - 0 before repair, 2 edges after
     - 0 and 0
   * - router markers
     - 0
     - 0
   * - setup WNS at SS after routing
     - +24.0 ps
     - +29.5 ps
   * - hold WNS at FF after routing
     - +0.1 ps
     - +1.7 ps
   * - logic cells
     - 78,271
     - 77,197

Hold margin
-----------

The whole sign-off of route_16 passed every check but left hold at FF at +0.96 ps, on
scan shift paths inside the output FIFO::

    pass hold/func/FF | 0.000958 ns (at least 0), u_emit.g_entry[11].g_part[0].data[39]$_DFF_P_/QN
         to u_emit.g_entry[10].g_part[0].data[39]$_DFF_P_/SI

Hold inside a block reads a few picoseconds worse in a flat timing run of the chip than
alone, so the ECO stage on the routed layout now also runs when any corner has less than
5 ps of hold, and repairs hold with a 7 ps margin. On route_17 (commit 130e55b) it changed
3,341 cells and rerouted 6,468 nets::

    eco: before, setup 29.5 ps, hold 1.7 ps, 0 slew violations
    eco: 3341 new or changed cells, 6468 nets to route again
    eco: 0 router DRC violations, 0 antenna violations
    eco: ss extracted, setup WNS 29.4 ps TNS 0.0 ps, hold WNS 32.2 ps TNS 0.0 ps
    eco: ff extracted, setup WNS 175.7 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps

The final utilization rose from 64.0% to 64.4% (79,956 logic cells).

Threshold voltage recovery
--------------------------

The new stage after the ECO swaps LVT and SLVT logic cells to RVT in slack bands and
returns any that would leave less than 12 ps of setup slack at SS. Cells on clock nets
are left alone. Leakage is read at TT from the same routed database before and after.
On route_17 it moved 11,826 cells to RVT and returned 6,470::

    vt_recovery: before, TT leakage 138.518 uW in logic cells, 2587.618 uW with the memories
    vt_recovery: after, TT leakage 129.387 uW in logic cells, 2578.487 uW with the memories
    vt_recovery: after, ss setup 12.2 hold 32.2, tt setup 126.7 hold 16.8, ff setup 174.5 hold 9.7 ps

.. list-table::
   :header-rows: 1

   * - Figure (route_17)
     - before
     - after
   * - Vt mix (SLVT / LVT / RVT)
     - 2.0 / 28.0 / 70.0%
     - 2.0 / 13.2 / 84.8%
   * - TT leakage, combinational cells
     - 21.1 uW
     - 12.0 uW
   * - TT leakage, all logic cells
     - 138.5 uW
     - 129.4 uW
   * - setup WNS at SS (flow's extraction)
     - +29.4 ps
     - +12.2 ps
   * - hold WNS at FF (flow's extraction)
     - +9.7 ps
     - +9.7 ps

On route_16 the same stage gave 138.3 uW before and 129.0 uW after, with RVT at 84.4%.

The clock network holds 107.9 uW of the logic cells' leakage, in its SLVT buffers, which
the recovery keeps. The memories' leakage (2.45 mW) comes from their abstract models and
is an estimate.

Clock report
------------

The clock report had extracted the routed wires without giving them to the timer, so it
had counted pin loads alone. Corrected, it reads at SS on route_17 (70.8 ps and 459.3 ps on route_16)::

    report_clock: clk  ss insertion  459.4 ps, skew   71.0 ps
    report_clock: FAIL: clk skew 71.0 ps at SS is over 40 ps
    report_clock: FAIL: clk insertion 459.4 ps at SS is over 350 ps

The trunk from the west ``clk`` pin to the root takes 157 ps of the insertion (four
BUFx16f stages of about 28 ps and the root). The root tree then has about seven levels to
the clock gates, and the wide gates of the output FIFO drive trees of up to four levels,
whose registers arrive last. The earliest registers are on short branches near the root.
Both figures stay open.
