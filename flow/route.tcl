source flow/settings.tcl
source flow/repair.tcl

# LOAD
load_views $corners
read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# LAYERS
# Signals stay on M1 to M7 and M1 is left to the cell pins. M8 and M9
# carry only the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
run_hook route_start

proc count_cells {block master_name} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr count
    }
  }
  return $count
}
set block [ord::get_db_block]
set taps_before [count_cells $block $tap_cell]

# GLOBAL ROUTE
global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt -verbose

# ANTENNAS
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  repair_antennas
  check_placement -verbose
}

# REPAIR ON GLOBAL ROUTES
set setup_margin 10
set hold_margin 10
estimate_parasitics -global_routing
puts "BEFORE REPAIR"
report_tns
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance with the scan enable free, so that its own nets are
# counted; setup in the functional mode; hold with the scan enable free as
# well
global_route -start_incremental
labelled_repair route scan-free electrical {
  with_scan_enable_free { repair_design }
}
labelled_repair route functional setup {
  repair_timing -setup -setup_margin $setup_margin
}
labelled_repair route scan-free hold {
  with_scan_enable_free {
    with_hold_delay_cells { repair_timing -hold -hold_margin $hold_margin }
  }
}
puts "HOLD WITH SCAN SHIFT FREE"
with_scan_enable_free { report_worst_slack -min }
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/5_route_congestion_repair.rpt

estimate_parasitics -global_routing
puts "AFTER REPAIR"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}

# DETAILED ROUTE
detailed_route \
  -output_drc $pnr_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# FILL
# Every row is filled and the taps stay, as the kit's rule deck expects.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

set taps_after [count_cells $block $tap_cell]
if {$taps_after != $taps_before} {
  error "tap cells went from $taps_before to $taps_after"
}
puts "tap cells kept: $taps_after"

set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * double([$site getHeight])}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_fill [expr {100.0 * $cell_area / $row_area}]
puts [format "rows filled: %.3f%%" $row_fill]
if {$row_fill < 99.999} {
  error "rows are not filled: [format %.3f $row_fill]% of the row area holds cells"
}

# CHECKS
set antenna_count [check_antennas -report_file $pnr_dir/5_route_antennas.rpt]
puts "antenna violations: $antenna_count"
report_design_area
run_hook route_end

write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the writes above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/5_route.spef
read_spef $pnr_dir/5_route.spef
puts "EXTRACTED, FUNCTIONAL MODE"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}
puts "EXTRACTED, HOLD WITH SCAN SHIFT FREE"
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -min
  report_tns -min
}
