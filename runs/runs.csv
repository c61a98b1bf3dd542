run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,util_pct,cells,note
route_1,8377291,global_route,-97.0,-11585.7,-13.3,57,,58669,,,first global route with layer cuts of 0.5 on M2 and 0.2 above; stopped in hold repair at the buffer cap
route_2,8377291,detailed_route,-101.1,-12127.8,8.6,38,453,58669,,,cuts of 0.35 on M2 and 0.15 above; all violations on the coefficient memory's M4 pin edge; fill stopped on missing LVT and SLVT fillers
route_3,8377291,detailed_route,-95.1,-11211.3,8.4,8,453,58669,,,3 um cell-free strip before the coefficient memory; cuts of 0.3 on M2 and 0.1 above; vias inside the M4 pins; check_placement stopped on the strip over row-end caps
route_4,8377291,route,-76.1,-9047.7,2.7,4,453,58669,62.1,78377,clock tree with a leaf buffer per memory before the tree; timings extracted at SS TT FF; worst setup only on scan_en to the APB flops
route_5,8377291,route,-79.9,-9343.3,2.3,0,453,58669,62.1,78377,no cut on M5 to M7; clk group +5.5 ps at SS; 447 of the violations on the coefficient memory's pin edge and 6 between banks of neighbouring pairs
route_6,8377291,global_route,,,,1,,58669,,,trial tree with LVT leaf buffers only; one M2 track over at the coefficient memory's west edge stopped the run; tree reverted to that of route_5
