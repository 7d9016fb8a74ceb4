source flow/settings.tcl

# LOAD
load_views $corners
read_db $pnr_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook eco_start

# The kit's rules hold one RC model, so the routed extraction serves both
# corners. The extraction at the end of this stage times the changed nets
# again.
read_spef $pnr_dir/5_route.spef

set block [ord::get_db_block]

# Setup and the electrical limits count in the functional mode, and hold
# with the scan enable free as well, which takes in the shift paths.
proc violation_counts {} {
  set counts [dict create]
  dict set counts setup_wns [worst_slack -max]
  dict set counts setup_tns [total_negative_slack -max]
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  unset_case_analysis [get_ports dft_scan_en]
  dict set counts hold_wns [worst_slack -min]
  dict set counts hold_tns [total_negative_slack -min]
  set_case_analysis 0 [get_ports dft_scan_en]
  return $counts
}

proc print_counts {title counts} {
  puts "$title"
  dict for {name value} $counts {
    puts [format "  %-12s %s" $name $value]
  }
}

set before [violation_counts]
print_counts "BEFORE ECO" $before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min_max -group_path_count 5 -format end

# STAGE BALANCE
# The stage trim runs inside the edits below when the association stages
# spread over its window.
source flow/stage_procs.tcl
set stage_spread_before [stage_spread]
puts [format "association stage spread before the ECO: %.1f ps" $stage_spread_before]

set needed [expr {[dict get $before setup_wns] < 0 || [dict get $before hold_wns] < 0
  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0
  || $stage_spread_before > 80}]
if {!$needed} {
  puts "ECO: no violation left after routing, the routed database is kept as it is"
  write_db $pnr_dir/6_eco.odb
  write_def $pnr_dir/6_eco.def
  exit
}

# PIN POSITIONS BEFORE THE EDITS
proc net_pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

set places_before [net_pin_places $block]
set cells_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend cells_before [$inst getName]
  }
}

# EDITS
remove_fillers
global_route -start_incremental

source flow/stage_trim.tcl

# Each repair runs only where its own check fails, because hold repair
# also pads ends that already meet hold. Hold is judged again after the
# stage trim, whose clock delays can take hold slack.
repair_design
if {[dict get $before setup_wns] < 0} {
  repair_timing -setup -setup_margin 0
}
unset_case_analysis [get_ports dft_scan_en]
set hold_after_trim [worst_slack -min]
set_case_analysis 0 [get_ports dft_scan_en]
if {$hold_after_trim < 0} {
  unset_case_analysis [get_ports dft_scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports dft_scan_en]
}

# Only new and resized cells move: the cells that stood before are locked
# while the new ones are legalized. Repair may have replaced some of them,
# so they are looked up by name.
set locked {}
foreach name $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF THE TOUCHED NETS
set places_after [net_pin_places $block]
set touched 0
dict for {name pins} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets changed and are routed again"
global_route -end_incremental -congestion_report_file $pnr_dir/6_eco_congestion.rpt

# DETAILED ROUTE
# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the ECO did not touch. The wires of every net on the cells that
# the message names are removed, and the route is run again.
set route_args [list \
  -output_drc $pnr_dir/6_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
    set inst [$block findInst [string trimright $word :.]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $word]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if {$freed == 0} {
    error "DRT-1231 names no cell of the design: $message"
  }
  puts "ECO: DRT-1231, wires of $freed nets removed, route again"
}

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose
set antenna_count [check_antennas -report_file $pnr_dir/6_eco_antennas.rpt]
puts "antenna violations: $antenna_count"

report_design_area
run_hook eco_end

write_db $pnr_dir/6_eco.odb
write_def $pnr_dir/6_eco.def

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the writes above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/6_eco.spef
read_spef $pnr_dir/6_eco.spef
print_counts "AFTER ECO" [violation_counts]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min_max -group_path_count 5 -format end
