source flow/settings.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$pnr_dir/7_final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$pnr_dir/7_final.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$build/views/${design}_stage_slack.txt"}]
# A placed or clock-tree layout (DEF) instead, with placement parasitics,
# and with ideal clocks for a placed one; or a routed layout with SPEF set
set database [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : ""}]
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set inputs [expr {$database eq "" ? [list $netlist $spef $sdc] : [list $database $sdc]}]
if {$database ne "" && [info exists ::env(SPEF)]} {
  lappend inputs $spef
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "FAIL missing input $input"
    exit 1
  }
}

# Stages A1 to A3 end in the SRAM reads and their select, which the stage
# balance leaves aside.
set balanced_stages {0 4 5 6 7 8 9 10 11 12 13 14 15 16}
set spread_limit 100.0
set sram_stages {1 2 3}

# SLOW CORNER
load_views ss
if {$database eq ""} {
  read_verilog $netlist
  link_design $design
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set source "netlist $netlist, parasitics $spef"
} else {
  read_def $database
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(SPEF)]} {
    # A routed layout, with the flow's extraction of it
    read_spef $spef
    set source "layout $database, parasitics $spef, [expr {$ideal ? {ideal} : {propagated}}] clocks"
  } else {
    set_layer_parasitics
    estimate_parasitics -placement
    set source "layout $database, placement parasitics, [expr {$ideal ? {ideal} : {propagated}}] clocks"
  }
}

# WORST SETUP SLACK OF EACH STAGE
# A register belongs to stage K when its own name, after the instance path,
# starts with aK_. Its slack is the one at its data input.
set worst [dict create]
set count [dict create]
set untimed [dict create]
set constant [dict create]
foreach cell [all_registers -cells] {
  set leaf [lindex [split [get_full_name $cell] ./] end]
  if {![regexp {^a(\d+)_} $leaf -> stage]} {
    continue
  }
  set stage [scan $stage %d]
  dict incr count $stage
  set data [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"]
  if {[llength $data] != 1} {
    puts "FAIL register [get_full_name $cell] has no single data input D"
    exit 1
  }
  set slack [get_property $data slack_max]
  if {$slack eq "" || $slack > 1e20} {
    # A register that synthesis kept with a tied input has no path to time
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction==output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict incr constant $stage
    } else {
      dict incr untimed $stage
    }
    continue
  }
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack [get_full_name $data]]
  }
}

set failures {}
set spread_open 0
set lines {}
lappend lines [format "%-6s %9s %8s %8s %12s  %s" stage registers constant untimed slack_ps worst_endpoint]
set balanced {}
foreach stage [lsort -integer [dict keys $count]] {
  set registers [dict get $count $stage]
  set missing [expr {[dict exists $untimed $stage] ? [dict get $untimed $stage] : 0}]
  set tied [expr {[dict exists $constant $stage] ? [dict get $constant $stage] : 0}]
  if {[dict exists $worst $stage]} {
    lassign [dict get $worst $stage] slack endpoint
    set shown [format %.1f $slack]
  } else {
    set slack ""
    set endpoint "-"
    set shown "untimed"
  }
  set role [expr {$stage in $sram_stages ? " (SRAM stage, not balanced)" : ""}]
  lappend lines [format "A%-5d %9d %8d %8d %12s  %s%s" $stage $registers $tied $missing $shown $endpoint $role]
  if {$stage in $balanced_stages} {
    if {$slack eq ""} {
      lappend failures "stage A$stage has no timed register"
    } else {
      dict set balanced $stage $slack
    }
    if {$missing > 0} {
      lappend failures "stage A$stage has $missing untimed registers"
    }
  }
}
foreach stage $balanced_stages {
  if {![dict exists $count $stage]} {
    lappend failures "stage A$stage has no register named a${stage}_"
  }
}

if {[dict size $balanced] > 0} {
  set slacks [dict values $balanced]
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  lappend lines [format "spread over A%s: %.1f ps, limit %.0f ps" [join $balanced_stages ", A"] $spread $spread_limit]
  if {$spread > $spread_limit} {
    lappend failures [format "stage slack spread %.1f ps over %.0f ps" $spread $spread_limit]
    set spread_open 1
  }
}
lappend lines "$source, constraints $sdc, corner ss"

# WORST PATH OF EACH STAGE
# Written as report_checks JSON beside the table, for the breakdown into
# logic, wire and clock arrivals.
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : "[file rootname $table]_paths.json"}]
file mkdir [file dirname $paths]
set json [open $paths w]
puts $json "\{"
set first 1
foreach stage [lsort -integer [dict keys $worst]] {
  set endpoint [lindex [dict get $worst $stage] 1]
  set part "[file rootname $paths]_A$stage.json"
  sta::redirect_file_begin $part
  report_checks -path_delay max -format json -to [get_pins $endpoint] -group_path_count 1
  sta::redirect_file_end
  set handle [open $part]
  set text [read $handle]
  close $handle
  file delete $part
  puts $json "[expr {$first ? {} : {,}}]\"A$stage\": $text"
  set first 0
}
puts $json "\}"
close $json

file mkdir [file dirname $table]
set out [open $table w]
foreach line $lines {
  puts $out $line
  puts $line
}
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $failure"
}
close $out

# An open spread alone exits with 3, so that the views can keep the complete table
if {[llength $failures] == 1 && $spread_open} {
  exit 3
}
if {[llength $failures] > 0} {
  exit 1
}
puts "stage balance check passed"
