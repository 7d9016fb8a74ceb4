chain	after	instance
5	u_accumulate.g_lane\[6\].acc_lane_term\[36\]$_DFF_P_	spare_c19_flop_0
5	u_accumulate.g_lane\[6\].acc_ring\[2\]\[35\]$_SDFF_PP0_	spare_c19_flop_1
