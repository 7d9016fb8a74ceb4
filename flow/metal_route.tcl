# Routes the nets of a metal-only change in a scratch layout whose other nets are all special, so no
# other wire can move. Read from DEF, since the routed database cannot be edited this way.
source flow/settings.tcl

set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set eco_layers $::env(ECO_LAYERS)

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $scratch_def

# ROUTE
# Only the change's own layers, without timing and without antenna repair, which could add cells
set_routing_layers -signal $eco_layers
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] -top_routing_layer [lindex [split $eco_layers -] 1] \
  -no_timing -skip_antennas -output_drc $build/reports/metal_eco_drc.rpt
write_def $routed_def
