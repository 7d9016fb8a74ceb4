source flow/repair.tcl


# LOAD
load_views $corners
read_db $pnr_dir/$stage_input.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook ${stage_name}_start

# The kit's rules hold one RC model, so the routed extraction serves both
# corners. The extraction at the end of this stage times the changed nets
# again.
read_spef $pnr_dir/$stage_input.spef

set block [ord::get_db_block]

# Setup counts in the functional mode. Hold and the electrical limits count
# with the scan enable free: hold takes in the shift paths, and the scan
# enable's own nets, which the functional mode holds constant, are left out
# of the slew and capacitance counts under it, where the sign-off checks
# them in both modes (run 14 left one such pin at 351 ps against 320 ps).
# Hold counts with the SRAM pins' own margin, which the ECO keeps.
proc violation_counts {} {
  set counts [dict create]
  dict set counts setup_wns [worst_slack -max]
  dict set counts setup_tns [total_negative_slack -max]
  with_scan_enable_free {
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts fanout [sta::max_fanout_violation_count]
    with_sram_hold_margin {
      dict set counts hold_wns [worst_slack -min]
      dict set counts hold_tns [total_negative_slack -min]
    }
  }
  return $counts
}

proc print_counts {title counts} {
  puts "$title"
  dict for {name value} $counts {
    puts [format "  %-12s %s" $name $value]
  }
}

set before [violation_counts]
print_counts "BEFORE [string toupper $stage_name]" $before
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_checks -path_delay min_max -group_path_count 5 -format end

# PORT SKEW
# The ECO stage also edits where a port register's clock lies outside the
# port skew window.
set port_outliers {}
if {!$stage_trim} {
  source flow/stage_procs.tcl
  source flow/port_skew.tcl
  set port_outliers [port_skew_outliers $block]
}

# STAGE BALANCE
# The trim stage edits only when the association stages spread over its
# window, and the ECO stage only where a check fails.
set trim_window 80
if {$stage_trim} {
  source flow/stage_procs.tcl
  set stage_spread_before [stage_spread]
  puts [format "association stage spread before this stage: %.1f ps" $stage_spread_before]
  set needed [expr {$stage_spread_before > $trim_window}]
} else {
  set needed [expr {[dict get $before setup_wns] < 0 || [dict get $before hold_wns] < 0
    || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0
    || [llength $port_outliers] > 0}]
}
if {!$needed} {
  puts "$stage_name: nothing to do, the database is kept as it is"
  write_db $pnr_dir/$stage_output.odb
  write_def $pnr_dir/$stage_output.def
  file copy -force $pnr_dir/$stage_input.spef $pnr_dir/$stage_output.spef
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
if {[llength $port_outliers] > 0} {
  pad_scan_hops [move_port_clocks $block $port_outliers]
}

if {$stage_trim} {
  set trim_clocks $stage_clock_delays
  set trim_repair 1
  for {set trim_round 1} {$trim_round <= $trim_rounds} {incr trim_round} {
    source flow/stage_trim.tcl
    if {$highest - $lowest <= $trim_window} {
      break
    }
  }
}

# Each repair runs only where its own check fails, because hold repair
# also pads ends that already meet hold. Hold is judged again after the
# stage trim, whose clock delays can take hold slack. It is judged and
# repaired with no margin but the SRAM pins' own, which first counts here,
# on the extracted wires.
labelled_repair $stage_name scan-free electrical {
  with_scan_enable_free { repair_design -slew_margin 10 -cap_margin 10 }
}
if {[dict get $before setup_wns] < 0} {
  labelled_repair $stage_name functional setup {
    repair_timing -setup -setup_margin 0
  }
}
set hold_after_trim [with_scan_enable_free { with_sram_hold_margin { worst_slack -min } }]
if {$hold_after_trim < 0} {
  labelled_repair $stage_name scan-free hold {
    with_scan_enable_free {
      with_sram_hold_margin {
        with_hold_delay_cells { repair_timing -hold -hold_margin 0 }
      }
    }
  }
} else {
  puts [format "REPAIR SKIPPED stage=%s mode=scan-free kind=hold worst_hold_slack=%.1f" $stage_name $hold_after_trim]
}
if {$stage_trim && $hold_recovery} {
  source flow/hold_recovery.tcl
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
puts "$stage_name: $touched nets changed and are routed again"
global_route -end_incremental -congestion_report_file $pnr_dir/${stage_output}_congestion.rpt

# DETAILED ROUTE
# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the ECO did not touch. The wires of every net on the cells that
# the message names are removed, and the route is run again.
set route_args [list \
  -output_drc $pnr_dir/${stage_output}_drc.rpt \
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
  puts "$stage_name: DRT-1231, wires of $freed nets removed, route again"
}

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose
set antenna_count [check_antennas -report_file $pnr_dir/${stage_output}_antennas.rpt]
puts "antenna violations: $antenna_count"

report_design_area
run_hook ${stage_name}_end

write_db $pnr_dir/$stage_output.odb
write_def $pnr_dir/$stage_output.def

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the writes above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/$stage_output.spef
read_spef $pnr_dir/$stage_output.spef
print_counts "AFTER [string toupper $stage_name]" [violation_counts]

# STAGE TRIM ON THE EXTRACTED WIRES
# Threshold twins alone, so the wires and this extraction stay valid. If
# they cost hold anywhere, they are all taken back. The constraints are
# read again first, because the port budgets count from the mean clock
# arrival, which the stage clock delays have moved.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set trim_edits 0
if {$stage_trim} {
  set trim_clocks 0
  set trim_repair 0
  set trim_window 90
  source flow/stage_trim.tcl
}
proc hold_after_twins {} {
  return [with_scan_enable_free { with_sram_hold_margin { worst_slack -min } }]
}

# The twins on the worst hold path go back, again while hold fails and the path holds twins
proc take_back_path_twins {} {
  set swapped [dict create]
  foreach entry $::trim_swapped {
    dict set swapped [lindex $entry 0] [lindex $entry 1]
  }
  set taken 0
  while {[hold_after_twins] < 0} {
    sta::redirect_string_begin
    with_scan_enable_free { with_sram_hold_margin { report_checks -path_delay min -format json -group_path_count 1 } }
    set text [sta::redirect_string_end]
    set on_path 0
    foreach {match instance} [regexp -all -inline {"instance": "([^"]+)"} $text] {
      if {[dict exists $swapped $instance]} {
        replace_cell [get_cells $instance] [lindex [get_lib_cells */[dict get $swapped $instance]] 0]
        dict unset swapped $instance
        incr on_path
      }
    }
    if {$on_path == 0} {
      break
    }
    incr taken $on_path
  }
  set ::trim_swapped [lmap {instance original} $swapped { list $instance $original }]
  return $taken
}

if {$trim_edits > 0} {
  set hold_after_twins [hold_after_twins]
  if {$hold_after_twins < 0 && $twin_takeback eq "path"} {
    set taken [take_back_path_twins]
    set hold_after_twins [hold_after_twins]
    puts [format "stage trim: %d twins on failing hold paths taken back, hold now %.1f ps" $taken $hold_after_twins]
  }
  if {$hold_after_twins < 0} {
    puts [format "stage trim: hold %.1f ps after the twins, all %d taken back" $hold_after_twins [llength $::trim_swapped]]
    foreach entry [lreverse $::trim_swapped] {
      lassign $entry instance original
      replace_cell [get_cells $instance] [lindex [get_lib_cells */$original] 0]
    }
  } else {
    write_db $pnr_dir/$stage_output.odb
    write_def $pnr_dir/$stage_output.def
    print_counts "AFTER THRESHOLD TWINS" [violation_counts]
  }
}
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_checks -path_delay min_max -group_path_count 5 -format end
