source flow/settings.tcl
load_views ss
read_verilog $build/synth/$design.v
link_design $design
run_hook floorplan_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
file mkdir $report_dir

# CELL AREA
# Flops are counted at the size of their scan twin, which they take at the end of this stage
set twin_area {}
foreach {plain scan} $scan_twins {
  foreach vt {R L} {
    set master [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "scan twin ${scan}_ASAP7_75t_$vt is missing from the libraries" }
    dict set twin_area ${plain}_ASAP7_75t_$vt [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area 0.0
set macro_area 0.0
set unit_area {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $twin_area $name]} { set area [dict get $twin_area $name] }
  set cell_area [expr {$cell_area + $area}]
  set path [split [string map {\\ {}} [$inst getName]] .]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set report [open $report_dir/area_by_unit.txt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_area]] {
  puts $report [format "%-32s %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-32s %8s %12.1f" "cells with scan twins" "" $cell_area]
puts $report [format "%-32s %8s %12.1f" macros "" $macro_area]
close $report

# CORE OUTLINE
# Width snaps to 0.432 um (sites and M5 tracks), height to 2.16 um (rows and M4 tracks)
if {$core_width_frozen ne ""} {
  set core_width $core_width_frozen
  set core_height $core_height_frozen
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $core_aspect) / 2.16) * 2.16}]
  set core_width [expr {ceil($core_aspect * $core_height / 0.432) * 0.432}]
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site $site_name
source $tracks_script

# MACROS
# Macros are found by their master, and each one's bank number by the first index in its path.
proc bank_number {name} {
  if {[regexp {(?:lane|bank)(\d+)} $name -> number]} { return $number }
  if {[regexp {\[(\d+)\\?\]} $name -> number]} { return $number }
  error "no bank number in macro instance $name"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [bank_number [$inst getName]] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[lmap entry $found { lindex $entry 0 }] ne {0 1 2 3}} {
    error "expected banks 0 to 3 of $master_name, found [lmap entry $found { [lindex $entry 1] getName }]"
  }
  return [lmap entry $found { lindex $entry 1 }]
}

set index_banks [macros_of fakeram7_2048x39]
set surfel_banks [macros_of fakeram_256x128]
set index_width [expr {[[[lindex $index_banks 0] getMaster] getWidth] / double($dbu)}]
set surfel_width [expr {[[[lindex $surfel_banks 0] getMaster] getWidth] / double($dbu)}]
set surfel_height [expr {[[[lindex $surfel_banks 0] getMaster] getHeight] / double($dbu)}]

if {$surfel_stack_pitch + $surfel_height > $core_height} { error "the surfel stacks do not fit the core height" }

# Each macro's left edge snaps up to the site grid, so the row only ever moves east
proc snap_up {value origin grid} { expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid} }

set lower $y0
set upper [expr {$y0 + $surfel_stack_pitch}]
set row {}
lappend row [list [lindex $index_banks 0] {} [lindex $index_orient 0] $index_width $channel_a]
lappend row [list [lindex $index_banks 1] {} [lindex $index_orient 1] $index_width $macro_gap]
lappend row [list [lindex $surfel_banks 0] [lindex $surfel_banks 1] "[lindex $surfel_orient 0] [lindex $surfel_orient 1]" $surfel_width $channel_c]
lappend row [list [lindex $surfel_banks 2] [lindex $surfel_banks 3] "[lindex $surfel_orient 2] [lindex $surfel_orient 3]" $surfel_width $macro_gap]
lappend row [list [lindex $index_banks 2] {} [lindex $index_orient 2] $index_width $channel_b]
lappend row [list [lindex $index_banks 3] {} [lindex $index_orient 3] $index_width 0.0]

set cursor [expr {$x0 + $west_band}]
foreach entry $row {
  lassign $entry bottom top orients width gap
  set x [snap_up $cursor $x0 $site_width]
  place_macro -macro_name [$bottom getName] -location [list $x $lower] -orientation [lindex $orients 0] -exact
  $bottom setPlacementStatus FIRM
  if {$top ne ""} {
    place_macro -macro_name [$top getName] -location [list $x $upper] -orientation [lindex $orients 1] -exact
    $top setPlacementStatus FIRM
  }
  set cursor [expr {$x + $width + $gap}]
}
set east_band [expr {$x1 - $cursor}]
if {$east_band < $east_band_min} {
  error [format "east band of %.2f um is below %.2f um: the core is too narrow for the macro row" $east_band $east_band_min]
}
puts [format "east band %.2f um" $east_band]

# Every macro signal pin must sit on an M4 track (y = 0.012 + 0.048 n)
set off_track 0
foreach inst [concat $index_banks $surfel_banks] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set bbox [$iterm getBBox]
    set center [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {($center - round(0.012 * $dbu)) % round($m4_pitch * $dbu) != 0} { incr off_track }
  }
}
if {$off_track} { error "$off_track macro signal pins are off the M4 tracks" }

# ROWS AND TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

run_hook floorplan_end
write_db $pnr_dir/2_1_floorplan.odb
