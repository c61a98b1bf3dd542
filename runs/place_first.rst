First placement
===============

The first placement took the netlist of the first synthesis through the
floorplan, the power grid, the scan swap, global placement, scan stitching and
detailed placement with timing repair (inputs of commit 8377291 and the
scheduler as it then stood). The outline is the plan's estimate, a core of
485.0 um x 121.0 um (58,669 um2) in a die of 489.3 um x 125.3 um.

Timing is judged at SS with ideal clocks, scan flops and clock gates in, 5%
derates on cells and nets, 10% on the memories, and the clocks' uncertainties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS
     - +22.6 ps
   * - setup TNS at SS
     - 0
   * - hold WNS at FF (ideal clocks)
     - -4.5 ps, all into memory input pins
   * - utilization (cells, taps and memories over the core)
     - 60.1%
   * - scan chains
     - 12, of 1,473 and 1,474 flops, 2 lockup latches

The ten worst paths lie inside the lanes, each within one register stage and
none with a long wire. Eight start at the rotation factors (``factor_real``,
``factor_imag``) and end at the partial products, at +22.6 to +28.2 ps; they
are the first stage of the 16-bit multiplies, about 15 gate levels. The
window multiply follows at +24.9 ps. The port paths have more room
(``fft_ready`` to the FIFO level +27 ps, ``fft_data`` +177 ps). No path needed
SLVT cells, so synthesis maps to RVT and LVT only.

The hold misses into the memories are left to the clock tree stage, which
repairs hold with propagated clocks. A scratch global route of this placement
reached no overflow after three extra iterations, with the highest use on M4
(23.8%) and the tightest spot over the coefficient memory's pin edge.

Nothing in the RTL needed a change for placed timing, since WNS was positive at
the first placement. The layout picture of this run is ``runs/placed.png``.
