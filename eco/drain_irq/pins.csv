instance,pin,old_net,new_net,reason
u_config.global_pick[4]$_DFF_P_,D,_033536_,eco_global_word_4,register bit 4 takes drain flag and enable 0 in IRQ_STATUS and IRQ_ENABLE
u_config.global_pick[5]$_DFF_P_,D,_033537_,eco_global_word_5,register bit 5 takes drain flag and enable 1
u_config.global_pick[6]$_DFF_P_,D,_033538_,eco_global_word_6,register bit 6 takes drain flag and enable 2
u_config.global_pick[7]$_DFF_P_,D,_033539_,eco_global_word_7,register bit 7 takes drain flag and enable 3
_079181_,C2,_021109_,eco_irq_term_23,the interrupt sum takes every enabled drain flag beside the overrun terms of streams 2 and 3
u_config.global_pick[25]$_DFF_P_,D,net11536,net8557,CAPABILITY version 2: bit 25 takes the decode of address 0x000
u_config.global_pick[24]$_DFF_P_,D,net8557,net11536,CAPABILITY version 2: bit 24 takes the tie of bit 25
