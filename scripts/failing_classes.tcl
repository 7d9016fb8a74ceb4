source flow/settings.tcl

# Setup endpoints at SS under SLACK_MAX (0 ps), classed by the unit and kind of their worst path's
# start and end, on the routed netlist with its SPEF
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$pnr_dir/7_final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$pnr_dir/7_final.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$report_dir/failing_classes.txt"}]
set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
source scripts/final_timing.tcl
require_inputs [list $netlist $spef $sdc]
load_final_timing ss $netlist $sdc $spef

# The unit is the first part of the instance path; a register of an association stage adds aK.
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[.*} $name {} name
    return "port:$name"
  }
  set cell [get_cells -of_objects $pin]
  set name [string map {\\ {}} [get_full_name $cell]]
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  if {[string match fakeram* [get_property $cell ref_name]]} { return "$unit:sram" }
  set leaf [lindex $parts end]
  if {[regexp {^a([0-9]+)_} $leaf -> stage]} { return "$unit:a$stage" }
  return "$unit:reg"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set count [dict create]
set worst [dict create]
set total [dict create]
set all 0
foreach end $ends {
  set slack [get_property $end slack]
  set class "[pin_class [get_property $end startpoint]] -> [pin_class [get_property $end endpoint]]"
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
  dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
  incr all
}

set lines {}
lappend lines [format "%-72s %6s %9s %11s" "start -> end" count worst_ps sum_ps]
foreach class [lsort -command {apply {{a b} { upvar count count; expr {[dict get $count $b] - [dict get $count $a]}}}} [dict keys $count]] {
  lappend lines [format "%-72s %6d %9.1f %11.1f" $class [dict get $count $class] [dict get $worst $class] [dict get $total $class]]
}
lappend lines [format "%-72s %6d" "endpoints with setup slack below $limit ps" $all]
lappend lines "ps at ss; netlist $netlist, parasitics $spef, constraints $sdc"
write_table $table $lines
