run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,util_pct,cells,note
route_1,8377291,global_route,-97.0,-11585.7,-13.3,57,,58669,,,first global route with layer cuts of 0.5 on M2 and 0.2 above; stopped in hold repair at the buffer cap
route_2,8377291,detailed_route,-101.1,-12127.8,8.6,38,453,58669,,,cuts of 0.35 on M2 and 0.15 above; all violations on the coefficient memory's M4 pin edge; fill stopped on missing LVT and SLVT fillers
route_3,8377291,detailed_route,-95.1,-11211.3,8.4,8,453,58669,,,3 um cell-free strip before the coefficient memory; cuts of 0.3 on M2 and 0.1 above; vias inside the M4 pins; check_placement stopped on the strip over row-end caps
route_4,8377291,route,-76.1,-9047.7,2.7,4,453,58669,62.1,78377,clock tree with a leaf buffer per memory before the tree; timings extracted at SS TT FF; worst setup only on scan_en to the APB flops
route_5,8377291,route,-79.9,-9343.3,2.3,0,453,58669,62.1,78377,no cut on M5 to M7; clk group +5.5 ps at SS; 447 of the violations on the coefficient memory's pin edge and 6 between banks of neighbouring pairs
route_6,8377291,global_route,,,,1,,58669,,,trial tree with LVT leaf buffers only; one M2 track over at the coefficient memory's west edge stopped the run; tree reverted to that of route_5
route_7,1046712,global_route,-25.0,-202.2,-22.5,4,,58669,,,coefficient memory read from the abstract copy with its M4 straps at 0.096 um; banks of neighbouring pairs abutted; first global route clean; the hold repair added 3008 buffers and the incremental reroute after it left 4 edges one track over
route_8,1046712,global_route,-25.0,-202.2,-22.5,2,,58669,,,full global route after the repair; 2 edges one track over at x = 116 um in the south row band of the west bank group among the output FIFO registers
route_9,1046712,global_route,,,,1,,58669,,,clock gates of 64 or more registers moved among them and clusters of 40 within 60 um; setup +14.2 ps and hold +5.1 ps at the clock tree stage; one M2 edge one track over above bank 2 in the first global route
route_10,1046712,route,10.3,0.0,4.1,0,0,58669,61.9,78247,M2 cut 0.25; no overflow before or after repair; 0 router DRC after 5 iterations; worst hold at FF; ECO found no violations and kept the layout; a rerun from the clock tree gave identical files
route_11,a503ac3,global_route,,,,2,,58669,,,ingress fix; after repair two horizontal edges one track over at the south end of the memory column with M2 0.25 and M4 0.10; stopped
route_12,a503ac3,global_route,,,,1,,58669,,,M2 0.20 and M4 0.05; one edge one track over in the south row band of the west bank group; stopped
route_13,a503ac3,global_route,,,,1,,58669,,,"M2 0.15; the same band, one edge, 0 edges short of tracks; stopped"
route_14,9dfee9d,route,25.0,0.0,3.3,1,0,58669,61.8,77763,up to two edges one track over allowed into detailed routing; 0 router DRC; ECO kept the layout; memory clock buffers renamed apart from their nets; layout of the first full sign-off after RTL fixes
route_15,1744e69,route,24.0,0.0,0.1,2,0,58669,,,scan stitch keeps lockup latches off synchronizer first stages; 0 router DRC; crossings and structure pass at sign-off
route_16,369ce0a,route,29.5,0.0,1.7,0,0,56608,64.0,77197,"frozen outline 476.496 x 118.800 um; grid with own M6 and M7 straps and a 10 um mesh; Vt recovery to RVT 84.4%; whole sign-off fails only on stale pending rows (IR 1.82%, DRC 0, hold +0.96 ps)"
route_17,130e55b,route,29.4,0.0,9.7,0,0,56608,64.4,79956,"ECO keeps 5 ps of hold at every corner (3341 cells changed, 6468 nets rerouted, 0 router DRC); after Vt recovery setup +12.2 ps at SS and RVT 84.8%"
route_18,864be06,route,14.4,0.0,-3.6,0,0,56608,65.7,80459,clock tree built from the registers up (eight stages; gate copies as leaf drivers; Vt balance at the tree and after routing); clock report SS insertion 339.6 ps skew 33.6 ps; balance and ECO (2085 cells changed) end at setup 12.5 ps and hold 9.1 ps; after Vt recovery setup 12.0 ps at SS and RVT 79.7%
tree_0,68b8e11,cts,12.13,,5.02,,,56608,,,clock report at the tree stage SS insertion/skew 480.9/63.6 ps; 4617 hold buffers; clock network TT leakage 107.9 uW; tree of route_17 built again
tree_1,0debb01,cts,-33.60,,1.56,,,56608,,,clock report at the tree stage SS insertion/skew 489.7/134.8 ps; 7402 hold buffers; clock network TT leakage 108.1 uW
tree_2,f4c372c,cts,1.81,,5.03,,,56608,,,clock report at the tree stage SS insertion/skew 548.3/248.9 ps; 8965 hold buffers; clock network TT leakage 3.7 uW
tree_3,69375c8,cts,-50.76,,-126.45,,,56608,,,clock report at the tree stage SS insertion/skew 648.7/350.3 ps; 10887 hold buffers
tree_4,e6fb30a,cts,7.81,,5.04,,,56608,,,clock report at the tree stage SS insertion/skew 464.1/169.0 ps; 4469 hold buffers
tree_5,24d1dd3,cts,14.05,,5.01,,,56608,,,clock report at the tree stage SS insertion/skew 413.5/106.8 ps; 3633 hold buffers; clock network TT leakage 11.5 uW
tree_6,ab6b039,cts,17.48,,5.07,,,56608,,,clock report at the tree stage SS insertion/skew 400.2/74.5 ps; 3193 hold buffers
tree_7,e07544c,cts,12.37,,5.04,,,56608,,,clock report not run; 3447 hold buffers
tree_8,976a6b3,cts,13.56,,5.16,,,56608,,,clock report not run; 3426 hold buffers
tree_9,0053b77,cts,12.38,,5.08,,,56608,,,clock report at the tree stage SS insertion/skew 377.3/48.4 ps; 2969 hold buffers
tree_10,,cts,13.28,,5.18,,,56608,,,clock report at the tree stage SS insertion/skew 362.1/33.3 ps; 2545 hold buffers; clock network TT leakage 21.3 uW; run from the working tree
tree_11,,cts,12.41,,5.12,,,56608,,,clock report at the tree stage SS insertion/skew 362.3/32.1 ps; 2620 hold buffers; clock network TT leakage 21.4 uW; run from the working tree
tree_12,,cts,11.29,,5.07,,,56608,,,clock report at the tree stage SS insertion/skew 362.3/32.1 ps; 2614 hold buffers; clock network TT leakage 33.0 uW; run from the working tree
tree_13,,cts,12.19,,5.12,,,56608,,,clock report at the tree stage SS insertion/skew 363.0/32.7 ps; 2611 hold buffers; clock network TT leakage 33.7 uW; global route overflowed one edge; stopped; run from the working tree
tree_14,864be06,cts,10.76,,5.08,,,56608,,,clock report at the tree stage SS insertion/skew 348.1/32.1 ps; 2616 hold buffers; clock network TT leakage 32.8 uW
route_19,e9bfb4f,route,16.2,0.0,7.3,0,0,56608,65.7,80087,M5 straps every 5.4 um after route_18 failed IR drop (3.79% on VDD); clock report SS insertion 334.7 ps skew 32.0 ps; ECO (1905 cells) ends at setup 11.9 ps and hold 9.8 ps; Vt recovery keeps 30 ps on swapped cells: RVT 76.8% and TT logic leakage 81.1 to 75.7 uW
gate_1,,cts,,,,,,56608,,,memory gates on their own leaf buffers and gate copies of at most 12 registers within 30 um on BUFx4f leaves; sectors of 8 unbounded; arrivals 329.4 to 403.3 ps after balance at placement; stopped at the tree stage; run from the working tree
gate_2,,route,12.8,0.0,28.4,0,0,56608,,,gate copies of at most 16 within 40 um on BUFx6f; sectors of 16 unbounded; clock report SS insertion/skew 354.4/42.3 ps (missed); clock network 8.3 mW and memories 3.0 mW at TT; run from the working tree
gate_3,,cts,,,,,,56608,,,clusters of 24 within 50 um on BUFx8 and memory sectors of 4; one sector 193 um across; arrivals 312.9 to 387.7 ps at placement; stopped at the tree stage; run from the working tree
gate_4,,cts,,,,,,56608,,,"as gate_3 with sectors bounded to 50 um; arrivals 315.7 to 343.5 ps at placement, median 8 ps later than gate_2; stopped at placement; run from the working tree"
route_20,61ecad8,route,26.3,0.0,30.6,0,0,56608,64.5,79679,gate_5: gate copies of at most 16 within 40 um on BUFx6f with sectors of 12 within 50 um and memory sectors of 4; clock report SS insertion 340.2 ps skew 30.0 ps; clock network 8.7 mW and memories 3.0 mW at TT; TT logic leakage 58.7 to 52.1 uW after Vt recovery
gate_6,,route,10.2,0.0,28.3,0,0,56608,,,clusters of 24 within 50 um on BUFx12f with the bounded sectors of route_20; clock report SS insertion/skew 355.3/41.1 ps (missed); clock network 7.5 mW at TT; run from the working tree
spare_1,,route,15.9,0.0,26.1,0,0,56608,,,71 spare clusters placed FIRM before global placement; the logic settled differently around them and the tree took more SLVT; TT logic leakage 58.3 uW after Vt recovery (clock cells 35.2 uW) over 52.1 uW plus the spares' 0.15 uW; run from the working tree
route_21,0e6205a,route,18.4,0.0,27.6,0,0,56608,64.7,80585,pins from the release 1.1 table; 71 spare clusters placed FIRM after global placement; clock report SS insertion 345.3 ps skew 25.1 ps; TT logic leakage 55.9 to 48.7 uW after Vt recovery (spares 0.15 uW); 64.4% utilization without the spares
eco_0,863b72d,eco,-317.9,-576.7,2.8,,0,56608,,,drain interrupt ECO on route_21: 95 spares and 196 changed nets; interrupt sum over clusters c49 c53 c54 with XOR2 buffers on 80 um; 12 pins over the slew limit at SS; partial sign-off (parasitics slack electrical)
eco_1,,eco,-23.9,-23.9,3.5,,0,56608,,,99 spares and 200 nets: per-stream NAND terms and an OAI22 of streams 2 and 3 next to the AO332; BUFx2 copies of stream 3 west; decodes and strobes tapped once; 3 slew pins; run from the working tree
eco_2,,eco,-156.3,-156.3,3.2,,0,56608,,,99 spares: term of stream 0 moved to c51 (its flag QN then drove 16 fF); idle rise of stream 1 sent as one net; no slew pin over; run from the working tree
eco_3,,eco,-14.7,-27.4,3.3,,0,56608,,,100 spares and 201 nets: eco_1's terms with a BUFx2 on stream 1's term; bound by stream 3's enable QN also driving the read of bit 7; 2 slew pins; run from the working tree
eco_4,,eco,-10.7,-19.1,3.1,,0,56608,,,101 spares and 202 nets: read of bit 7 from the buffered copies and idle of stream 2 through a BUFx2; bound by stream 1's idle rise and stream 0's flag QN; run from the working tree
eco_5,,eco,-46.0,-46.0,3.2,,0,56608,,,102 spares and 203 nets: rise buffer moved to c52 (the NOR2 then drove 20 um to it); reverted; run from the working tree
eco_6,95714c1,eco,11.9,0.0,3.3,,0,56608,64.7,80585,101 spares and 202 nets: stream 1's rise as one NAND2 folded with the reset into the AOI22; stream 0's flag copied west by an XOR2; whole sign-off SIGNOFF PASS with --record
vt_0,1bf8297,vt_recovery,12.8,0.0,9.0,,0,56608,64.7,80585,route_21 rebuilt with the old recovery (router's extraction; 30 ps kept; floors of 0 ps setup and 5 ps hold in the functional mode); sign-off --only parasitics slack on eco.def and final.def: func setup at SS 20.7 ps before and 12.8 ps after; flow read 17.9 and 18.4 ps
vt_1,,vt_recovery,22.6,0.0,9.0,,0,56608,,,"route_21 rebuilt (figures the flow's, the others the sign-off's after the recovery); OpenROAD's extraction; 12 ps kept; swapped cells on and beside each path that lost a figure returned: a TT setup loss of 0.05 ps with no swapped cell near its path returned every swap; run from the working tree"
vt_2,d04acea,vt_recovery,15.6,0.0,7.0,,0,56608,65.1,82655,route_22; each band checked on the six functional figures and groups that lower one returned in halves; floor at the flow's SS setup WNS (15.5 ps); sign-off func setup at SS 18.5 ps before and 15.6 ps after: the flow read the worst port path 3 ps worse than the sign-off
vt_3,eae0749,vt_recovery,18.5,0.0,7.0,,0,56608,65.1,82655,route_22; scan_en held low; floor at the worst SS setup between registers and memories (23.5 ps); sign-off before and after equal or better in all 12 figures; 10399 cells to RVT; TT logic leakage 62.9 to 55.0 uW
route_22,eae0749,route,14.5,0.0,27.3,0,0,56608,65.1,82655,RTL with the drain interrupt and desc_near_full; pins spares outline and clock structure of route_21; timing ECO 3248 cells; clock report SS insertion 361.9 ps (over 350) skew 34.8 ps; 3570 clock cells 830 SLVT; hold repair at the tree 3957 cells
tree_0,,balance,23.0,,17.0,0,,56608,,,"route_22's placement; top-tree parts cut across the axis with the smaller summed distance to the halves' centres; clock report SS insertion 337.3 ps skew 19.9 ps; 774 SLVT clock cells; clock leakage 31.1 uW at TT; run from the working tree"
tree_1,,route,,,,3,,56608,,,"as tree_0 with an 8 ps Vt window at every level of both balance passes; global route overflowed after repair (3 gcell edges) and the run stopped; run from the working tree"
tree_2,,balance,14.0,,16.4,0,,56608,,,"as tree_0 with an 8 ps Vt window on the leaf drivers in both balance passes; routed median 8 ps later; clock report SS insertion 351.6 ps (over 350) skew 23.2 ps; 293 SLVT; clock leakage 16.8 uW; run from the working tree"
tree_3,,balance,23.7,,21.7,0,,56608,,,"tree_0's routed database; 8 ps window at every level in the routed pass only; SS insertion 341.9 ps skew 22.3 ps; 590 SLVT; clock leakage 27.2 uW; run from the working tree"
tree_4,,balance,19.1,,20.1,0,,56608,,,"tree_0's routed database; 8 ps window on the leaf drivers in the routed pass only; SS insertion 337.3 ps skew 19.9 ps; 438 SLVT; clock leakage 22.2 uW; run from the working tree, taken into the flow"
route_23,7e1f8eb,route,19.8,0.0,24.4,0,0,56608,65.0,82078,"RTL of release 1.4 on route_22's placement; top tree by the axis rule and routed balance with the 8 ps window; clock report SS insertion 337.6 ps skew 20.1 ps; 3570 clock cells 438 SLVT; TT logic leakage 52.8 to 44.1 uW across the recovery; hold repair at the tree 3770 cells; timing ECO 3240 cells"
