First synthesis and the lane count
==================================

The first synthesis of the whole RTL at full size, with four lanes, ran on the
inputs of commit 8377291 plus the scheduler as it then stood (committed later in
cf22f8b without a change to its size). It mapped to the SS libraries of RVT and
LVT cells, with every register kept as written and the instantiated clock gates
kept. The synthesis log reads::

    60951 cells, 17682 of them registers, area 32708.4; the clock of 741 ps is
    met with 7 ps to spare, by an estimate of the layout

The area includes the 23,221 um2 of the 19 memories, so the standard cells take
about 9,490 um2 before scan, the clock tree and repair.

Cell count by unit
------------------

A second run of the same inputs kept the units' hierarchy only to count them
(62,303 cells in all, a little more than the flat run because no logic is shared
across the unit boundaries).

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Cells
     - Flops
   * - ingress, four copies
     - 8,000
     - 11,614
     - 3,856
   * - bank array (pipelines)
     - 6,000
     - 5,624
     - 2,401
   * - scheduler
     - 3,000
     - 6,601
     - 2,444
   * - emission (four lanes, staging, output FIFO)
     - 63,000
     - 32,766
     - 6,903
   * - configuration and prefix tables
     - 5,000
     - 5,650
     - 2,072
   * - top
     - 
     - 29
     - 6
   * - total
     - 85,000
     - 62,303
     - 17,682

The plan budgeted 14,500 cells a lane, and a lane came to about 7,000. The
rotation and window multiplies are split into 5-bit slices of one operand,
whose partial products are summed over two stages, and the converter needs
only two 9 x 7 slope products a sample, so the multipliers are far smaller than
the plan assumed. The scheduler is twice its estimate because it holds the four
descriptor queues in flops (4 x 4 x 90 bits) with their flags and counters, and
the ingress is over by 45% because of its four-word write queue of 128-bit words
and the 32-entry prefix table lookup.

Lane count
----------

``LANES`` stays at 4. Four lanes give about 61,000 cells and two lanes would
give about 47,000 (the emission unit less two lanes), so four lanes come
nearest the planned 85,000. No logic was added to reach a size.
