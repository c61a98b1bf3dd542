Routing, first runs
===================

The first routes started from the clock tree stage with its three-pass tree
(gated nets first, then the port branch, then the root net and ``pclk``). Each
run below was judged at global route before detailed routing was allowed to
count.

Global route overflow
---------------------

The first global route, with 50% of M2 and 20% of M4 to M7 held back, ended
with 57 tracks of overflow on 55 horizontal gcell edges::

    M2   609690   140620   23.06%   2 / 0 / 25
    M4  1013953   331840   32.73%   1 / 0 / 12
    M6  1268900   293044   23.09%   2 / 0 / 20
    [INFO GRT-9011] Tightest area (193.8, 17.1) (196.1, 19.4) um: 105% ...

The congestion map placed every overflowed edge in the row bands above and
below the banks and at both ends of the memory column, each short by one or
two tracks with free tracks left. The worst spot sat on the pin edge of the
coefficient memory, whose 200-odd M4 pins face the centre with only the halo
in front of them. A 3 um strip in front of that edge is now kept free of
cells until fill, and the layer cuts are set to 0.3 on M2, 0.2 on M3, 0.1 on
M4 and nothing on M5 to M7. M6 is the only horizontal layer over the memory
column and carries no pin access there, so keeping capacity back on it only
moved the last few edges into overflow. The final global route has no
overflow before or after the repair on the global routes.

Clock tree and hold buffers
---------------------------

The first tree hung the memories on leaf nets after it was built, which put
bank 15 at the end of a long wire. On placement estimates the clock report
then read 194 ps between the earliest and latest clock pins at SS. The
memories now get a leaf buffer each beside their pins before the tree is
built, so the builder balances them with their pair registers. With the
hold margin lowered from 8 ps to 5 ps, the hold buffers of the tree stage
fell from 7,894 to 6,263 and those of the global route stage from 4,363 to
2,554.

A later trial offered the builder only LVT buffers below the root and branch
levels. It needed 577 fewer hold buffers at the tree stage, but its placement
left one M2 track of overflow at the west edge of the coefficient memory,
which stopped the run at global route, so the tree went back to the one
above.

Detailed route
--------------

Detailed routing takes under two minutes and never closes. 447 of its 453
markers lie on M4 at x = 198.5 um between y = 75 um and 109 um, between the
signal pins of ``u_config.u_coef.u_mem`` and its own supply straps::

    violation type: Corner Spacing
        srcs: net:_017813_ net:VDD
        bbox = (198.5000, 75.9600) - (198.5170, 75.9840) on Layer M4

In the kit's abstract of ``fakeregfile_128x64`` every signal pin is a 24 nm
square that ends 24 nm from a supply strap on the same layer, whereas the
straps of ``fakeregfile_64x64`` start 96 nm from the edge and route clean.
Vias inside the pins did not change the count. The other 6 markers are the
20 nm gaps between the banks of neighbouring pairs (for example bank 1 ends at
63.592 um and bank 2 starts at 63.612 um), which the floorplan sets.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - global route overflow (tracks)
     - 57
     - 0
   * - setup WNS at SS, clk group (ps)
     - not reached
     - +5.5 (extracted)
   * - setup WNS at SS, all groups (ps)
     - -97.0 (global route)
     - -79.9 (extracted)
   * - hold WNS, worst corner (ps)
     - -13.3 (global route)
     - +2.3 at FF (extracted)
   * - hold buffers of the main hold repairs at the tree and global route
     - 12,257
     - 8,817
   * - router DRC markers
     - 453
     - 453
   * - antenna violations
     - 0
     - 0

ECO
---

One ECO pass was run on the routed layout to try the stage. It changed
3,001 cells and routed 5,930 nets again in about two minutes. Setup at SS
stayed at -80.1 ps, since the failing paths are the ones described below,
and hold at FF rose from 2.3 ps to 6.7 ps. The router still left the same
453 markers. The GDS and the views use the routed layout, not the ECO.

What failed or went unchecked
-----------------------------

The 453 router markers remain. The coefficient memory needs an abstract whose
supply straps stand clear of its pin edge, read from the floorplan on, and
the floorplan needs the banks of neighbouring pairs either abutted or spaced
by the M4 rule. Neither was changed here.

Every setup failure at SS is in the path delay group, from ``scan_en`` to the
scan enable pins of the APB flops and ``u_config.u_hold_gate.u_icg``. The
input delay counts from the latency of its reference pin, about 444 ps, which
``-ignore_clock_latency`` does not remove, so the port arrives at 704 ps of a
740.7 ps bound before its first buffer. Layout cannot mend this. The
constraint or a shorter tree has to.

The clock tree misses its skew target at SS. Without OCV derates, the
router's own extraction gives an insertion delay of 452 ps and a skew of
71 ps over the register and memory clock pins, and the clock report on
OpenROAD's extraction of the DEF gives 296 ps and 82 ps. The two extractions
differ by about 150 ps of insertion, and which one sign-off follows was not
checked. The gated nets of 130 to 137 registers alone take 110 to 170 ps
behind their clock gates. 1,687 leaf and branch buffers came out as SLVT
``BUFx12f``, not the few dozen trunk and branch buffers planned.

The GDS was not run through the flow's DRC deck or LVS, and sign-off was not
run on this layout.
