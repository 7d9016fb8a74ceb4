source flow/settings.tcl
load_views ss
read_db $pnr_dir/2_floorplan.odb
read_sdc $sdc_func
# The scan enable stays free during layout, so the shift paths and its buffer tree are timed too.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports dft_scan_en]
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place_start

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# SCAN CHAINS
# By location while the placer runs, so that no scan net pulls registers together
set scan_order location
set scan_restitch 0
source flow/scan_stitch.tcl

# PINS
if {$pin_assignment eq ""} {
  source flow/pin_constraints.tcl
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PINS AND PORT BUFFERS
# The pins move once more to where the logic settled, and every port that switches gets a buffer.
# Test mode is held at 0, which would leave its port out.
if {$pin_assignment eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}
unset_case_analysis [get_ports dft_test_mode]
buffer_ports
set_case_analysis 0 [get_ports dft_test_mode]

# The grade's setup repairs remove buffers, a port's among them (surfel_valid in run 20), so the
# nets between the ports and their buffers are kept as they are
if {$grade ne ""} {
  set kept 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set cells [get_cells -quiet -of_objects [concat $loads $drivers]]
    if {[llength $cells] == 1 && [regexp {^(input|output)[0-9]+$} [get_full_name $cells]]} {
      set_dont_touch $net
      incr kept
    }
  }
  puts "port buffers kept: $kept"
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

# SCAN CHAINS BY CLOCK GATE
# The same strips again, with each clock gate's flops together, on the placed cells; the scan
# pins and their port buffers stay. Repair then buffers the longer scan nets.
set scan_order gate
set scan_restitch 1
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
# Pins keep their order, so the placed netlist stays close to synthesis for the equivalence check
repair_timing -setup -setup_margin 0 -skip_pin_swap
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
run_hook place_end

# The placement's repair may put another buffer behind a port, and a net kept by the port buffer's
# name alone is then left free: in round 6 of run 22 the tree stage's setup repair joined a clock
# gate enable to pixel_valid's net behind rebuffer464. The spare flow keeps every net between a port
# and a lone buffer.
if {$spares ne ""} {
  set kept 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    if {[llength $cells] == 1 && [string match BUF* [get_property [get_lib_cells -of_objects $cells] name]]} {
      set_dont_touch $net
      incr kept
    }
  }
  puts "port nets kept behind lone buffers: $kept"
}

# REPORTS
estimate_parasitics -placement
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.txt
report_worst_slack -max > $report_dir/place_summary.txt
report_tns >> $report_dir/place_summary.txt
report_design_area >> $report_dir/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $pnr_dir/3_place.v
