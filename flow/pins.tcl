source flow/settings.tcl
load_views ss
read_db $pnr_dir/2_2_pdn.odb

# The cells are not placed yet, so this first pass only fixes the sides. Placement places them again.
source flow/pin_constraints.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

run_hook pins_end
write_db $pnr_dir/2_3_pins.odb
