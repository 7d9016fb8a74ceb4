# Metal-only fix on release 1.5's routed layout: the spares below take their new connections, and the
# routing of the changed nets follows in the metal ECO steps. No cell is added, moved or resized.
source flow/settings.tcl

set start_dir $::env(ECO_START_DIR)
set edited_def $::env(ECO_EDITED_DEF)

load_views ss
read_db $start_dir/7_final.odb

# The spares and their tie nets are dont_touch, which the fix lifts for its three clusters and sets
# again at the end
set clusters {c19 c12 c59}
set spare_cells [get_cells [lmap cluster $clusters { string cat spare_${cluster}_* }]]
set tie_nets [get_nets [lmap cluster $clusters { string cat spare_${cluster}_tie_net_* }]]
unset_dont_touch $spare_cells
unset_dont_touch $tie_nets

# UNTIE
# The spare inputs that the fix uses leave their cluster's tie cells
foreach {tie pins} {
  spare_c19_tie_net_0 {spare_c19_logic_3/A spare_c19_logic_3/B spare_c19_flop_0/D spare_c19_flop_0/SI
                       spare_c19_flop_0/SE spare_c19_flop_1/D spare_c19_flop_1/SI spare_c19_flop_1/SE}
  spare_c19_tie_net_1 {spare_c19_logic_7/A1 spare_c19_logic_7/A2 spare_c19_logic_7/B spare_c19_logic_9/A1
                       spare_c19_logic_9/A2 spare_c19_logic_5/A spare_c19_logic_5/B}
  spare_c19_tie_net_2 {spare_c19_buffer_14/A spare_c19_buffer_15/A spare_c19_buffer_12/A spare_c19_logic_9/B1
                       spare_c19_logic_9/B2 spare_c19_buffer_13/A}
  spare_c12_tie_net_1 {spare_c12_logic_8/A1 spare_c12_logic_8/A2 spare_c12_logic_8/B}
  spare_c12_tie_net_2 {spare_c12_buffer_15/A spare_c12_buffer_12/A spare_c12_buffer_14/A}
  spare_c59_tie_net_0 {spare_c59_logic_3/A spare_c59_logic_3/B}
  spare_c59_tie_net_2 {spare_c59_buffer_12/A}
} {
  foreach pin $pins {
    disconnect_pin $tie $pin
  }
}

# LANE FLAG
# Set by lane 6's upper clamp while its ring takes a term, cleared with the ring. The clamp and the
# ring clear each drive the ring's registers, so each gets a buffer beside its driver.
connect_pin u_accumulate._12198_ spare_c19_buffer_14/A
make_net eco_sat_clamp
connect_pin eco_sat_clamp spare_c19_buffer_14/Y
connect_pin eco_sat_clamp spare_c19_logic_3/B

connect_pin net1837 spare_c19_buffer_15/A
make_net eco_sat_ring_clear
connect_pin eco_sat_ring_clear spare_c19_buffer_15/Y
connect_pin eco_sat_ring_clear spare_c19_logic_7/B

connect_pin u_accumulate._10309_ spare_c12_buffer_15/A
make_net eco_sat_ring_enable
connect_pin eco_sat_ring_enable spare_c12_buffer_15/Y
connect_pin eco_sat_ring_enable spare_c19_logic_3/A

make_net eco_sat_set_n
connect_pin eco_sat_set_n spare_c19_logic_3/Y
connect_pin eco_sat_set_n spare_c19_logic_7/A2

make_net eco_sat_lane_next
connect_pin eco_sat_lane_next spare_c19_logic_7/Y
connect_pin eco_sat_lane_next spare_c19_flop_0/D

make_net eco_sat_lane_n
connect_pin eco_sat_lane_n spare_c19_flop_0/QN
connect_pin eco_sat_lane_n spare_c19_logic_7/A1
connect_pin eco_sat_lane_n spare_c19_logic_9/A2

# RESULT FLAG
# Loaded from the lane flag by the lane's clear, which repeats the copy pulse, and cleared by the
# core reset
connect_pin u_accumulate._00007_ spare_c19_buffer_12/A
connect_pin u_accumulate._00007_ spare_c19_logic_9/B1
make_net eco_sat_copy
connect_pin eco_sat_copy spare_c19_buffer_12/Y
connect_pin eco_sat_copy spare_c19_logic_9/A1

make_net eco_sat_select
connect_pin eco_sat_select spare_c19_logic_9/Y
connect_pin eco_sat_select spare_c19_buffer_13/A

make_net eco_sat_select_n
connect_pin eco_sat_select_n spare_c19_buffer_13/Y
connect_pin eco_sat_select_n spare_c19_logic_5/A

connect_pin net3128 spare_c19_logic_5/B
make_net eco_sat_result_next
connect_pin eco_sat_result_next spare_c19_logic_5/Y
connect_pin eco_sat_result_next spare_c19_flop_1/D

make_net eco_sat_result_n
connect_pin eco_sat_result_n spare_c19_flop_1/QN
connect_pin eco_sat_result_n spare_c19_logic_9/B2
connect_pin eco_sat_result_n spare_c12_logic_8/A2

# READBACK BIT 16
# Word 0xB8 bit 16 is 0 today, so the new bit is the old one or (address 0x38 and the result flag).
# The inverter into the readback register stays and takes the new bit inverted.
disconnect_pin u_reg_file._04405_ {u_reg_file._08040_/A}
connect_pin u_reg_file._04405_ spare_c12_logic_8/B
connect_pin u_reg_file._01808_ spare_c12_logic_8/A1
make_net eco_sat_bit16
connect_pin eco_sat_bit16 spare_c12_logic_8/Y
connect_pin eco_sat_bit16 spare_c12_buffer_12/A
make_net eco_sat_bit16_n
connect_pin eco_sat_bit16_n spare_c12_buffer_12/Y
connect_pin eco_sat_bit16_n {u_reg_file._08040_/A}

# ID VERSION BIT 8
disconnect_pin u_reg_file._04735_ {u_reg_file._08370_/A}
connect_pin u_reg_file._04735_ spare_c59_logic_3/A
connect_pin u_reg_file._01746_ spare_c59_logic_3/B
make_net eco_sat_version
connect_pin eco_sat_version spare_c59_logic_3/Y
connect_pin eco_sat_version spare_c59_buffer_12/A
make_net eco_sat_version_n
connect_pin eco_sat_version_n spare_c59_buffer_12/Y
connect_pin eco_sat_version_n {u_reg_file._08370_/A}

# SCAN
# Both flops join chain 5 where it passes the lane, and take the scan enable of their neighbours
disconnect_pin u_accumulate._00284_ {u_accumulate.g_lane\[6\].acc_lane_term\[34\]$_DFF_P_/SI}
connect_pin u_accumulate._00284_ spare_c19_flop_0/SI
connect_pin eco_sat_lane_n {u_accumulate.g_lane\[6\].acc_lane_term\[34\]$_DFF_P_/SI}

disconnect_pin _2581_ {u_accumulate.g_lane\[6\].acc_ring\[3\]\[6\]$_SDFF_PP0_/SI}
# The result flag's clock comes later than the ring's, so its scan input goes out to a buffer of
# cluster 12 and back for hold at FF (-3.2 ps without it)
connect_pin _2581_ spare_c12_buffer_14/A
make_net eco_sat_result_scan
connect_pin eco_sat_result_scan spare_c12_buffer_14/Y
connect_pin eco_sat_result_scan spare_c19_flop_1/SI
connect_pin eco_sat_result_n {u_accumulate.g_lane\[6\].acc_ring\[3\]\[6\]$_SDFF_PP0_/SI}

connect_pin net13220 spare_c19_flop_0/SE
connect_pin net13220 spare_c19_flop_1/SE

set_dont_touch $spare_cells
set_dont_touch $tie_nets
write_def $edited_def
