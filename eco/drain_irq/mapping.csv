instance,master,function,inputs,output,clock_leaf,chain,position
# stream 0 drain flag and enable (cluster c50)
spare_c50_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 0 (drain_status[0]),D=eco_drain_status_next_0,QN=eco_drain_status_n_0,clock_leaf_59_out,,
spare_c50_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 0 (drain_enable[0]),D=eco_drain_enable_next_0,QN=eco_drain_enable_n_0,clock_leaf_61_out,,
spare_c50_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 0,A=eco_drain_status_n_0,Y=eco_drain_status_0,,,
spare_c50_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 0 (IRQ_STATUS write of bit 4),A=eco_write_irq_status_n_w B=_002444_,Y=eco_drain_clear_0,,,
spare_c50_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 0,A=eco_drain_clear_0,Y=eco_drain_clear_n_0,,,
spare_c50_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 0 (idle rise or flag without clear),A1=eco_idle_0 A2=eco_idle_prev_n_0_w B1=eco_drain_status_0 B2=eco_drain_clear_n_0,Y=eco_drain_status_hold_n_0,,,
spare_c50_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 0 with the core reset,A=net6844 B=eco_drain_status_hold_n_0,Y=eco_drain_status_next_0,,,
spare_c50_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 0 or written bit 4,A1=eco_drain_enable_n_0 A2=eco_write_irq_enable B1=_002444_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_0,,,
spare_c50_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 0 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_0,Y=eco_drain_enable_next_n_0,,,
spare_c50_inv_2,INVx1_ASAP7_75t_R,next drain enable 0,A=eco_drain_enable_next_n_0,Y=eco_drain_enable_next_0,,,
spare_c50_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 0 (inverter with B on the tie),A=eco_drain_enable_n_0 B=spare_c50_low,Y=eco_drain_enable_0,,,
# stream 1 drain flag and enable (cluster c49)
spare_c49_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 1 (drain_status[1]),D=eco_drain_status_next_1,QN=eco_drain_status_n_1,clock_leaf_58_out,,
spare_c49_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 1 (drain_enable[1]),D=eco_drain_enable_next_1,QN=eco_drain_enable_n_1,clock_leaf_58_out,,
spare_c49_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 1,A=eco_drain_status_n_1,Y=eco_drain_status_1,,,
spare_c49_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 1 (IRQ_STATUS write of bit 5),A=eco_write_irq_status_n_w B=_002445_,Y=eco_drain_clear_1,,,
spare_c49_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 1,A=eco_drain_clear_1,Y=eco_drain_clear_n_1,,,
spare_c49_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 1 (idle rise or flag without clear),A1=eco_idle_1 A2=eco_idle_prev_n_1_w B1=eco_drain_status_1 B2=eco_drain_clear_n_1,Y=eco_drain_status_hold_n_1,,,
spare_c49_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 1 with the core reset,A=net6842 B=eco_drain_status_hold_n_1,Y=eco_drain_status_next_1,,,
spare_c49_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 1 or written bit 5,A1=eco_drain_enable_n_1 A2=eco_write_irq_enable B1=_002445_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_1,,,
spare_c49_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 1 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_1,Y=eco_drain_enable_next_n_1,,,
spare_c49_inv_2,INVx1_ASAP7_75t_R,next drain enable 1,A=eco_drain_enable_next_n_1,Y=eco_drain_enable_next_1,,,
spare_c49_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 1 (inverter with B on the tie),A=eco_drain_enable_n_1 B=spare_c49_low,Y=eco_drain_enable_1,,,
# stream 2 drain flag and enable (cluster c51)
spare_c51_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 2 (drain_status[2]),D=eco_drain_status_next_2,QN=eco_drain_status_n_2,clock_leaf_62_out,,
spare_c51_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 2 (drain_enable[2]),D=eco_drain_enable_next_2,QN=eco_drain_enable_n_2,clock_leaf_63_out,,
spare_c51_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 2,A=eco_drain_status_n_2,Y=eco_drain_status_2,,,
spare_c51_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 2 (IRQ_STATUS write of bit 6),A=eco_write_irq_status_n_w B=_002446_,Y=eco_drain_clear_2,,,
spare_c51_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 2,A=eco_drain_clear_2,Y=eco_drain_clear_n_2,,,
spare_c51_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 2 (idle rise or flag without clear),A1=eco_idle_2 A2=eco_idle_prev_n_2_w B1=eco_drain_status_2 B2=eco_drain_clear_n_2,Y=eco_drain_status_hold_n_2,,,
spare_c51_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 2 with the core reset,A=net6844 B=eco_drain_status_hold_n_2,Y=eco_drain_status_next_2,,,
spare_c51_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 2 or written bit 6,A1=eco_drain_enable_n_2 A2=eco_write_irq_enable B1=_002446_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_2,,,
spare_c51_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 2 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_2,Y=eco_drain_enable_next_n_2,,,
spare_c51_inv_2,INVx1_ASAP7_75t_R,next drain enable 2,A=eco_drain_enable_next_n_2,Y=eco_drain_enable_next_2,,,
spare_c51_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 2 (inverter with B on the tie),A=eco_drain_enable_n_2 B=spare_c51_low,Y=eco_drain_enable_2,,,
# stream 3 drain flag (cluster c55) and drain enable (cluster c56)
spare_c55_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 3 (drain_status[3]),D=eco_drain_status_next_3,QN=eco_drain_status_n_3,clock_leaf_79_out,,
spare_c56_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 3 (drain_enable[3]),D=eco_drain_enable_next_3,QN=eco_drain_enable_n_3,clock_leaf_83_out,,
spare_c55_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 3,A=eco_drain_status_n_3,Y=eco_drain_status_3,,,
spare_c55_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 3 (IRQ_STATUS write of bit 7),A=eco_write_irq_status_n_e B=eco_write_data_n_7,Y=eco_drain_clear_3,,,
spare_c55_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 3,A=eco_drain_clear_3,Y=eco_drain_clear_n_3,,,
spare_c55_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 3 (idle rise or flag without clear),A1=net10733 A2=eco_idle_prev_n_3 B1=eco_drain_status_3 B2=eco_drain_clear_n_3,Y=eco_drain_status_hold_n_3,,,
spare_c55_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 3 with the core reset,A=net6926 B=eco_drain_status_hold_n_3,Y=eco_drain_status_next_3,,,
spare_c56_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 3 or written bit 7,A1=eco_drain_enable_n_3 A2=eco_write_irq_enable_e B1=eco_write_data_n_7 B2=eco_write_irq_enable_n_e,Y=eco_drain_enable_mux_3,,,
spare_c56_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 3 without the core reset (inverted),A=net6893 B=eco_drain_enable_mux_3,Y=eco_drain_enable_next_n_3,,,
spare_c56_inv_0,INVx1_ASAP7_75t_R,next drain enable 3,A=eco_drain_enable_next_n_3,Y=eco_drain_enable_next_3,,,
spare_c49_nand2_1,NAND2x1_ASAP7_75t_R,IRQ_ENABLE write strobe (inverter with both inputs joined),A=eco_write_irq_enable_n_w B=eco_write_irq_enable_n_w,Y=eco_write_irq_enable,,,
spare_c51_nand2_1,NAND2x1_ASAP7_75t_R,no IRQ_STATUS read (inverter with both inputs joined),A=_020942_ B=_020942_,Y=eco_address_2_n,,,
spare_c50_nand2_1,NAND2x1_ASAP7_75t_R,no IRQ_ENABLE read (inverter with both inputs joined),A=eco_address_3 B=eco_address_3,Y=eco_address_3_n,,,
# stored idle values of streams 0 and 1, read bits of stream 2, interrupt sum (cluster c53)
spare_c53_flop_0,SDFHx1_ASAP7_75t_R,stored idle value of stream 0 (idle_prev[0]),D=eco_idle_prev_next_0,QN=eco_idle_prev_n_0,clock_leaf_67_out,,
spare_c53_flop_1,SDFHx1_ASAP7_75t_R,stored idle value of stream 1 (idle_prev[1]),D=eco_idle_prev_next_1,QN=eco_idle_prev_n_1,clock_leaf_66_out,,
spare_c53_inv_0,INVx1_ASAP7_75t_R,stream 0 is busy,A=net11314,Y=eco_busy_0,,,
spare_c53_nand2_0,NAND2x1_ASAP7_75t_R,next stored idle value 0 (set by the core reset),A=net6953 B=eco_busy_0,Y=eco_idle_prev_next_0,,,
spare_c53_inv_1,INVx1_ASAP7_75t_R,stream 1 is busy,A=net10676,Y=eco_busy_1,,,
spare_c53_nand2_1,NAND2x1_ASAP7_75t_R,next stored idle value 1 (set by the core reset),A=net6953 B=eco_busy_1,Y=eco_idle_prev_next_1,,,
spare_c53_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 6,A1=eco_address_2_n_e A2=eco_drain_status_n_2 B1=eco_address_3_n_e B2=eco_drain_enable_n_2,Y=eco_drain_read_2,,,
spare_c53_nor2_0,NOR2x1_ASAP7_75t_R,register bit 6 (inverted),A=_033538_ B=eco_drain_read_2,Y=eco_global_word_n_6,,,
spare_c53_inv_2,INVx1_ASAP7_75t_R,register bit 6,A=eco_global_word_n_6,Y=eco_global_word_6,,,
spare_c53_aoi22_0,AOI22x1_ASAP7_75t_R,no enabled drain flag of streams 0 and 1,A1=eco_drain_status_0 A2=eco_drain_enable_0 B1=eco_drain_status_1_e B2=eco_drain_enable_1_e,Y=eco_drain_irq_n_01,,,
spare_c53_nor2_1,NOR2x1_ASAP7_75t_R,no interrupt term of streams 2 and 3 (inverted sum),A=_021109_ B=eco_drain_irq,Y=eco_irq_term_n_23,,,
spare_c53_xnor2_0,XNOR2x1_ASAP7_75t_R,interrupt term of streams 2 and 3 with every drain flag (inverter with B on the tie),A=eco_irq_term_n_23 B=spare_c53_low,Y=eco_irq_term_23,,,
# stored idle values of streams 2 and 3, read bits of stream 3, interrupt sum (cluster c54)
spare_c54_flop_0,SDFHx1_ASAP7_75t_R,stored idle value of stream 2 (idle_prev[2]),D=eco_idle_prev_next_2,QN=eco_idle_prev_n_2,clock_leaf_77_out,,
spare_c54_flop_1,SDFHx1_ASAP7_75t_R,stored idle value of stream 3 (idle_prev[3]),D=eco_idle_prev_next_3,QN=eco_idle_prev_n_3,clock_leaf_74_out,,
spare_c54_inv_0,INVx1_ASAP7_75t_R,stream 2 is idle (the net of the STATUS read carries its busy state),A=net10677,Y=eco_idle_2,,,
spare_c54_nand2_0,NAND2x1_ASAP7_75t_R,next stored idle value 2 (set by the core reset),A=net6940 B=net10677,Y=eco_idle_prev_next_2,,,
spare_c54_nor2_1,NOR2x1_ASAP7_75t_R,stream 3 neither idle nor in the core reset,A=net6840 B=net10733,Y=eco_idle_prev_next_n_3,,,
spare_c54_inv_1,INVx1_ASAP7_75t_R,next stored idle value 3 (set by the core reset),A=eco_idle_prev_next_n_3,Y=eco_idle_prev_next_3,,,
spare_c54_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 7,A1=eco_address_2_n_e A2=eco_drain_status_n_3 B1=eco_address_3_n_e B2=eco_drain_enable_n_3,Y=eco_drain_read_3,,,
spare_c54_nor2_0,NOR2x1_ASAP7_75t_R,register bit 7 (inverted),A=_033539_ B=eco_drain_read_3,Y=eco_global_word_n_7,,,
spare_c54_inv_2,INVx1_ASAP7_75t_R,register bit 7,A=eco_global_word_n_7,Y=eco_global_word_7,,,
spare_c54_aoi22_0,AOI22x1_ASAP7_75t_R,no enabled drain flag of streams 2 and 3,A1=eco_drain_status_2 A2=eco_drain_enable_2 B1=eco_drain_status_3 B2=eco_drain_enable_3,Y=eco_drain_irq_n_23,,,
spare_c54_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 3 (inverter with B on the tie),A=eco_drain_enable_n_3 B=spare_c54_low,Y=eco_drain_enable_3,,,
spare_c54_nand2_1,NAND2x1_ASAP7_75t_R,any enabled drain flag,A=eco_drain_irq_n_01 B=eco_drain_irq_n_23,Y=eco_drain_irq,,,
# read bits of streams 0 and 1 (cluster c48)
spare_c48_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 4,A1=eco_address_2_n A2=eco_drain_status_n_0 B1=eco_address_3_n B2=eco_drain_enable_n_0,Y=eco_drain_read_0,,,
spare_c48_nor2_0,NOR2x1_ASAP7_75t_R,register bit 4 (inverted),A=_033536_ B=eco_drain_read_0,Y=eco_global_word_n_4,,,
spare_c48_inv_0,INVx1_ASAP7_75t_R,register bit 4,A=eco_global_word_n_4,Y=eco_global_word_4,,,
spare_c48_aoi22_0,AOI22x1_ASAP7_75t_R,no IRQ_STATUS or IRQ_ENABLE read of drain bit 5,A1=_020942_ A2=eco_drain_status_1 B1=eco_address_3 B2=eco_drain_enable_1,Y=eco_drain_read_n_1,,,
spare_c48_inv_1,INVx1_ASAP7_75t_R,no STATUS read of enable bit 5,A=_033537_,Y=eco_status_read_n_1,,,
spare_c48_nand2_0,NAND2x1_ASAP7_75t_R,register bit 5,A=eco_status_read_n_1 B=eco_drain_read_n_1,Y=eco_global_word_5,,,
# buffers and re-inverted copies of the nets that reach across the clusters (slew and load)
spare_c52_buf_0,BUFx2_ASAP7_75t_R,IRQ_ENABLE write strobe (inverted) for clusters c49 to c51,A=_017460_,Y=eco_write_irq_enable_n_w,,,
spare_c52_xor2_0,XOR2x1_ASAP7_75t_R,IRQ_ENABLE write strobe (inverted) for cluster c56 (buffer with B on the tie),A=_017460_ B=spare_c52_low,Y=eco_write_irq_enable_n_e,,,
spare_c56_inv_1,INVx1_ASAP7_75t_R,IRQ_ENABLE write strobe for cluster c56,A=eco_write_irq_enable_n_e,Y=eco_write_irq_enable_e,,,
spare_c51_buf_0,BUFx2_ASAP7_75t_R,IRQ_STATUS write strobe (inverted) for clusters c49 to c51,A=_017459_,Y=eco_write_irq_status_n_w,,,
spare_c53_buf_0,BUFx2_ASAP7_75t_R,IRQ_STATUS write strobe (inverted) for cluster c55,A=_017459_,Y=eco_write_irq_status_n_e,,,
spare_c49_buf_0,BUFx2_ASAP7_75t_R,written bit 7 (inverted) towards clusters c55 and c56,A=_002447_,Y=eco_write_data_n_7_a,,,
spare_c54_xor2_0,XOR2x1_ASAP7_75t_R,written bit 7 (inverted) for clusters c55 and c56 (buffer with B on the tie),A=eco_write_data_n_7_a B=spare_c54_low,Y=eco_write_data_n_7,,,
spare_c51_xor2_0,XOR2x1_ASAP7_75t_R,IRQ_ENABLE read decode for clusters c48 and c50 (buffer with B on the tie),A=net3852 B=spare_c51_low,Y=eco_address_3,,,
spare_c52_inv_1,INVx1_ASAP7_75t_R,no IRQ_ENABLE read for clusters c53 and c54,A=net3852,Y=eco_address_3_n_e,,,
spare_c52_inv_0,INVx1_ASAP7_75t_R,no IRQ_STATUS read for clusters c53 and c54,A=_020942_,Y=eco_address_2_n_e,,,
spare_c49_xor2_0,XOR2x1_ASAP7_75t_R,drain flag of stream 1 for cluster c53 (buffer with B on the tie),A=eco_drain_status_1 B=spare_c49_low,Y=eco_drain_status_1_e,,,
spare_c50_buf_0,BUFx2_ASAP7_75t_R,drain enable of stream 1 for cluster c53,A=eco_drain_enable_1,Y=eco_drain_enable_1_e,,,
spare_c52_nand2_1,NAND2x1_ASAP7_75t_R,stream 0 is idle (inverter with both inputs joined) for cluster c50,A=eco_busy_0 B=eco_busy_0,Y=eco_idle_0,,,
spare_c52_nand2_0,NAND2x1_ASAP7_75t_R,stream 1 is idle (inverter with both inputs joined) for cluster c49,A=eco_busy_1 B=eco_busy_1,Y=eco_idle_1,,,
spare_c53_xor2_0,XOR2x1_ASAP7_75t_R,stored idle value of stream 1 (inverted) for cluster c49 (buffer with B on the tie),A=eco_idle_prev_n_1 B=spare_c53_low,Y=eco_idle_prev_n_1_w,,,
spare_c52_aoi22_0,AOI22x1_ASAP7_75t_R,stored idle value of stream 0 towards cluster c50 (inverter with A1 and A2 joined and B on the tie),A1=eco_idle_prev_n_0 A2=eco_idle_prev_n_0 B1=spare_c52_low B2=spare_c52_low,Y=eco_idle_prev_0,,,
spare_c52_nor2_0,NOR2x1_ASAP7_75t_R,stored idle value of stream 0 (inverted) for cluster c50 (inverter with both inputs joined),A=eco_idle_prev_0 B=eco_idle_prev_0,Y=eco_idle_prev_n_0_w,,,
spare_c52_xnor2_0,XNOR2x1_ASAP7_75t_R,stored idle value of stream 2 towards cluster c51 (inverter with B on the tie),A=eco_idle_prev_n_2 B=spare_c52_low,Y=eco_idle_prev_2,,,
spare_c52_nor2_1,NOR2x1_ASAP7_75t_R,stored idle value of stream 2 (inverted) for cluster c51 (inverter with both inputs joined),A=eco_idle_prev_2 B=eco_idle_prev_2,Y=eco_idle_prev_n_2_w,,,
