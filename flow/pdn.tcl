source flow/settings.tcl
load_views ss
read_db $pnr_dir/2_1_floorplan.odb

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the whole core and the macros, a sparse M7 grid
# joining them to an M8 and M9 mesh that carries only power. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width [dict get $pdn_m5 width] -spacing [dict get $pdn_m5 spacing] -pitch [dict get $pdn_m5 pitch] -offset [dict get $pdn_m5 offset]
add_pdn_stripe -grid core -layer M6 \
  -width [dict get $pdn_m6 width] -spacing [dict get $pdn_m6 spacing] -pitch [dict get $pdn_m6 pitch] -offset [dict get $pdn_m6 offset]
add_pdn_stripe -grid core -layer M7 \
  -width [dict get $pdn_m7 width] -spacing [dict get $pdn_m7 spacing] -pitch [dict get $pdn_m7 pitch] -offset [dict get $pdn_m7 offset]
add_pdn_stripe -grid core -layer M8 \
  -width [dict get $pdn_m8 width] -spacing [dict get $pdn_m8 spacing] -pitch [dict get $pdn_m8 pitch] -offset [dict get $pdn_m8 offset]
add_pdn_stripe -grid core -layer M9 \
  -width [dict get $pdn_m9 width] -spacing [dict get $pdn_m9 spacing] -pitch [dict get $pdn_m9 pitch] -offset [dict get $pdn_m9 offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rule wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the wire check of the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The SRAMs' supply pins are M4 bars across each macro, joined by the M5 straps that pass over them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

run_hook pdn_end
write_db $pnr_dir/2_2_pdn.odb
