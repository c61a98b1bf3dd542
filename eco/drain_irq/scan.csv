# scan chains of the ECO: each new flop is spliced ahead of the listed flop (chain, index from scan_in in release 1.2),
# and each move takes the flops first to last of one chain into another after its flop at the given index
splice,spare_c49_flop_0,1,1010
splice,spare_c49_flop_1,1,1023
splice,spare_c50_flop_0,1,1123
splice,spare_c50_flop_1,1,1125
splice,spare_c51_flop_0,1,1239
splice,spare_c51_flop_1,1,1236
splice,spare_c55_flop_0,3,1018
splice,spare_c56_flop_1,4,1204
splice,spare_c53_flop_0,2,1150
splice,spare_c53_flop_1,2,1154
splice,spare_c54_flop_0,3,905
splice,spare_c54_flop_1,3,910
move,0,1,1395,1395,0,1470
move,1,1,144,147,2,0
move,2,2,201,205,3,0
move,3,3,223,229,4,215
move,4,4,1110,1116,5,1095
move,5,5,58,63,6,84
move,6,6,1333,1337,7,1165
move,7,7,1297,1300,8,1432
move,8,8,1048,1050,9,918
move,9,9,1040,1041,10,923
move,10,10,1159,1159,11,824
