Memory clocks gated and register gating restructured
=====================================================

Release 1.0 (route_19) spent most of its power in clocks that toggled in every cycle.
Summed by part from the power check's per-instance file (workload at TT), the memories
took 79.0 mW from their views, nearly all on their clock pins, because no memory clock
was gated and each bank's view charges every clock edge whether the bank is selected or
not. The clock network took 21.9 mW, 13.9 mW of it in the 647 branch buffers, which drove
the 4,978 gate copies of four registers each and toggled in every cycle.

The memory wrappers now gate each memory's clock by its access (see the specification,
section "Memory clocks"), and the clock tree script gives each register cluster of a
clock gate a copy of the gate at the branch stage and a leaf buffer below it (section
"Clock tree"). Only the tree down to the gate copies toggles in every cycle. The layout
of attempt 5, route_20, is the release 1.1 candidate. The attempts are also rows of the
runs table (gate_1 to gate_6, with route_20 for attempt 5).

Attempts
--------

Each attempt ran the clock tree stage from the same placed database, built from the RTL
with gated memories at commit 65ed16b, in a build folder of its own. Attempts 1 to 4 and
6 were run from the working tree and were not committed. Attempt 5 is the flow of commit
61ecad8. Every attempt put all 17,564 ``clk`` sinks at exactly eight stages, as the stage
count of the tree stage reported.

The placement arrivals are the balance step's, at SS with placement parasitics and the
5% OCV derate, after balancing. The routed figures are the clock report's (extracted
parasitics, no derate). Hold buffers are those that hold repair added at the tree stage.
Setup and hold WNS are the Vt recovery stage's, in the functional mode, after recovery.
The power is the power check's (``signoff run --only power`` on the attempt's build),
summed by ``scripts/power_by_part.py`` with the clock network from the clock report's
list. Leakage is the Vt recovery report's, TT, logic cells after recovery.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gate copies and leaf buffers
     - Sectors
     - Arrivals after balance, placement (ps)
     - SS insertion / skew (ps)
     - TT
     - FF
     - Setup / hold WNS, SS (ps)
     - Hold buffers
     - Clock network power (mW)
     - Leakage of logic cells (uW)
   * - 1.0 (route_19)
     - 4,978 copies of at most 4 registers
     - 81 of 8 branch buffers
     - 306.8 to 332.7
     - 334.7 / 32.0
     - 273.9 / 34.6
     - 243.0 / 39.6
     - 12.0 / 28.9
     - 2,550
     - 21.9
     - 75.7
   * - 1
     - 1,920, at most 12 within 30 um, BUFx4f
     - 246 of at most 8
     - 329.4 to 403.3
     - not routed
     - not routed
     - not routed
     - not run
     - not run
     - not run
     - not run
   * - 2
     - 1,453, at most 16 within 40 um, BUFx6f
     - 96 of at most 16
     - 312.2 to 344.6
     - 354.4 / 42.3
     - 288.8 / 43.7
     - 255.3 / 47.1
     - 12.8 / 28.4
     - 1,499
     - 8.3
     - 70.6
   * - 3
     - 1,034, at most 24 within 50 um, BUFx8
     - 96 of at most 12, memories apart
     - 312.9 to 387.7
     - not routed
     - not routed
     - not routed
     - not run
     - not run
     - not run
     - not run
   * - 4
     - as 3
     - 112 of at most 12 within 50 um
     - 315.7 to 343.5
     - not routed
     - not routed
     - not routed
     - not run
     - not run
     - not run
     - not run
   * - 5
     - 1,453, at most 16 within 40 um, BUFx6f
     - 138 of at most 12 within 50 um, memories apart
     - 325.6 to 354.1 (routed, balance stage); 317.0 to 334.7 at placement
     - 340.2 / 30.0
     - 279.3 / 34.8
     - 248.5 / 39.5
     - 26.3 / 30.6
     - 3,442
     - 8.7
     - 52.1
   * - 6
     - 1,034, at most 24 within 50 um, BUFx12f
     - 112 of at most 12 within 50 um, memories apart
     - 312.4 to 343.4
     - 355.3 / 41.1
     - 296.3 / 49.5
     - 266.7 / 56.4
     - 10.2 / 28.3
     - 3,439
     - 7.5
     - 61.0

Attempt 1 hung eight stage-seven cells on each sector without a bound on their spread.
Its 246 sectors gave each of the eight top-tree leaves about 31 loads across an eighth of
the die (h3 delay up to 48 ps), and its 23 branch buffers for the ungated leaf buffers
spanned the die, so some registers arrived at 403 ps. It was stopped at the tree stage.

Attempt 2 bounded the branch buffers to 40 um and grouped up to 16 loads a sector. It
routed to 354.4 ps of insertion and 42.3 ps of skew at SS, both over the targets. The
latest pins were the staging memories' (``u_emit.u_stage_0.u_mem/rclk``): the memory gates
shared the wide sectors with the registers, and the wire from the sector to a bank gate
took 45 ps. Its power check gave 3.0 mW for the memories and 8.3 mW for the clock
network, against 79.0 mW and 21.9 mW in 1.0, so both power targets were met at the
first routed attempt.

Attempt 3 gave the memory gates sectors of their own and took larger clusters. A sector
cut by count alone reached 193 um across (``clock_sector_16``), and gates behind it
arrived 110 ps after the earliest. Attempt 4 bounded the sectors to 50 um, which brought
the placement spread to 28 ps, but its clusters of 24 on a BUFx8 put the median 8 ps later
than attempt 2's, and it was stopped at placement. Attempt 6 ran the same clusters on a
BUFx12f to the end, which confirmed the judgement: 355.3 ps and 41.1 ps at SS. Its
clock network took 7.5 mW, 1.2 mW less than attempt 5's with 419 fewer gate copies, so
larger clusters save power but cost insertion that this tree does not have to spare.

Attempt 5 combines the clusters of attempt 2 with the bounded sectors and the memory
sectors. It meets both clock targets at SS with 9.8 ps of insertion margin, and its skew
at FF (39.5 ps) is 1.0's. The hold repair at the tree stage added 3,442 cells, 892 more
than 1.0's, because the tree stage's estimate puts the gated leaves' registers further
apart than the copies of four did. The ECO and the Vt recovery then left more setup
slack than in 1.0 and less logic leakage.

The clock report of attempt 5 at SS gives the slack of each memory gate's enable. The
tightest bank gate (``u_banks.u_bank_11``) has 316.2 ps of setup slack, the staging
memories' gates about 332 ps, and the coefficient memory's read gate 540.6 ps at FF and
more at SS. These figures are given in the specification with those of the release run.

Power by part
-------------

Attempt 5 against 1.0, both from the power check's per-instance file of the same
workload at TT (release 1.0: ``signoff run --only power`` on a rebuild of route_19 from
commit 2779e14, whose GDS equals the release's; attempt 5: the same on its build). Memory
figures rest on the abstract views and are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, 1.0
     - Power, 1.0 (mW)
     - Leakage, 1.0 (uW)
     - Cells, attempt 5
     - Power, attempt 5 (mW)
     - Leakage, attempt 5 (uW)
   * - 16 sample banks
     - 16
     - 60.2
     - 2,062.4
     - 16
     - 2.6
     - 2,062.4
   * - 2 prefix staging memories
     - 2
     - 14.8
     - 257.8
     - 2
     - 0.3
     - 257.8
   * - coefficient memory
     - 1
     - 4.0
     - 128.9
     - 1
     - 0.1
     - 128.9
   * - clock tree buffers
     - 957
     - 18.7
     - 14.0
     - 1,875
     - 7.7
     - 16.4
   * - clock gates
     - 4,978
     - 3.2
     - 40.2
     - 1,474
     - 1.0
     - 14.8
   * - registers and latches
     - 17,682
     - 3.8
     - 8.9
     - 17,682
     - 3.8
     - 9.5
   * - other logic
     - 56,470
     - 1.6
     - 16.2
     - 58,648
     - 1.6
     - 15.5

The instances sum to 106.2 mW in 1.0 and 17.1 mW in attempt 5. The power check's
``power_mw`` adds the 68.5 mW of full-load memory figures that the specification's
limits give for the drop analysis, 174.7 mW and 85.6 mW. The memories fall from 79.0 mW
to 3.0 mW: the workload accesses each bank in well under one cycle in a hundred, and a
bank's clock now toggles only then. The clock network falls from 21.9 mW to 8.7 mW. Its
1,474 gate copies, against 4,978, and its 138 sectors drive less wire in every cycle than
the 647 branch buffers did. The leaf buffers below the gates take 0.3 mW.

The clock network here is every cell that the clock report lists, which includes the
``pclk`` tree and the leaf buffers of the ungated registers: 5,935 cells in 1.0. The sum
over the clock tree buffers and gates of 1.0 that the plan quoted, 21.3 mW over 5,900
cells, left out 35 of those cells.

The summing script stops on input it cannot read. Given a copy of 1.0's per-instance
file with one field cut from line 1,000 it printed::

    power_by_part: FAIL: /var/cache/pisces_rsb/scratch/bad_run/power/instances.tsv:1000: 5 fields, expected 6

and exited with 1.

Leakage
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Report
     - 1.0
     - Attempt 5
   * - logic cells, TT, after Vt recovery
     - Vt recovery stage
     - 75.7 uW (81.1 before)
     - 52.1 uW (58.7 before)
   * - clock network, TT
     - clock report
     - 52.7 uW
     - 29.1 uW
   * - logic cells, TT
     - power check, summed
     - 79.3 uW
     - 56.3 uW
   * - clock network, TT
     - power check, summed
     - 54.2 uW
     - 31.3 uW
