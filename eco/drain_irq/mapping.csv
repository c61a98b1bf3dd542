instance,master,function,inputs,output,clock_leaf,chain,position
# cluster c48 (x about 32 um): read bits 4 and 5 (streams 0 and 1); the read decodes arriving from the east
spare_c48_inv_0,INVx1_ASAP7_75t_R,register bit 4,A=eco_global_word_n_4,Y=eco_global_word_4,,,
spare_c48_inv_1,INVx1_ASAP7_75t_R,no STATUS read of enable bit 5,A=_033537_,Y=eco_status_read_n_1,,,
spare_c48_inv_2,INVx1_ASAP7_75t_R,no IRQ_STATUS read for cluster c48,A=eco_address_2_w,Y=eco_address_2_n,,,
spare_c48_nand2_0,NAND2x1_ASAP7_75t_R,register bit 5,A=eco_status_read_n_1 B=eco_drain_read_n_1,Y=eco_global_word_5,,,
spare_c48_nor2_0,NOR2x1_ASAP7_75t_R,register bit 4 (inverted),A=_033536_ B=eco_drain_read_0,Y=eco_global_word_n_4,,,
spare_c48_nor2_1,NOR2x1_ASAP7_75t_R,no IRQ_ENABLE read (inverter with both inputs joined),A=eco_address_3 B=eco_address_3,Y=eco_address_3_n,,,
spare_c48_aoi22_0,AOI22x1_ASAP7_75t_R,no IRQ_STATUS or IRQ_ENABLE read of drain bit 5,A1=eco_address_2_w A2=eco_drain_status_1 B1=eco_address_3 B2=eco_drain_enable_1,Y=eco_drain_read_n_1,,,
spare_c48_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 4,A1=eco_address_2_n A2=eco_drain_status_n_0_r B1=eco_address_3_n B2=eco_drain_enable_n_0,Y=eco_drain_read_0,,,
# cluster c49 (x about 52 um): stream 1: drain flag and enable, its enabled-flag term, the term buffer to cluster c51, the flag copy for the read of bit 4
spare_c49_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 1 (drain_status[1]),D=eco_drain_status_next_1,QN=eco_drain_status_n_1,clock_leaf_58_out,,
spare_c49_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 1 (drain_enable[1]),D=eco_drain_enable_next_1,QN=eco_drain_enable_n_1,clock_leaf_58_out,,
spare_c49_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 1,A=eco_drain_status_n_1,Y=eco_drain_status_1,,,
spare_c49_inv_1,INVx1_ASAP7_75t_R,drain flag 1 not kept (set and cleared or not set),A=eco_drain_keep_1,Y=eco_drain_keep_n_1,,,
spare_c49_inv_2,INVx1_ASAP7_75t_R,next drain enable 1,A=eco_drain_enable_next_n_1,Y=eco_drain_enable_next_1,,,
spare_c49_buf_0,BUFx2_ASAP7_75t_R,drain flag and enable of stream 1 both set (inverted) for cluster c51,A=eco_drain_term_n_1,Y=eco_drain_term_n_1_e,,,
spare_c49_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 1 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_1,Y=eco_drain_enable_next_n_1,,,
spare_c49_nand2_1,NAND2x1_ASAP7_75t_R,drain flag and enable of stream 1 both set (inverted),A=eco_drain_status_1 B=eco_drain_enable_1,Y=eco_drain_term_n_1,,,
spare_c49_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 1 (IRQ_STATUS write of bit 5),A=eco_write_irq_status_n_w B=_002445_,Y=eco_drain_clear_1,,,
spare_c49_nor2_1,NOR2x1_ASAP7_75t_R,drain flag 1 kept (set and not cleared),A=eco_drain_status_n_1 B=eco_drain_clear_1,Y=eco_drain_keep_1,,,
spare_c49_aoi22_0,AOI22x1_ASAP7_75t_R,next drain flag 1: no core reset and an idle rise or a kept flag (A1 and A2 joined),A1=net6842 A2=net6842 B1=eco_drain_keep_n_1 B2=eco_set_n_1_w,Y=eco_drain_status_next_1,,,
spare_c49_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 1 or written bit 5,A1=eco_drain_enable_n_1 A2=eco_write_irq_enable B1=_002445_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_1,,,
spare_c49_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 1 (inverter with B on the tie),A=eco_drain_enable_n_1 B=spare_c49_low,Y=eco_drain_enable_1,,,
spare_c49_xor2_0,XOR2x1_ASAP7_75t_R,drain flag of stream 0 (inverted) for cluster c48 (buffer with B on the tie),A=eco_drain_status_n_0 B=spare_c49_low,Y=eco_drain_status_n_0_r,,,
# cluster c50 (x about 72 um): stream 0: drain flag and enable, its enabled-flag term; the read decodes passed on to cluster c48
spare_c50_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 0 (drain_status[0]),D=eco_drain_status_next_0,QN=eco_drain_status_n_0,clock_leaf_59_out,,
spare_c50_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 0 (drain_enable[0]),D=eco_drain_enable_next_0,QN=eco_drain_enable_n_0,clock_leaf_61_out,,
spare_c50_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 0,A=eco_drain_status_n_0,Y=eco_drain_status_0,,,
spare_c50_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 0,A=eco_drain_clear_0,Y=eco_drain_clear_n_0,,,
spare_c50_inv_2,INVx1_ASAP7_75t_R,next drain enable 0,A=eco_drain_enable_next_n_0,Y=eco_drain_enable_next_0,,,
spare_c50_buf_0,BUFx2_ASAP7_75t_R,IRQ_ENABLE read decode for cluster c48,A=eco_address_3_m,Y=eco_address_3,,,
spare_c50_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 0 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_0,Y=eco_drain_enable_next_n_0,,,
spare_c50_nand2_1,NAND2x1_ASAP7_75t_R,drain flag and enable of stream 0 both set (inverted),A=eco_drain_status_0 B=eco_drain_enable_0,Y=eco_drain_term_n_0,,,
spare_c50_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 0 (IRQ_STATUS write of bit 4),A=eco_write_irq_status_n_w B=_002444_,Y=eco_drain_clear_0,,,
spare_c50_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 0 with the core reset,A=net6844 B=eco_drain_status_hold_n_0,Y=eco_drain_status_next_0,,,
spare_c50_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 0 (idle rise or flag without clear),A1=eco_idle_0 A2=eco_idle_prev_n_0_w B1=eco_drain_status_0 B2=eco_drain_clear_n_0,Y=eco_drain_status_hold_n_0,,,
spare_c50_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 0 or written bit 4,A1=eco_drain_enable_n_0 A2=eco_write_irq_enable B1=_002444_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_0,,,
spare_c50_xnor2_0,XNOR2x1_ASAP7_75t_R,drain enable of stream 0 (inverter with B on the tie),A=eco_drain_enable_n_0 B=spare_c50_low,Y=eco_drain_enable_0,,,
spare_c50_xor2_0,XOR2x1_ASAP7_75t_R,IRQ_STATUS read for cluster c48 (buffer with B on the tie),A=eco_address_2_m B=spare_c50_low,Y=eco_address_2_w,,,
# cluster c51 (x about 92 um): stream 2: drain flag and enable; sum of the terms of streams 0 and 1; the write strobes for clusters c49 to c51
spare_c51_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 2 (drain_status[2]),D=eco_drain_status_next_2,QN=eco_drain_status_n_2,clock_leaf_62_out,,
spare_c51_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 2 (drain_enable[2]),D=eco_drain_enable_next_2,QN=eco_drain_enable_n_2,clock_leaf_63_out,,
spare_c51_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 2,A=eco_drain_status_n_2,Y=eco_drain_status_2,,,
spare_c51_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 2,A=eco_drain_clear_2,Y=eco_drain_clear_n_2,,,
spare_c51_inv_2,INVx1_ASAP7_75t_R,next drain enable 2,A=eco_drain_enable_next_n_2,Y=eco_drain_enable_next_2,,,
spare_c51_buf_0,BUFx2_ASAP7_75t_R,IRQ_STATUS write strobe (inverted) for clusters c49 to c51,A=_017459_,Y=eco_write_irq_status_n_w,,,
spare_c51_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 2 without the core reset (inverted),A=net6904 B=eco_drain_enable_mux_2,Y=eco_drain_enable_next_n_2,,,
spare_c51_nand2_1,NAND2x1_ASAP7_75t_R,enabled drain flag of stream 0 or 1,A=eco_drain_term_n_0 B=eco_drain_term_n_1_e,Y=eco_drain_irq_01,,,
spare_c51_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 2 (IRQ_STATUS write of bit 6),A=eco_write_irq_status_n_w B=_002446_,Y=eco_drain_clear_2,,,
spare_c51_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 2 with the core reset,A=net6844 B=eco_drain_status_hold_n_2,Y=eco_drain_status_next_2,,,
spare_c51_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 2 (idle rise or flag without clear),A1=eco_idle_2 A2=eco_idle_prev_n_2_w B1=eco_drain_status_2 B2=eco_drain_clear_n_2,Y=eco_drain_status_hold_n_2,,,
spare_c51_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 2 or written bit 6,A1=eco_drain_enable_n_2 A2=eco_write_irq_enable B1=_002446_ B2=eco_write_irq_enable_n_w,Y=eco_drain_enable_mux_2,,,
spare_c51_xnor2_0,XNOR2x1_ASAP7_75t_R,IRQ_ENABLE write strobe (inverter with B on the tie),A=eco_write_irq_enable_n_w B=spare_c51_low,Y=eco_write_irq_enable,,,
spare_c51_xor2_0,XOR2x1_ASAP7_75t_R,IRQ_ENABLE read decode towards cluster c48 (buffer with B on the tie),A=net3852 B=spare_c51_low,Y=eco_address_3_m,,,
# cluster c52 (x about 112 um): interrupt sum (streams 2 and 3, the overrun term, the final term into the AO332); decodes, strobes and idle copies passed west
spare_c52_inv_0,INVx1_ASAP7_75t_R,no IRQ_STATUS read for clusters c53 and c54,A=_020942_,Y=eco_address_2_n_e,,,
spare_c52_inv_1,INVx1_ASAP7_75t_R,no IRQ_ENABLE read for clusters c53 and c54,A=net3852,Y=eco_address_3_n_e,,,
spare_c52_inv_2,INVx1_ASAP7_75t_R,IRQ_STATUS read towards cluster c48,A=eco_address_2_n_e,Y=eco_address_2_m,,,
spare_c52_buf_0,BUFx2_ASAP7_75t_R,IRQ_ENABLE write strobe (inverted) for clusters c49 to c51,A=_017460_,Y=eco_write_irq_enable_n_w,,,
spare_c52_nand2_0,NAND2x1_ASAP7_75t_R,no overrun interrupt term of streams 2 and 3 (inverter with both inputs joined),A=_021109_ B=_021109_,Y=eco_overrun_irq_n_23,,,
spare_c52_nand2_1,NAND2x1_ASAP7_75t_R,interrupt term of streams 2 and 3 with every drain flag,A=eco_drain_irq_n B=eco_overrun_irq_n_23,Y=eco_irq_term_23,,,
spare_c52_nor2_0,NOR2x1_ASAP7_75t_R,stored idle value of stream 0 (inverted) for cluster c50 (inverter with both inputs joined),A=eco_idle_prev_0 B=eco_idle_prev_0,Y=eco_idle_prev_n_0_w,,,
spare_c52_nor2_1,NOR2x1_ASAP7_75t_R,stored idle value of stream 2 (inverted) for cluster c51 (inverter with both inputs joined),A=eco_idle_prev_2 B=eco_idle_prev_2,Y=eco_idle_prev_n_2_w,,,
spare_c52_aoi22_0,AOI22x1_ASAP7_75t_R,no enabled drain flag (NOR with A1 and A2 joined and B1 and B2 joined),A1=eco_drain_irq_01 A2=eco_drain_irq_01 B1=eco_drain_irq_23 B2=eco_drain_irq_23,Y=eco_drain_irq_n,,,
spare_c52_oai22_0,OAI22x1_ASAP7_75t_R,enabled drain flag of stream 2 or 3,A1=eco_drain_status_n_2 A2=eco_drain_enable_n_2 B1=eco_drain_status_n_3_w B2=eco_drain_enable_n_3_w,Y=eco_drain_irq_23,,,
spare_c52_xnor2_0,XNOR2x1_ASAP7_75t_R,stored idle value of stream 2 towards cluster c51 (inverter with B on the tie),A=eco_idle_prev_n_2 B=spare_c52_low,Y=eco_idle_prev_2,,,
spare_c52_xor2_0,XOR2x1_ASAP7_75t_R,stream 0 is idle for cluster c50 (buffer with B on the tie),A=net11314 B=spare_c52_low,Y=eco_idle_0,,,
# cluster c53 (x about 132 um): stored idle values of streams 0 and 1; read of bit 6; the strobes passed east; the idle-rise buffer of stream 1
spare_c53_flop_0,SDFHx1_ASAP7_75t_R,stored idle value of stream 0 (idle_prev[0]),D=eco_idle_prev_next_0,QN=eco_idle_prev_n_0,clock_leaf_67_out,,
spare_c53_flop_1,SDFHx1_ASAP7_75t_R,stored idle value of stream 1 (idle_prev[1]),D=eco_idle_prev_next_1,QN=eco_idle_prev_n_1,clock_leaf_66_out,,
spare_c53_inv_0,INVx1_ASAP7_75t_R,stream 0 is busy,A=net11314,Y=eco_busy_0,,,
spare_c53_inv_1,INVx1_ASAP7_75t_R,stream 1 is busy,A=net10676,Y=eco_busy_1,,,
spare_c53_inv_2,INVx1_ASAP7_75t_R,register bit 6,A=eco_global_word_n_6,Y=eco_global_word_6,,,
spare_c53_buf_0,BUFx2_ASAP7_75t_R,no idle rise of stream 1 for cluster c49,A=eco_set_n_1,Y=eco_set_n_1_w,,,
spare_c53_nand2_0,NAND2x1_ASAP7_75t_R,next stored idle value 0 (set by the core reset),A=net6953 B=eco_busy_0,Y=eco_idle_prev_next_0,,,
spare_c53_nand2_1,NAND2x1_ASAP7_75t_R,next stored idle value 1 (set by the core reset),A=net6953 B=eco_busy_1,Y=eco_idle_prev_next_1,,,
spare_c53_nor2_0,NOR2x1_ASAP7_75t_R,register bit 6 (inverted),A=_033538_ B=eco_drain_read_2,Y=eco_global_word_n_6,,,
spare_c53_aoi22_0,AOI22x1_ASAP7_75t_R,stored idle value of stream 0 towards cluster c50 (inverter with A1 and A2 joined and B on the tie),A1=eco_idle_prev_n_0 A2=eco_idle_prev_n_0 B1=spare_c53_low B2=spare_c53_low,Y=eco_idle_prev_0,,,
spare_c53_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 6,A1=eco_address_2_n_e A2=eco_drain_status_n_2 B1=eco_address_3_n_e B2=eco_drain_enable_n_2,Y=eco_drain_read_2,,,
spare_c53_xnor2_0,XNOR2x1_ASAP7_75t_R,IRQ_ENABLE write strobe towards cluster c54 (inverter with B on the tie),A=_017460_ B=spare_c53_low,Y=eco_write_irq_enable_e_m,,,
spare_c53_xor2_0,XOR2x1_ASAP7_75t_R,IRQ_STATUS write strobe (inverted) for cluster c55 (buffer with B on the tie),A=_017459_ B=spare_c53_low,Y=eco_write_irq_status_n_e,,,
# cluster c54 (x about 152 um): stored idle values of streams 2 and 3; read of bit 7; the idle rise of stream 1; the idle copy of stream 2
spare_c54_flop_0,SDFHx1_ASAP7_75t_R,stored idle value of stream 2 (idle_prev[2]),D=eco_idle_prev_next_2,QN=eco_idle_prev_n_2,clock_leaf_77_out,,
spare_c54_flop_1,SDFHx1_ASAP7_75t_R,stored idle value of stream 3 (idle_prev[3]),D=eco_idle_prev_next_3,QN=eco_idle_prev_n_3,clock_leaf_74_out,,
spare_c54_inv_0,INVx1_ASAP7_75t_R,stream 2 is idle (the net of the STATUS read carries its busy state),A=net10677,Y=eco_idle_2_m,,,
spare_c54_inv_1,INVx1_ASAP7_75t_R,next stored idle value 3 (set by the core reset),A=eco_idle_prev_next_n_3,Y=eco_idle_prev_next_3,,,
spare_c54_inv_2,INVx1_ASAP7_75t_R,register bit 7,A=eco_global_word_n_7,Y=eco_global_word_7,,,
spare_c54_buf_0,BUFx2_ASAP7_75t_R,stream 2 is idle for cluster c51,A=eco_idle_2_m,Y=eco_idle_2,,,
spare_c54_nand2_0,NAND2x1_ASAP7_75t_R,next stored idle value 2 (set by the core reset),A=net6940 B=net10677,Y=eco_idle_prev_next_2,,,
spare_c54_nand2_1,NAND2x1_ASAP7_75t_R,no idle rise of stream 1 (idle and stored value not idle),A=net10676 B=eco_idle_prev_n_1,Y=eco_set_n_1,,,
spare_c54_nor2_0,NOR2x1_ASAP7_75t_R,register bit 7 (inverted),A=_033539_ B=eco_drain_read_3,Y=eco_global_word_n_7,,,
spare_c54_nor2_1,NOR2x1_ASAP7_75t_R,stream 3 neither idle nor in the core reset,A=net6840 B=net10733,Y=eco_idle_prev_next_n_3,,,
spare_c54_oai22_0,OAI22x1_ASAP7_75t_R,IRQ_STATUS or IRQ_ENABLE read of drain bit 7,A1=eco_address_2_n_e A2=eco_drain_status_n_3_w B1=eco_address_3_n_e B2=eco_drain_enable_n_3_w,Y=eco_drain_read_3,,,
spare_c54_xnor2_0,XNOR2x1_ASAP7_75t_R,IRQ_ENABLE write strobe (inverted) for cluster c56 (inverter with B on the tie),A=eco_write_irq_enable_e_m B=spare_c54_low,Y=eco_write_irq_enable_n_e,,,
spare_c54_xor2_0,XOR2x1_ASAP7_75t_R,written bit 7 (inverted) for clusters c55 and c56 from the buffered copy of core_wdata[7] (buffer with B on the tie),A=net18903 B=spare_c54_low,Y=eco_write_data_n_7,,,
# cluster c55 (x about 172 um): stream 3: drain flag; its copy to cluster c52
spare_c55_flop_0,SDFHx1_ASAP7_75t_R,drain flag of stream 3 (drain_status[3]),D=eco_drain_status_next_3,QN=eco_drain_status_n_3,clock_leaf_79_out,,
spare_c55_inv_0,INVx1_ASAP7_75t_R,drain flag of stream 3,A=eco_drain_status_n_3,Y=eco_drain_status_3,,,
spare_c55_inv_1,INVx1_ASAP7_75t_R,no clear of drain flag 3,A=eco_drain_clear_3,Y=eco_drain_clear_n_3,,,
spare_c55_buf_0,BUFx2_ASAP7_75t_R,drain flag of stream 3 (inverted) for cluster c52,A=eco_drain_status_n_3,Y=eco_drain_status_n_3_w,,,
spare_c55_nor2_0,NOR2x1_ASAP7_75t_R,clear of drain flag 3 (IRQ_STATUS write of bit 7),A=eco_write_irq_status_n_e B=eco_write_data_n_7,Y=eco_drain_clear_3,,,
spare_c55_nor2_1,NOR2x1_ASAP7_75t_R,next drain flag 3 with the core reset,A=net6926 B=eco_drain_status_hold_n_3,Y=eco_drain_status_next_3,,,
spare_c55_aoi22_0,AOI22x1_ASAP7_75t_R,no set and no kept flag 3 (idle rise or flag without clear),A1=net10733 A2=eco_idle_prev_n_3 B1=eco_drain_status_3 B2=eco_drain_clear_n_3,Y=eco_drain_status_hold_n_3,,,
# cluster c56 (x about 192 um): stream 3: drain enable; its copy to cluster c52
spare_c56_flop_1,SDFHx1_ASAP7_75t_R,drain enable of stream 3 (drain_enable[3]),D=eco_drain_enable_next_3,QN=eco_drain_enable_n_3,clock_leaf_83_out,,
spare_c56_inv_0,INVx1_ASAP7_75t_R,next drain enable 3,A=eco_drain_enable_next_n_3,Y=eco_drain_enable_next_3,,,
spare_c56_inv_1,INVx1_ASAP7_75t_R,IRQ_ENABLE write strobe for cluster c56,A=eco_write_irq_enable_n_e,Y=eco_write_irq_enable_e,,,
spare_c56_buf_0,BUFx2_ASAP7_75t_R,drain enable of stream 3 (inverted) for cluster c52,A=eco_drain_enable_n_3,Y=eco_drain_enable_n_3_w,,,
spare_c56_nand2_0,NAND2x1_ASAP7_75t_R,drain enable 3 without the core reset (inverted),A=net6893 B=eco_drain_enable_mux_3,Y=eco_drain_enable_next_n_3,,,
spare_c56_oai22_0,OAI22x1_ASAP7_75t_R,drain enable 3 or written bit 7,A1=eco_drain_enable_n_3 A2=eco_write_irq_enable_e B1=eco_write_data_n_7 B2=eco_write_irq_enable_n_e,Y=eco_drain_enable_mux_3,,,
