instance	cell	cluster	use
spare_c19_buffer_14	BUFx4_ASAP7_75t_L	19	lane 6 clamp, buffered
spare_c19_buffer_15	BUFx4_ASAP7_75t_L	19	lane 6 ring clear, buffered
spare_c12_buffer_15	BUFx4_ASAP7_75t_L	12	lane 6 ring clock enable, buffered
spare_c19_logic_3	NAND2x1_ASAP7_75t_L	19	lane flag set, inverted
spare_c19_logic_7	AOI21x1_ASAP7_75t_L	19	lane flag next state
spare_c19_flop_0	SDFHx1_ASAP7_75t_R	19	lane flag register
spare_c19_buffer_12	INVx2_ASAP7_75t_L	19	lane clear
spare_c19_logic_9	AOI22x1_ASAP7_75t_L	19	result flag select
spare_c19_buffer_13	INVx2_ASAP7_75t_L	19	result flag select, inverted
spare_c19_logic_5	NOR2x1_ASAP7_75t_L	19	result flag next state
spare_c19_flop_1	SDFHx1_ASAP7_75t_R	19	result flag register
spare_c12_logic_8	OAI21x1_ASAP7_75t_L	12	readback bit 16
spare_c12_buffer_12	INVx2_ASAP7_75t_L	12	readback bit 16, inverted
spare_c59_logic_3	NAND2x1_ASAP7_75t_L	59	ID version bit 8
spare_c59_buffer_12	INVx2_ASAP7_75t_L	59	ID version bit 8, inverted
spare_c12_buffer_14	BUFx4_ASAP7_75t_L	12	result flag scan input, hold delay
