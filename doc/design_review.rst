Pisces-RSB design review
========================

Each finding below is a fault of the block's first plan, shown by a concrete case that
fails. Findings R1 to R10 were raised against the plan before the RTL was written, and
R11 to R14 against the later changes to the descriptor queue, the coefficient writes and
the resets. The design takes the fix given in each row. The last column names the
testbench run, assertion or flow check that covers the finding, and you can find each run
under its name in the testbench.

A high severity means that data are lost or emitted wrong in normal use. A medium
severity means that a budget, a reset window or a flow step fails in a case that the
plan had to handle.

Each high-severity finding is also kept as a planted fault in the sign-off
configuration, a patch to the RTL that undoes its fix. The sign-off's faults check
applies each patch to a copy of the project and expects the bench to fail, and the last
column names the planted fault beside the run that catches it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. A discarded symbol keeps its staging slot
     - N = 2,048, W = 64, one sample in 11 cycles. The prefix of symbol k + 1 is staged,
       and then ``ing_sync`` arrives in its body and discards it. A slot that is freed
       only by a tail read is never freed, so the stream stops until reset, or a plain
       "staged" flag hands the stale prefix to the next symbol.
     - high
     - The slot records which symbol it holds. A symbol discarded by a sync, an overrun
       or a disable frees its slot once its staging writes already issued have retired.
     - ``sync_discard``, ``overrun`` and the buffer model check; planted fault
       ``r1_slot_kept`` caught by ``sync_discard``
   * - R2. A registered ``fft_ready`` loses beats or halves the rate
     - ``fft_ready`` is 1 1 1 1 1 0 1 1 in cycles 0 to 7. With ready taken from a
       register, the beat on the port in cycle 5 is replaced although ready is low, and
       the next beat is sent twice. The only safe registered scheme sends every other
       cycle, which gives a symbol_lane_cycles of 8,188.
     - high
     - ``fft_ready`` has no register of its own. It drives the output FIFO's read
       pointer and the output registers' load enables, with about 310 ps left at SS after
       its 370 ps input budget.
     - ``ready_random``, the goal symbol_lane_cycles in ``workload``, and the setup slack
       of the ``fft_ready`` paths at SS; planted fault ``r2_ready_registered`` caught by
       ``ready_random`` and five other runs
   * - R3. An output FIFO as deep as the read pipeline leaves gaps
     - With 14 cycles from read issue to the FIFO and pops seen one cycle late, the
       credit loop is 15 cycles long and holds 14 credits. A 4,096-point symbol then
       takes 1,097 cycles, so symbol_lane_cycles is 4,388, over the limit of 4,096.
     - medium
     - The FIFO holds the issue-to-FIFO depth plus its own cycle plus one beat for each
       register on the credit path. The specification derives 18 beats for the present
       pipeline, and the FIFO has 20.
     - the goal symbol_lane_cycles in ``workload``
   * - R4. The sine and cosine overflow 15 bits near each quarter turn
     - Phase 0 lies pi/256 below the midpoint of segment 0, and the first-order cosine
       there is 16,385.5, above the 15-bit maximum of 16,383. A wrap negates the sample.
       This hits 1.1% of all phases and every sample at a control word of 0, and a
       bit-exact model with the same wrap cannot see it.
     - high
     - The converter saturates sine and cosine to plus or minus 16,383 in the model and
       the RTL.
     - ``phases``, and the model's own comparison with a floating-point reference;
       planted fault ``r4_converter_wraps`` caught by ``phases`` and every other run
   * - R5. Setting changes reach symbols already queued
     - Symbol k of a stream is complete and waits on ``fft_ready`` low. Software
       disables the stream, sets N = 2,048, a new base page and new coefficients, and
       enables it again, so symbol k is read as 512 words from the new region. A control
       word changed inside symbol k rotates its body with the new word while its phase and
       staged prefix used the old one. A coefficient write from ``pclk`` can also meet a
       lane's read of the same word.
     - high
     - The descriptor carries the phase, control word, N, W, table entry and start
       address. Writes to ``FORMAT``, ``REGION``, a prefix table or the coefficients
       complete with ``apb_pslverr`` and no effect unless the stream is idle, as judged
       by the core (R13). A new control word applies from the next symbol.
     - ``fcw_step``, ``busy_writes``; planted fault ``r5_busy_settings`` caught by
       ``busy_writes``
   * - R6. The APB side cannot see the core reset at once
     - The core runs two ``clk`` cycles after ``rst_n`` rises, but the ``pclk`` side
       learns of it 20 to 30 ns later, so an access in the first ``pclk`` cycle fails
       where "out of reset" promises success. At entry, a request raised just after
       ``rst_n`` falls is never acknowledged, so the APB access hangs while ``rst_n`` is
       held and the write is carried out afterwards.
     - medium
     - For APB, the core is in reset while the ``pclk`` copy of its reset is asserted,
       and the interface document states both windows. An access that waits for the core
       when the copy rises ends with ``apb_pslverr``, and the core never carries out a
       request raised before it left reset (R14).
     - ``reset_core``
   * - R7. Regions overrun in the sizing case at two lanes
     - All four streams complete together once per 4,096-point symbol. Served in
       completion order at two lanes, a 2,048-point stream can wait 2,048 + 2,048 +
       1,024 = 5,120 cycles, but its region fills after about 3,000 to 3,700 cycles. The
       rule of one symbol plus one page was also wrong, because 17 pages leave 48 spare
       words for a 4,096-point symbol, not a page.
     - high
     - The scheduler serves the stream with the least slack first. Region sizes follow
       from the stream's average input rate, as derived in the specification. The claim
       of a sustained two samples a cycle was withdrawn.
     - ``workload`` (no overrun at aligned completions), ``overrun``; planted fault
       ``r7_completion_order`` caught by ``overrun``
   * - R8. At two lanes, staging double-books the lanes
     - At two lanes an emission word holds the lanes for two cycles. A staging read in
       the second cycle reaches the lanes while they still work on samples 2 and 3 of
       the emission word, so both words are corrupted or the pipeline must stall.
     - medium
     - Staging uses only word slots in which the lanes would otherwise be idle.
     - the lane-slot assertion in ``workload``, run at four lanes only because the
       testbench does not simulate two lanes
   * - R9. A clock trunk on M7 along the centre line cannot be built
     - M7 is vertical in the kit and M8 carries power only. The centre line crosses the
       west bank group for about 166 um, where there are no rows and the channels are
       blocked, so no trunk buffer can be placed. A ``clk`` pin at mid-height faces the
       obstruction of bank 0.
     - medium
     - The ``clk`` pin is level with the row band above the banks, and the trunk runs
       on M6 with a double-width, double-spacing rule in that band, buffered every 60 to
       80 um. A west column holds the APB slave and the clock roots. The specification
       derives the insertion delay from that route.
     - the clock tree run's insertion and skew figures, and the layout picture
   * - R10. The limits were too lenient
     - A period bound of 0.741 ns accepts 1.3495 GHz, while 1.35 GHz is 0.74074 ns.
       Ports had no driver or load, so constraints with an ideal driver and no load
       would pass. The ceiling of 170,000 cells lies far above what one level can sign
       off.
     - medium
     - The period bound is 0.7407 ns, and every budgeted port has a BUFx4_ASAP7_75t_R
       driver and a 4 fF load. The cell ceiling stays at twice the estimate, because
       synthesis settings alone move the count by half. The size is held by the choice of
       the lane count at the first synthesis instead.
     - the sign-off sdc check on every run, and the trial synthesis count in the run
       records
   * - R11. The descriptor queue had no stated depth
     - N = 128, W = 0, a region of 17 pages and ``fft_ready`` low. The region holds 34
       symbols but the queue holds fewer, so a complete symbol could vanish without a
       flag or a count.
     - high
     - The queue holds four descriptors per stream. A full queue at the start of a
       symbol is the third overrun condition, with the same discard, flag and counter as
       the other two.
     - ``desc_full``; planted fault ``r11_queue_overwrite`` caught by ``desc_full`` and
       ``overrun``
   * - R12. A 32-bit write to a 64-bit coefficient word had no defined effect on the
       other half
     - Software writes coefficients 0 and 1 of a stream. Without a rule, the write
       could clear coefficients 2 and 3 of the same memory word or write stale data into
       them.
     - medium
     - The write uses the memory's bit write mask, so each 32-bit write changes exactly
       its own two coefficients. No holding register is needed.
     - ``formats``
   * - R13. The first APB write after an APB reset alone was judged on a synchronizer's
       reset value
     - ``presetn`` is pulsed while stream 0 runs. The first coefficient write after the
       reset is judged against an idle status whose synchronizer has just come out of
       reset, so it can be accepted and change the window of the running stream.
     - high
     - The core judges the idle rule when it carries out the access, and coefficient
       writes ask the core first. ``apb_pready`` stays low for three ``pclk`` cycles after
       the APB reset ends, so the copy of the core reset and the handshake synchronizers
       hold true values before the first access.
     - ``reset_apb``; planted fault ``r13_no_hold_off`` caught by ``reset_apb``
   * - R14. A write reported as having no effect could be carried out after a short
       ``rst_n`` pulse
     - An APB write is waiting for the core when ``rst_n`` is pulsed low for a few
       ``clk`` cycles. The ``pclk`` copy of the reset ends the access with
       ``apb_pslverr``, but the core leaves reset, still sees the request high and carries
       out the write.
     - medium
     - ``rst_n`` must stay low for at least five ``pclk`` cycles, so that the ``pclk``
       copy always sees it. The core's previous-request register resets to 1, so a
       request that was already raised when the core left reset is never carried out.
     - ``reset_core``
   * - R15. A waiting staging read blocked its bank against writes through a whole
       emission
     - Stream 2's prefix waits to be staged while another stream's 2,048-point symbol
       is emitted. The scheduler keeps the staging bank blocked for writes throughout,
       so a stream whose next word falls on that bank fills its write queue and
       overruns (the workload run lost symbol 2 of two streams).
     - high
     - The bank is blocked only in cycles in which staging can issue.
     - ``workload``, ``ready_random``; planted fault ``r15_bank_blocked`` caught by
       ``workload``, ``ready_random`` and five other runs
   * - R16. A sync in a dropped prefix left the ingress counting dropped samples
     - With W equal to the prefix of entry 0, a sync arrives while the ingress drops the
       prefix of the next symbol. The sync sample is kept sample 0 and is pushed, but the
       ingress goes on dropping, then pushes the same symbol again. The first descriptor
       never leaves the queue and the stream stops.
     - high
     - A kept sample always ends the dropped part.
     - ``sync_discard`` (rapid syncs at W equal to the prefix); planted fault
       ``r16_drop_continues`` caught by ``sync_discard`` and ``desc_full``
   * - R17. A discarded symbol holds its descriptor until the symbols ahead of it leave
     - A symbol waits for ``fft_ready`` and two symbols behind it are discarded by syncs.
       Their descriptors still count towards the four, so the next start is refused as
       an overrun, which the first wording of the specification did not allow.
     - low
     - The specification and ``QUEUED`` now count such descriptors. The bench's model
       does not, so ``sync_discard`` with ``+seed=6`` still reports this allowed overrun
       as a failure.
     - ``desc_full``, listed as a bench weakness
   * - R18. A scan lockup latch followed a synchronizer's first stage
     - The scan stitching ended the APB run of a chain on ``u_config.u_ack_sync.sync_stage1``
       and spliced it in after ``u_rst_core.sync_stage1``, so a lockup latch took the
       output of a first stage, which must feed only its second stage.
     - medium
     - The APB run ends on, and is spliced in after, a flop that is no such stage.
     - the sign-off's crossing check on route_15
   * - R19. A start in the cycle after a push was refused with the queue nearly empty
     - W = 0, or entry 0 keeping its whole prefix (L = W), and a sync on the sample after
       an entry-1 symbol's first kept sample. The sync sample is the new symbol's kept
       sample 0, so its push follows the previous push by one cycle. ``desc_full`` does
       not yet hold that push, and the ingress refused every such push, so a complete
       symbol was never emitted and counted as an overrun.
     - high
     - The scheduler also registers ``desc_near_full`` (three descriptors held), and in
       the cycle after a push the ingress refuses a push only on it.
     - ``desc_full`` (its second scenario, ``sync_after_push``); planted fault
       ``push_after_push`` caught by ``desc_full``, ``sync_discard``, ``fcw_step`` and
       ``busy_writes``

The pin counts and pitch on each edge, the far-bank read cycle, the bank address and
write-data cycle, the port slack of the ingress and the output, the hold buffers in front
of the memories, the latency budget and the static IR drop fed from the M9 pins were
recomputed in the same way and fit. The centre's local density is close to its limit and
is checked at the first placement.

Release 1.1 power plan
----------------------

The memory clocks of release 1.1 are gated by access and the registers' clock gating is
restructured for power (see the specification, sections "Memory clocks" and "Clock
tree"). Findings P1 to P5 were raised against that change before it was built. A medium
severity here means that a clock target, a timing limit or a rule of the test plan
fails.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1. A memory clock gate would drive the memory's clock pin directly
     - Any memory clock edge at SS. Behind a gate in the wrapper no memory pin is on the
       ``clk`` net, so no memory gets its leaf buffer, and an ICGx1 drives the 25 fF pin
       alone: about 146 ps with 294 ps of slew, against 36 ps and 33 ps for the buffer.
       Insertion, skew and the memory view's 227 ps slew limit all fail.
     - high
     - Each memory keeps its own BUFx12f leaf buffer between its gate and its clock
       pins. The gate is placed beside the buffer and takes a branch buffer's place in
       the tree, and the clock tree script finds the memories through their gates and
       keeps those gates out of the register clusters.
     - the clock report's insertion, skew and slew at SS, TT and FF, which include the
       memory clock pins, and the sign-off's electrical and slack checks
   * - P2. The tree has no spare stage for gating higher up
     - A gate put above a lane's buffers, or a buffer tree below one gate. The tree has
       eight stages of 25 to 40 ps and little insertion margin, and an ICGx1 matches a
       buffer only near 3 fF. At a branch's 11 to 20 fF it takes 73 to 119 ps, and
       driving one buffer instead adds a ninth stage of about 34 ps.
     - medium
     - A gate replaces a branch buffer and drives one leaf buffer beside it, so every
       path keeps eight stages. The flow counts the stages from ``clk`` to every sink
       after the tree is built and on the routed layout, and stops on any other depth.
     - the stage count in the clock tree and balance stages of every attempt, and the
       clock check test (``make clock_checks_test``), in which a register moved one
       stage up fails the count
   * - P3. The leakage targets came from other reports than the one named to measure
       them
     - Release 1.0 itself. Summed from the power check's per-instance file, its logic
       cells leak 79.3 uW and its clock network 54.2 uW, so the unchanged layout would
       fail targets of 75.7 uW and 52.7 uW, which come from the Vt recovery report and
       the clock report.
     - medium
     - Leakage is measured before and after by the reports that gave release 1.0's
       figures, and the power check's sums of both releases stand beside them. The
       summing script takes the clock network's cells from the clock report's list.
     - the release record's table by part (``scripts/power_by_part.py``)
   * - P4. Separate gates on a staging memory's two ports would hide a same-address
       collision
     - A staging write and a tail read of one slot in the same cycle, which the memory
       rules out. With a gate on each port, the memory model can take the two edges one
       after the other and return the old word, so the bench would pass a design that
       breaks the memory's rule.
     - low
     - Both ports of each staging memory take their clock from one gate, enabled by the
       write or the read.
     - planted fault ``p4_stage_collision``, in which every tail read also writes the
       staging slot, so that a symbol's first tail read meets a write of the same word.
       The bench catches it in all 12 runs. A trial copy with a gate on each port failed
       the same 12 runs, because both simulators give a wrong value, not the old word,
       for a read and a write in one cycle, so the bench does not show the difference
       between one gate and two
   * - P5. The memory wrappers have no test enable to give their gate
     - Connecting the new gate's test enable. Without a ``scan_en`` port the wrapper
       would tie the test enable low or leave it open, and scan shift would not clock
       the memories.
     - low
     - Each wrapper has a ``scan_en`` port, driven by the ``scan_en`` that its parent
       already carries.
     - the clock tree script's test enable check, which covers the memory gates and
       fails in the clock check test on a memory gate moved off ``scan_en``, and the
       scan flush

Release 1.2 spare cells and held pins
-------------------------------------

Release 1.2 adds spare cells to the base layers and places the pins from the abstract of
release 1.1 (see the specification, sections "Spare cells" and "Floorplan"). Findings S1
to S5 were raised against the flow scripts of release 1.1 before the change was built.
The held pins were checked in the same way and no fault was found, because every one of
the 386 signal pins of that abstract is a single rectangle on a track.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1. A spare clock gate stops the clock tree stage
     - A spare ICGx1 with its output open. The clock tree script walks every ICG and
       reads the net on its ``GCLK`` pin, so the stage stops on the missing net. The
       test enable check would count the spare gates, whose ``SE`` is on the tie, as
       gates off ``scan_en``, and the clock report walks the gates in the same way.
     - high
     - The clock tree stage, its checks and the clock report skip ``spare_*``. The test
       enable check reports the spare gates on a line of their own and passes them only
       with ``CLK``, ``ENA`` and ``SE`` on a tie cell.
     - the clock tree stage and the clock report on route_21, and the clock check test
       (``make clock_checks_test``), in which a spare gate with its ``SE`` moved to a
       functional net fails the test enable check
   * - S2. The scan stages would remove or rebuild the spares
     - Spares created beside the taps. The scan swap would rebuild the spare flops as
       scan flops on ``scan_en``, and the stitch's clean-up destroys every buffer and
       tie cell whose output has no net, which includes every spare buffer.
     - high
     - The placement stage creates the spares after global placement, after the scan
       swap, and both scan scripts skip ``spare_*``.
     - the spare count by cluster and kind on the placed and routed layout of route_21
       (``make check_floorplan check_layout``), which fails on a copy of the routed
       layout with one cluster removed (``make check_floorplan_test``)
   * - S3. An ``[[allow]]`` entry for the spares would fail the structure check
     - The structure check reports constant outputs and unread inputs at ports, not at
       cells, so tied inputs and open outputs give no finding, and an entry that
       matches nothing fails.
     - medium
     - No entry. The specification says why the structure check sees nothing from the
       spares.
     - the sign-off's structure check on route_21
   * - S4. A plain spare flop used by a change would leave full scan, unseen
     - A register field added from a spare DFFHQNx1. It has no scan input or enable, so
       it captures functional data in shift, and the chain checks counted only scan
       flops. A scan flop has another footprint, so metal cannot mend it later.
     - medium
     - The spare flops are SDFHx1 with every input tied, and a used one is spliced into
       the shortest chain. The floorplan check and the chain trace of the scan flush
       count every flop outside ``spare_*`` as one that must be on a chain, and fail on
       a flop without scan.
     - the floorplan check test, in which a functional flop taken off its chain fails
       the chain check, and the scan flush of route_21
   * - S5. The cluster pitch and count disagreed by about two times
     - About 26,500 um2 of rows at a pitch of 30 um gives about 30 clusters (0.5% of
       the cell area), not 60 to 80, and the reach from the middle of a 30 um square is
       15 um on M3 plus 15 um on M4.
     - low
     - Clusters on a 20 um lattice, 71 of them, with every register within about
       20 um of Manhattan wire of a cluster.
     - the derivation and cluster list in the specification, and the spare count by
       cluster on route_21

Release 1.3 drain interrupt ECO
-------------------------------

Release 1.3 adds the drain interrupt as a metal-only change on the routed layout of
release 1.2. The findings below were raised against its plan before the ECO was made.
The ECO's targets named below run at commit 95714c1. From release 1.4 the drain
interrupt is built from the RTL, and its five planted faults are in the sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1. Twelve flops cannot each join a different chain near the configuration unit
     - The chains are slabs of equal flop count cut by x, 15 to 20 um wide in the
       centre, so the clusters near the configuration registers reach two or three
       chains. Splicing locally gives chains of 1,473 and 1,479 flops, and reaching
       every chain needs legs of 170 to 250 um on x1 drivers. Chain 0 also carries the
       ``pclk`` run, and no cluster holds a lockup latch.
     - high
     - Each flop is spliced into the chain that passes its cluster, inside the ``clk``
       run, and runs of flops move across slab boundaries to restore the balance, three
       ``SI`` pins a move. Every cut scan net is a line of the ECO's table, and the scan
       flush traces the chains again.
     - the chain trace and scan flush of the ECO's layout (``make eco_scan_flush``) and
       the floorplan check's chain item (``make eco_check_layout``), 12 chains of 1,474
       and 1,475 flops
   * - E2. The project's own checks reject every used spare
     - The floorplan check holds every input of every ``spare_*`` cell on its tie, and
       both it and the chain trace fail on a spare flop on a chain. The integration
       notes renamed a used flop, which the base-layer comparison counts as a removed
       and an added cell.
     - high
     - The used spares keep their names. The floorplan check, chain trace, clock checks
       and clock report take the ECO's table, hold a listed spare as a functional cell
       on its listed chain, position and leaf, and hold every unlisted spare to its tie.
       Without the table they give release 1.2's results. The integration notes are
       corrected.
     - the checks on the ECO's layout with the table and on route_21 without it, and the
       failing trials of ``make eco_check_floorplan_test`` and ``make
       eco_clock_checks_test`` (an unlisted spare off its tie, a listed flop off its
       chain or place)
   * - E3. The frozen layer list and the rerouted-net goal fail by construction
     - Every used cluster's tie net loses pins, and so do the nets of rewired gates, so
       more nets change than the table connects. A detailed route in place moves
       neighbours and the clock trunks on M6 and M7.
     - medium
     - The ECO stage lists every net whose pins change, and the goal on rerouted nets is
       bounded by that list. The listed nets are routed in a session of their own with
       every other net held as fixed special wiring, and their wiring is spliced back. A
       net that only gains loads keeps its wiring.
     - the ECO's sign-off: the frozen check with its layers and the rerouted-net goal,
       and the mask comparison of the ECO stage
   * - E4. Twelve new sinks on one leaf move the tree, which metal cannot rebalance
     - An ungated leaf buffer drives at most 12 registers within 30 um. Twelve sinks 40
       to 100 um apart on one leaf add tens of fF, so every register on it clocks later
       and hold at FF shrinks. The tree was balanced by Vt swaps, which change the
       implant masks.
     - medium
     - One new flop a leaf, two on the only leaf near cluster c49, each on the nearest
       ungated leaf at eight stages. The table names each flop's leaf.
     - the clock report of the ECO's layout (``make eco_report_clock``) and the
       comparison of every register on the touched leaves with route_21 at SS and FF
       (``make eco_leaf_slack``) in the release record
