Pisces-RSB integration notes
============================

``pisces_rsb`` is a hard macro on ASAP7 that buffers four receive streams between the
digital front end and the FFT engine. The modem carries two instances, one for each pair
of receive antennas. The block is a 4:1 strip of 480.816 um by 123.120 um (59,198 um2),
fixed with the RTL at freeze. You place it with its long north edge against the front
end and its long south edge against the FFT engine, so that the ingress and emission
pins meet their neighbours over short wires. What the block does at its ports and
registers is given in the interface document (Pisces-RSB interface), and its
internal design in the specification (Pisces-RSB specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Source
   * - ``clk``
     - 1.35 GHz (740.7 ps)
     - 100 MHz
     - the modem's core clock
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - the APB clock of the control bus

The two clocks are asynchronous in functional mode, and the block needs no phase or
frequency relation between them. In scan shift both ports run at 100 MHz from one tester
clock. The block still treats them as two clocks in shift, with a lockup latch wherever
a scan chain passes from one to the other.

Inside the block ``clk`` has an insertion delay of about 320 ps at SS (an estimate,
derived in the specification's section "Clock tree"). Your clock tree must balance the
neighbours' registers against the block's port registers, which see the clock that much
later than the ``clk`` pin.

Resets
------

``rst_n`` resets the core domain and ``presetn`` resets the APB domain. Both are asserted
low and asynchronous to every clock, and each is synchronized inside the block. You can
assert either one alone. The core keeps streaming through an APB reset, and the APB side
answers with an error while the core is in reset, as the interface document describes
(section "Resets").

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run while it is low
   * - ``rst_n``
     - five ``pclk`` cycles and 16 ``clk`` cycles
     - ``clk`` and ``pclk``
   * - ``presetn``
     - two ``pclk`` cycles
     - ``pclk``

Every register in the block resets synchronously, so a reset that arrives while its clock
is stopped has no effect until the clock runs. ``rst_n`` also feeds a synchronizer on
``pclk``, which is why ``pclk`` must run during a core reset.

Pins
----

The pins are placed by edge as below. The ``clk`` pin sits in the upper part of the west
edge, level with the row band above the banks (103.4 um to 121.0 um above the die's south
edge), because the clock trunk runs east in that band.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - north
     - ``ing_valid[3:0]``, ``ing_sync[3:0]``, ``ing_data[127:0]``
     - over the centre of the strip, about 186 um to 319 um from the west edge
   * - south
     - ``fft_valid``, ``fft_ready``, ``fft_data[127:0]``, ``fft_stream[1:0]``,
       ``fft_symbol[4:0]``, ``fft_first``, ``fft_last``
     - under the centre of the strip
   * - west
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``apb_irq``
     - along the edge
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - ``clk`` level with the north row band
   * - west
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - along the edge

Power
-----

The supply pins are the M9 straps of the block's grid, ``VDD`` and ``VSS``. Signals use
M1 to M7 and the grid uses M8 and M9 as well, so no chip net can be routed over the
block. The specification's limit for the static IR drop inside the block is 3% of the
supply on each rail, counted from the M9 pins. The drop is computed with 4 mW for each of
the 16 sample banks and 1.5 mW for each of the three small memories at full load, 68.5 mW
of memory power in all. These memory figures are assumptions for the abstract memory
models and not measured values, so every power and drop figure that rests on them is an
estimate. The drop of the chip grid adds to the block's own drop, so the chip's drop
budget must leave room for both.

Port timing
-----------

Each budget below is the part of the period that belongs to the neighbour. It is
counted from the mean arrival of the clock at the block's port registers. An input
budget is the latest arrival of the neighbour's signal at the pin, and an output budget
is the time that the neighbour needs after the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget
   * - ``ing_valid``, ``ing_sync``, ``ing_data``
     - ``clk``
     - functional
     - input 260 ps
   * - ``fft_ready``
     - ``clk``
     - functional
     - input 370 ps
   * - ``fft_valid``, ``fft_data``, ``fft_stream``, ``fft_symbol``, ``fft_first``,
       ``fft_last``
     - ``clk``
     - functional
     - output 300 ps
   * - all ``apb_`` ports
     - ``pclk``
     - functional
     - input 4.5 ns, output 4.5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - scan shift
     - input 2 ns, output 2 ns

The budgets hold only if every input is driven by a BUFx4_ASAP7_75t_R or a stronger
cell at the pin, and if no output sees more than 4 fF. That load is about 20 um of M4
and one small gate input, so the neighbour's receiving register or buffer must sit at
the edge.

Every port except ``fft_ready`` has a register of its own inside the block. ``fft_ready``
drives the output FIFO's read pointer and the load enables of the output registers
directly, which leaves about 310 ps inside the block at SS. The FFT engine must therefore
drive ``fft_ready`` from a register close to the south edge. The block has no
combinational path from an input to an output.

Interrupt
---------

``apb_irq`` is an active-high level from a register on ``pclk``. It is high while any
overrun flag enabled in ``IRQ_ENABLE`` is set in ``IRQ_STATUS``, and falls once no enabled
flag is left set. It is held low during an APB reset and for three ``pclk`` cycles after
it. If your interrupt controller runs on another clock, it must synchronize the level.

Scan
----

The block has 12 scan chains, balanced to within one flop, with ``scan_en``,
``scan_in[11:0]`` and ``scan_out[11:0]``. Hold ``scan_en`` low in functional mode. The
chains are stitched after placement, and a chain that passes from one clock domain to the
other has a lockup latch, so you can shift all 12 chains at once with both clocks driven
from the tester clock.

Hand-off views
--------------

The Makefile builds the views below from the routed database into the level's build
directory.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block with the kit's cell layouts merged in
   * - LEF
     - outline, pins and routing obstructions, for placing the block
   * - Liberty at SS, TT and FF
     - timing model of the ports
   * - netlist
     - final Verilog netlist with the scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints of the functional and the scan shift modes

The kit has no layout for the three memories (fakeram_256x128, fakeregfile_64x64 and
fakeregfile_128x64), so the GDS refers to them by cell name, and you resolve them at the
chip level. Their Liberty views exist only for the typical corner, so the block's timing
at SS and FF uses the typical memory timing with a 10% derate, and the block's Liberty
models at SS and FF are estimates in that respect.
