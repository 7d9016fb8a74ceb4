source flow/settings.tcl
load_views ss
read_db $pnr_dir/4_cts.odb
read_sdc $sdc_func
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The route stage's global route again, with its guides written for the usage by tile
global_route
write_guides $::env(GUIDES)
