Routing, second runs
====================

These runs start again from synthesis, since the scheduler RTL has changed
since the first routes. Each change was judged at the clock tree stage or at
global route before detailed routing was allowed to count.

Coefficient memory abstract
---------------------------

The 447 Corner Spacing markers on the pin edge of ``u_config.u_coef.u_mem``
came from the kit's abstract of ``fakeregfile_128x64``, whose M4 supply
straps start at x = 0.048 um, 24 nm past its 24 nm signal pins. The flow now
reads a run-time copy of that abstract with the straps starting at 0.096 um,
as in ``fakeregfile_64x64``. ``scripts/regfile_lef.py`` writes the copy and
checks that nothing but the strap starts changed::

    regfile_lef: moved 44 VDD and 44 VSS straps on M4 from x = 0.048 to 0.096 um
    regfile_lef: wrote build/kit/fakeregfile_128x64.lef, 88 of 2013 lines changed

The floorplan, the pictures, the clock report, the utilization report, the
floorplan check and the GDS merge read the copy. Later stages take it from
the database.

Banks of neighbouring pairs
---------------------------

The other 6 markers sat in the 20 nm gaps between the east bank of one pair
and the west bank of the next. The banks' M4 obstructions cover their whole
outline, so the gap has to be zero or at least 72 nm. The east bank of each
pair now ends exactly where the next pair begins, which keeps the pair pitch
of 41.472 um and widens the channel by 20 nm. The floorplan maps every bank's
M4 obstructions through its orientation and stops on an illegal gap::

    floorplan: pair pitch 41.472 um, channel 8.032 um, centre 188.028 to 321.300 um (133.3 um wide)
    floorplan: 6 bank edges abutted, every other M4 obstruction gap at least 0.072 um

Global route
------------

The first global route of the new netlist had no overflow, but the hold
repair behind it added 3,008 buffers, and the incremental reroute stopped
after three passes with 4 horizontal edges one track over, all with free
tracks. The route stage now routes globally once more after the repair, and
the detailed router takes its guides from that route. That route still left
2 edges one track over in the south row band of the west bank group, among
the output FIFO registers.

With the clock tree change below, the hold repair at global route had far
less to do (worst hold -11.5 ps and TNS -257 ps before it, against -22.5 ps
and -4,251 ps), but the first global route then left one M2 edge one track
over above bank 2. Each of these edges was one track over with free tracks
left, so M2 now keeps 0.25 of its capacity back instead of 0.30. Both global
routes of the last run end without overflow::

    Total          8668000       1247424           14.39%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (190.4, 99.2) (192.7, 101.5) um: 120% of what detailed routing can fill; 1.6% of the die is above 100%.

Detailed routing reached no violation in its fifth iteration, and the check
after fill agrees::

    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router DRC violations
    route: ss extracted, setup WNS 10.3 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
    route: tt extracted, setup WNS 111.0 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps
    route: ff extracted, setup WNS 159.7 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps

The ECO stage found no violation (setup 10.3 ps, hold 2.9 ps, no slew
violation on its own extraction) and saved the routed layout unchanged. The
Makefile now copies the ECO's layout, or with ``ECO=0`` the routed one, to
``final.odb`` and ``final.def``, which the GDS, the views, the reports and
sign-off read. Reruns of the clock tree and of routing with the final
scripts gave byte-identical databases and DEF.

Clock tree
----------

At the clock tree stage the output FIFO gates each sat about 66 um west of
their 137 registers, which spread over 155 to 160 um of the south row band.
In the first runs most trees of the wide gated groups had three or four
levels below an ICGx1. Every gate
with 64 or more registers is now placed at the centre of its loads before the
tree is built, and the leaf clusters take up to 40 registers within 60 um.
On placement parasitics at SS without derates, for the tree alone:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - as in the first runs
     - 372.5
     - 444.7
     - 72.2
   * - clusters of 40 within 60 um
     - 393.6
     - 453.1
     - 59.5
   * - wide gates moved
     - 363.3
     - 419.5
     - 56.2
   * - both, as built now
     - 375.6
     - 426.2
     - 50.7

On the routed layout the clock report reads::

    report_clock: clk  ss insertion  277.8 ps, skew   80.7 ps (earliest u_emit.fft_valid$_SDFFE_PP0P_/CLK, latest u_scheduler.g_stream[3].g_slot[2].stored_phase[10]$_DFF_P_/CLK)
    report_clock: clk  tt insertion  211.4 ps, skew   58.7 ps (earliest u_emit.fft_valid$_SDFFE_PP0P_/CLK, latest u_scheduler.g_stream[3].g_slot[2].stored_phase[10]$_DFF_P_/CLK)
    report_clock: clk  ff insertion  176.5 ps, skew   46.6 ps (earliest u_emit.fft_valid$_SDFFE_PP0P_/CLK, latest u_scheduler.g_stream[3].g_slot[2].stored_phase[10]$_DFF_P_/CLK)

The router's own extraction of the final database gives the same 197.1 to
277.8 ps at SS. Insertion now meets the 350 ps target on both extractions,
but skew does not. The 274 registers on the port branch arrive at 200 to
229 ps. Every other register arrives between 220 and 278 ps, and 98% of them
between 230 and 270 ps. On placement parasitics the tree balanced within
40 ps at about 430 ps of insertion, so the estimate used to build it is about
150 ps slower than extraction, and the port branch comes out early by a
different amount from the rest.

Splitting the wide gated groups in the RTL would shorten the time behind the
gates. At the clock tree stage the 74 gates with 100 or more registers take
98 ps on average (73 to 131 ps) from their clock pin to their latest
register, against 57 ps (46 to 74 ps) for the 168 gates with fewer than 20.
The tree makes up for it by clocking the wide gates 38 ps earlier on average.
Groups of at most about 32 registers that lie together would save about
40 ps behind those gates, and so about 40 ps of insertion and 10 to 20 ps of
skew on placement parasitics. These are estimates from the figures above and
were not built. They do not touch the port branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - First runs (route_5)
     - This round (route_10)
   * - global route overflow (tracks)
     - 0
     - 0
   * - router DRC markers
     - 453
     - 0
   * - antenna violations
     - 0
     - 0
   * - setup WNS at SS / TT / FF, extracted (ps)
     - -79.9 / not reported / not reported
     - +10.3 / +111.0 / +159.7
   * - hold WNS at SS / TT / FF, extracted (ps)
     - not reported / not reported / +2.3
     - +20.6 / +10.2 / +4.1
   * - clk skew at SS, OpenROAD extraction of the DEF (ps)
     - 82
     - 80.7
   * - clk insertion at SS, OpenROAD extraction of the DEF (ps)
     - 296
     - 277.8
   * - main hold repairs at the tree and global route (buffers)
     - 6,263 / 2,554
     - 6,035 / 2,860
   * - utilization, cells, taps and macros (%)
     - 62.1
     - 61.9
   * - logic cells
     - 78,377
     - 78,247
   * - Vt mix SLVT / LVT / RVT (%)
     - not reported
     - 2.0 / 23.4 / 74.6

The first runs used the netlist before the scheduler change and the flow
constraint on ``scan_en`` into the APB flops before it was bounded, so their
setup and hold figures are not a like-for-like comparison.

What failed or went unchecked
-----------------------------

Clock skew at SS is 80.7 ps against the 40 ps target. The clock report fails
on it. The port branch and the gap between the tree's estimate and
extraction were found but not changed.

The hold repairs still add about 8,900 cells. The tree change cut the hold
violations before the global route repair, but not the cells that repair
added.

The GDS was not run through the flow's DRC deck or LVS, and sign-off was not
run on this layout. The sign-off configuration still has to name the copied
abstract of ``fakeregfile_128x64``. The netlist checks (scan flush, X check
and equivalence) were not run on the final layout.
