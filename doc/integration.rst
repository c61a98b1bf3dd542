Pisces-RSB integration notes
============================

``pisces_rsb`` is a hard macro on ASAP7 that buffers four receive streams between the
digital front end and the FFT engine. The modem carries two instances, one for each pair
of receive antennas. The block is a 4:1 strip of 480.816 um by 123.120 um (59,198 um2).
You place it with its long north edge against the front end and its long south edge
against the FFT engine, so that the ingress and emission pins meet their neighbours over
short wires. What the block does at its ports and registers is given in the interface
document (Pisces-RSB interface), and its internal design in the specification
(Pisces-RSB specification).

The figures in these notes belong to route_23, the layout of release 1.5 (commit
629219d). They were taken from the working build of that commit, which ``make signoff
SIGNOFF_FLAGS=--record`` made from an empty build folder, by the whole sign-off with
``--record`` (the record run) and by the project's own checks. Release 1.5 keeps the
outline, the pins, the spare clusters and the clock structure of release 1.2 (commit
cea8b99, layout route_21), and its abstract is that of release 1.2 byte for byte, so an
abstract of release 1.1, 1.2, 1.4 or 1.5 fits. Its RTL is that of release 1.4, with the
drain interrupt and a change to the descriptor push. Its top clock tree is cut and
balanced anew, so its clock, timing, leakage and port figures differ from those of
route_22 and route_21. Each table names its run and the report that gave its figures.

Two instances
-------------

Both instances use the same views, and nothing inside the block differs between them.
The block has no input or register that identifies the instance, so software tells the
two apart only by their APB addresses.

The abstract gives ``SYMMETRY X Y``, so you can place an instance as R0, MX, MY or R180
but cannot turn it by 90 degrees. MY keeps the ingress pins on the north edge and moves
the APB, clock, reset and scan pins to the east edge, which lets the second instance face
them toward the first. MX and R180 put the ingress pins on the south edge, away from the
front end. The block was timed and checked only in its own orientation, and a mirrored
placement changes no wire inside it.

Pins
----

The pins are placed by edge as below. Positions are pin centres, measured along the north
and south edges from the die's west edge and along the west edge from its south edge.

.. list-table:: Signal pins (route_23, route_22, route_21 and route_20, abstract)
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Position (um)
   * - north, M5
     - ``ing_valid[3:0]``, ``ing_sync[3:0]``
     - 188.076 to 194.124
   * - north, M5
     - ``ing_data[127:0]``
     - 244.332 to 305.004
   * - south, M5
     - ``fft_data[127:0]``
     - 188.076 to 225.708
   * - south, M5
     - ``fft_valid``, ``fft_ready``, ``fft_first``, ``fft_last``, ``fft_symbol[4:0]``
     - 196.044 to 196.908
   * - south, M5
     - ``fft_stream[1:0]``
     - 225.900 to 225.996
   * - west, M4
     - ``clk``
     - 112.188
   * - west, M4
     - ``rst_n``, ``presetn``, ``pclk``
     - 80.172, 76.140, 82.284
   * - west, M4
     - all ``apb_`` ports
     - 76.044 to 122.316
   * - west, M4
     - ``scan_en``
     - 90.636
   * - west, M4
     - ``scan_out[11:0]``
     - 71.820 to 73.932
   * - west, M4
     - ``scan_in[11:0]``
     - 0.780 to 122.124

The pins of releases 1.2 and 1.4 are those of release 1.1, in layer and rectangle. The
flow places every pin from a table written from the abstract of release 1.1, and the
floorplan check compares each pin of the placed and of the routed layout with that table,
so an abstract of release 1.1 fits releases 1.2 and 1.4 at their pins. Release 1.1 had
moved the pins of release 1.0 (route_19), because its pin placer still ordered them by
the cells they connect to: ``rst_n``, ``presetn`` and ``pclk`` by 20 to 26 um, the lower
end of the APB group by 13 um, ``ing_data`` by up to 9.4 um, and ``fft_data`` and the
ingress and emission control pins by up to 5.4 um.

The north edge has 136 pins, the south edge 139 and the west edge 111. Every signal pin
is 0.024 um by 0.084 um and touches the die edge. Neighbouring pins stand at least
0.096 um apart, which is two routing tracks of 0.048 um, and further apart where the
pin placement spread them. ``clk`` sits level with the row band above the banks, because
the clock trunk runs east in that band.

The abstract obstructs M1 to M9 over the whole die, because the block's routing and grid
use every one of those layers. No chip net may be routed over the block, and you reach
the supply only through the M9 pins described under "Power".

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

The two clocks are asynchronous in functional mode, and the block needs no phase relation
between them. Their periods must keep the limit that the interface document gives for
``pclk`` (port table). In scan shift both ports run at 100 MHz from one tester clock. The
block still treats them as two clocks in shift, with a lockup latch wherever
a scan chain passes from one to the other.

Insertion is the latest rising arrival at a register or memory clock pin, counted from
the clock port, and skew is the spread of those arrivals. Both come from the late
analysis without the OCV derate, with each port driven by the ``BUFx4_ASAP7_75t_R`` that
the block's constraints assume. The early to late spread runs from the earliest arrival
of the early analysis to the latest of the late one. In route_23, ``clk`` has 17,577
such pins and ``pclk`` 138. The spare flip-flops are not among them, because their clock
pins are tied.

route_23 keeps the clock structure of route_21 and route_20, in which each memory's clock
is gated by its access, and each register cluster of a clock gate has its own copy of the
gate with a leaf buffer below it, as the specification describes (Pisces-RSB
specification, sections "Memory clocks" and "Clock tree").

.. list-table:: Clock insertion and skew (route_23, clock report, scripts/report_clock.tcl)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Early to late spread (ps)
   * - ``clk``
     - SS
     - 337.6
     - 20.1
     - 40.1
   * - ``clk``
     - TT
     - 276.3
     - 27.1
     - 41.4
   * - ``clk``
     - FF
     - 246.4
     - 33.9
     - 45.4
   * - ``pclk``
     - SS
     - 174.4
     - 4.0
     - 13.0
   * - ``pclk``
     - TT
     - 125.7
     - 3.6
     - 9.7
   * - ``pclk``
     - FF
     - 100.8
     - 5.2
     - 9.0

The specification's targets for ``clk`` at SS are 350 ps of insertion and 40 ps of skew.
route_23 meets both. The specification sets no target at TT or FF.

The Liberty views give each clock pin's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``, indexed by the transition at the pin. They count from an ideal
edge at the pin, without the driver that the clock report includes, and so read less than
the report. The table gives them for a rising edge with a 20 ps transition, beside the
mean arrival at the block's registers that the functional SDC view states in its header.
That mean carries the constraints' driver and OCV derate.

.. list-table:: Clock pin insertion (route_23, Liberty views and functional SDC view)
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty minimum (ps)
     - Liberty maximum (ps)
     - Register mean, SDC header (ps)
   * - ``clk``
     - SS
     - 288.6
     - 327.1
     - 315.5
   * - ``clk``
     - TT
     - 229.0
     - 269.1
     - 251.4
   * - ``clk``
     - FF
     - 196.2
     - 239.5
     - 218.0
   * - ``pclk``
     - SS
     - 133.4
     - 145.5
     - 167.4
   * - ``pclk``
     - TT
     - 100.6
     - 110.2
     - 121.0
   * - ``pclk``
     - FF
     - 81.9
     - 90.9
     - 95.9

Balance your clock tree to the Liberty figures at the transition that your tree delivers
at each pin, the maximum for late and the minimum for early arrivals, as you would for
any sink with that much insertion. The port budgets below count from the mean arrival at
the block's registers, so the registers of the front end and the FFT engine must see
their clock at about that time. In the Liberty view at SS, the ``clk`` pin presents
2.8 fF and the ``pclk`` pin 14.4 fF, most of it the wire from the pin to the first buffer
of the ``pclk`` tree.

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
     - Clocks that must run while it is low
   * - ``rst_n``
     - five ``pclk`` cycles and 16 ``clk`` cycles
     - ``clk`` and ``pclk``
   * - ``presetn``
     - two ``pclk`` cycles
     - ``pclk``

Every register in the block resets synchronously, so a reset that arrives while its clock
is stopped has no effect until the clock runs. ``rst_n`` also feeds a synchronizer on
``pclk``, which is why ``pclk`` must run during a core reset. During an APB reset and for
three ``pclk`` cycles after it, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are held
low, so an access that starts in that window waits until it ends.

Port timing
-----------

Each budget below is the part of the period that belongs to the neighbour. It is counted
from the mean clock arrival at the block's registers. An input budget is the latest
arrival of the neighbour's signal at the pin, and an output budget is the time that the
neighbour needs after the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget
   * - ``ing_valid``, ``ing_sync``, ``ing_data``
     - ``clk``
     - functional and scan shift
     - input 260 ps
   * - ``fft_ready``
     - ``clk``
     - functional and scan shift
     - input 370 ps
   * - ``fft_valid``, ``fft_data``, ``fft_stream``, ``fft_symbol``, ``fft_first``,
       ``fft_last``
     - ``clk``
     - functional and scan shift
     - output 300 ps
   * - all ``apb_`` ports
     - ``pclk``
     - functional and scan shift
     - input 4.5 ns, output 4.5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - scan shift
     - input 2 ns, output 2 ns

The budgets hold only if every input is driven by a ``BUFx4_ASAP7_75t_R`` or a stronger
cell at the pin, and if no output sees more than 4 fF. Every port also has a minimum
delay of zero, against which the hold slack below is measured.

The view check times the ports once with the SS and FF Liberty models in a top level and
once flat with the netlist and the parasitics of the same corner. The table gives the
worst slack of each interface.

.. list-table:: Port slack, flat and with the Liberty model (route_23, view check, scripts/check_views.py)
   :header-rows: 1

   * - Interface
     - Setup at SS, flat (ps)
     - Setup at SS, model (ps)
     - Hold at FF, flat (ps)
     - Hold at FF, model (ps)
   * - ingress
     - 170.7
     - 171.1
     - 15.1
     - 15.7
   * - emission
     - 142.1
     - 141.9
     - 61.1
     - 61.0
   * - ``fft_ready``
     - 38.4
     - 38.9
     - 20.1
     - 20.5
   * - APB
     - 5,022.2
     - 5,021.0
     - 8.0
     - 6.2

The model agrees with the flat timing within 0.6 ps at every ingress, emission and
``fft_ready`` slack in the table. At the APB ports it reads less slack than the flat
timing, by 1.2 ps of setup at SS and 1.9 ps of hold at FF, and the widest difference of
any item is 2.1 ps of setup at FF, all within the check's limit of 5 ps. The check passes
all 21 of its items. At SS the model gives ``fft_ready`` 79.6 ps of hold and the flat
timing 79.2 ps. Every port keeps its budget.

This item failed on route_19. There the model gave a rising ``fft_ready`` 14.3 ps more
hold constraint than the timer at SS, so the model's hold slack of 67.0 ps at SS lay
8.7 ps below the flat timing's 75.7 ps.

``make model_hold_probe`` compares the model with the timer at each input edge. It times
the same netlist, parasitics and constraints with both pins driven without slew and
compares the worst hold constraint of each input edge with the first entry of the
model's table.

.. list-table:: Hold constraint of ``fft_ready`` against ``clk``, model and timer (route_23, model hold probe, scripts/model_hold_probe.py)
   :header-rows: 1

   * - Corner
     - Rising input, model (ps)
     - Rising input, timer (ps)
     - Falling input, model (ps)
     - Falling input, timer (ps)
   * - SS
     - 199.45
     - 199.36
     - 188.53
     - 188.38
   * - TT
     - 177.21
     - 177.32
     - 175.68
     - 175.73
   * - FF
     - 171.45
     - 171.53
     - 169.12
     - 169.17

On route_23 the model's hold constraint agrees with the timer's within 0.2 ps for both
input edges at every corner. On route_21 the falling input read 4.42 ps more in the model
than in the timer at SS, which put the model's ``fft_ready`` hold slack at SS 3.7 ps
below the flat timing's.

The cause inside the timing model writer was not found. The writer can therefore still
give an input edge as much as 14.3 ps more hold constraint than the timer on another
layout. A chip that times ``fft_ready`` with the model may then see up to that much less
hold margin than the block has.

Every port except ``fft_ready`` has a register of its own inside the block.
``fft_ready`` drives the output FIFO's read pointer and the load enables of the output
registers directly, which leaves it the least setup slack of any port. The FFT engine
must therefore drive ``fft_ready`` from a register close to the south edge. The block has
no combinational path from an input to an output.

The sign-off times the block flat in both modes at each corner, with the 5% OCV derate
and the clock uncertainties of the constraints. The table gives the worst setup and hold
slack of each mode and corner. Paths that end at an output port are reported apart, and
they keep at least 58.1 ps of setup and 53.4 ps of hold in both modes.

.. list-table:: Worst slack (route_23, record run at commit 629219d)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - functional
     - SS
     - 25.1
     - 24.6
   * - functional
     - TT
     - 138.1
     - 16.6
   * - functional
     - FF
     - 188.1
     - 6.5
   * - scan shift
     - SS
     - 200.5
     - 24.6
   * - scan shift
     - TT
     - 382.7
     - 16.6
   * - scan shift
     - FF
     - 468.4
     - 6.5

Because the port budgets count from the mean clock arrival at the port registers, the
sign-off also measures the port register skew, which is the largest distance of any
such register's clock arrival from that mean. ``clk`` has 305 port registers and
``pclk`` 80. The limit is 5% of the clock period, which is 37.0 ps for ``clk`` in the
functional mode and 500 ps for ``pclk`` and for both clocks in scan shift. The scan
shift mode gives the same skews as the functional mode.

.. list-table:: Port register skew, functional mode (route_23, record run at commit 629219d)
   :header-rows: 1

   * - Clock
     - Corner
     - Skew (ps)
     - Limit (ps)
   * - ``clk``
     - SS
     - 8.3
     - 37.0
   * - ``clk``
     - TT
     - 12.2
     - 37.0
   * - ``clk``
     - FF
     - 15.9
     - 37.0
   * - ``pclk``
     - SS
     - 0.8
     - 500
   * - ``pclk``
     - TT
     - 1.7
     - 500
   * - ``pclk``
     - FF
     - 2.4
     - 500

Interrupt
---------

``apb_irq`` is an active-high level from a register on ``pclk``. It is high while any
flag of ``IRQ_STATUS``, an overrun flag (bits 3:0) or a drain flag (bits 7:4), is set with
its bit set in ``IRQ_ENABLE``, and falls once no enabled flag is left set. It is held low
during an APB reset and for three ``pclk`` cycles after it. If your interrupt controller
runs on another clock, it must synchronize the level.

Power
-----

The supply pins are the M9 straps of the block's grid. ``VDD`` has 47 straps and ``VSS``
48, each 1.6 um wide, running north to south from 2.151 um to 120.969 um above the die's
south edge (route_23, route_22, route_21, route_20 and route_19, abstract). Straps of one net stand
10 um apart, and the two nets alternate every 5 um.

The kit's memory models give leakage and power at the typical corner only, so every
figure that includes the memories is an estimate.

.. list-table:: Leakage at TT after the Vt recovery (route_23, Vt recovery stage)
   :header-rows: 1

   * - Group
     - Leakage (uW)
   * - sequential cells
     - 9.0
   * - combinational cells
     - 12.8
   * - clock network
     - 22.2
   * - logic cells in all
     - 44.1
   * - of which spare cells
     - 0.15
   * - memories (estimate)
     - 2,449.1
   * - block (estimate)
     - 2,493.2

The clock report of route_23 gives the same 22.2 uW at TT for the 3,570 cells of the
clock network, and ``make report_leakage`` 44.1 uW for the logic cells. The spare cells count among the sequential and combinational cells.
Before the Vt recovery the logic cells leak 52.8 uW, 21.5 uW of it in the combinational
cells, and the recovery changes no other group.

The sign-off's power check computes the power at TT from the activity of the bench's
workload run at 1.35 GHz, without glitches. For route_23 the figures are those of the
record run. The memories' power is only what their typical Liberty views and the
sign-off configuration's full-load figures state, so every figure that includes it is an
estimate. The parts are summed from the power of each instance, and the clock network is
every cell that the clock report lists.

.. list-table:: Power on the workload at TT (route_23, power check of the record run, scripts/power_by_part.py)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - block (estimate)
     - 86.9
   * - memories (estimate)
     - 71.5, or 82% of the block
   * - clock network, 3,570 cells
     - 9.0
   * - registers and latches
     - 4.2
   * - other logic
     - 2.2
   * - spare cells, 1,136
     - below 0.05

Of the memories' 71.5 mW, their views give 3.0 mW on the workload. The other 68.5 mW
are the full-load figures of the sign-off configuration, 4.0 mW for each sample bank and
1.5 mW for each of the other three memories, and the check adds them whatever the
workload does.

The specification limits the block's static IR drop to 3% of the supply on each rail,
counted from the M9 pins. The sign-off holds every M9 pin at the ideal supply, so the
drop of the chip grid up to those pins adds to the block's own. If your chip holds the
static drop from its supply to the block's cells within the same 3%, the chip grid may
take only what the block leaves.

.. list-table:: Static IR drop at TT (route_23, record run at commit 629219d)
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst cell and position (um)
     - Left to the chip grid within 3% (mV)
   * - ``VDD``
     - 1.82
     - 12.8
     - ``clock_leaf_188`` at (267.084, 120.15)
     - 8.2
   * - ``VSS``
     - 1.38
     - 9.7
     - ``_090829_`` at (200.286, 30.78)
     - 11.4

Every figure in this table is an estimate, because it rests on the memories' power. The
worst drop on ``VDD`` lies near the north edge east of the centre, at a leaf buffer of
the clock tree, and the worst on ``VSS`` at a logic cell south of the centre. M5 straps
cross the row rails every 5.4 um over the whole core.

Scan
----

The block has 12 scan chains with ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``.
Hold ``scan_en`` low in functional mode, where it is the shift enable and the test enable
of every clock gate. The chains are stitched after placement, and they hold 17,696 flops.
The 142 spare flops are on no chain until a change uses them (section "Spare cells").

.. list-table:: Scan chains (route_23, scan flush of the own checks, scripts/scan_flush.sh)
   :header-rows: 1

   * - Chains
     - Flops in each
     - Output against input
   * - 0 to 7
     - 1,475
     - inverted
   * - 8 to 11
     - 1,474
     - not inverted

Chain 0 is the only chain that passes through the ``pclk`` domain, and it has a lockup
latch at each crossing. ``scan_lockup_0_337`` is clocked from ``clk`` and passes the
chain into the APB registers, and ``scan_lockup_0_475`` is clocked from ``pclk`` and
passes it back (route_23, netlist). You can therefore shift all 12 chains at once with
both clocks driven from the tester clock.

The scan shift mode runs both clocks at 100 MHz and gives the scan ports 2 ns each way.
It holds ``scan_en`` at 1, and every other port keeps its functional budget. The scan
flush of route_23 shifted all 12 chains for 3,014 cycles of 10 ns and passed on each.

Spare cells
-----------

The base layers hold 71 clusters of spare cells for a late change made in metal and
vias only. Each cluster has three inverters, two NAND2, two NOR2, an AOI22, an OAI22, an
XOR2, an XNOR2, a BUFx2, two SDFHx1 scan flops, an ICGx1 and a TIELO cell, all RVT,
placed FIRM in two rows. The tie cell holds every input of its cluster low and every
output is open. ``views/pisces_rsb_spares.csv`` lists every spare cell with its master,
place and orientation, and the specification (section "Spare cells") gives the cluster
list. Both are generated from the final layout by ``make spare_list``. A cluster lies
within about 20 um of Manhattan wire of any register.

To use a gate, take its inputs off the ``spare_<cluster>_low`` net and connect them and
its output to the changed nets. Keep the unused inputs on the tie.

To use a spare flop as a register, do the following.

1. Connect ``D`` and ``QN`` to the changed logic. The flop has only an inverted output.
2. Connect ``CLK`` to the nearest leaf net of the right clock: a gated leaf
   (``clock_gated_leaf_*_out``) that drives registers of the same clock gate, or an
   ungated leaf (``clock_leaf_*_out``) for a free-running register. Leaf nets drive at most 16 gated or 12 ungated registers, and
   one more flop adds about 0.6 fF. Time the leaf's skew and slew again at SS, TT and FF
   after the change.
3. Connect ``SE`` to ``scan_en`` (any net of its buffer tree) and splice the flop into
   the chain that passes its cluster, inside the run of the flop's clock: cut the net
   from one flop's ``QN`` to the next flop's ``SI``, take it to the spare's ``SI``, and
   take the spare's ``QN`` to the next flop's ``SI``. The chain's output turns over,
   because the flop inverts. Where the chains then differ by more than one flop, move
   runs of flops into the neighbouring chain where two slabs meet, as the drain
   interrupt change of release 1.3 did (specification at commit 95714c1, section
   "Drain interrupt ECO"). Update the test patterns and the chain table.
4. Keep the flop's name. The base layers are compared cell by cell, and a renamed cell
   counts as one removed and one added. List every used spare in the change's table
   (``eco/<change>/cells.csv``) instead, and give the table to the floorplan check, the
   chain trace, the clock checks and the clock report, which then hold a listed spare as
   a functional cell that must be on its chain and clock leaf, and every other spare to
   its tie.

To use the spare clock gate, connect ``SE`` to ``scan_en``, ``CLK`` to the clock net at
the level of the gate it copies, and ``ENA`` to the new enable. The clock check then
counts it with the functional gates and fails if its test enable is anything other than
``scan_en``.

Coefficient memory abstract
---------------------------

The coefficient memory (``u_config.u_coef.u_mem``, a ``fakeregfile_128x64``) is placed
and routed from a run-time copy of the kit's abstract, not from the kit's own. In the
kit's abstract the 44 ``VDD`` and 44 ``VSS`` straps on M4 start 0.048 um from the
memory's west edge, 24 nm past its 24 nm signal pins on the same edge, which leaves no
legal access to the pins. The first routing runs ended with 447 of their 453 router
markers on this memory's pin edge, all corner spacing between a pin wire and a strap (run
record "Routing, first runs"). The copy starts the straps 0.096 um from the edge, as the
kit's ``fakeregfile_64x64`` does, and changes nothing else. The routes that followed,
which read the copy, ended with no router marker (run record "Routing, second runs",
section "Coefficient memory abstract"). ``scripts/regfile_lef.py`` writes the copy and
stops if it does not find exactly those straps.

The memory's owner must confirm that the real memory keeps its M4 supply straps at least
0.096 um from the pin edge. If it does not, the block's pin access at that memory is not
valid and the block must be routed again with the real abstract.

Hand-off views
--------------

``make views`` builds the views from the final routed database into the views folder of
the build. ``make check_views`` checks them against each other and the layout, and
``make manifest`` lists the files that are not kept in the repository with their sizes
and checksums. The views folder's own notes (Pisces-RSB hand-off views) describe each
view in detail.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract
     - ``pisces_rsb.lef``
   * - timing models at SS, TT and FF
     - ``pisces_rsb_ss.lib``, ``pisces_rsb_tt.lib``, ``pisces_rsb_ff.lib``
   * - netlist for simulation and equivalence
     - ``pisces_rsb.v``
   * - netlist with supply pins, for the chip's LVS
     - ``pisces_rsb_pg.v``
   * - parasitics at SS, TT and FF
     - ``pisces_rsb_ss.spef``, ``pisces_rsb_tt.spef``, ``pisces_rsb_ff.spef``
   * - standalone constraints of the functional and the scan shift mode
     - ``pisces_rsb_func.sdc``, ``pisces_rsb_shift.sdc``
   * - Vt mix of the final layout
     - ``pisces_rsb_vt_mix.rpt``
   * - layout with the kit's cell layouts merged in
     - ``final.gds``

The repository keeps the abstract, the timing models, the constraints and the Vt mix.
The netlists, the parasitics and the GDS are handed off from the build.

The kit has no layout for the three memories (``fakeram_256x128``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``), so the GDS refers to them by cell
name and you resolve them at the chip level. Their Liberty views exist only for the
typical corner, so the block's timing at SS and FF uses the typical memory timing with a
10% derate, and the block's timing models at SS and FF are estimates in that respect.
