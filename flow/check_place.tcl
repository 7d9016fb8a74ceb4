source flow/settings.tcl
load_views ss
read_db $pnr_dir/3_place.odb
run_hook check_place_start
read_sdc $sdc_func
set_layer_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
file mkdir $report_dir
set report [open $report_dir/place_checks.txt w]

# CONSTRAINTS
# Every endpoint is timed in the functional mode
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $report $setup_text
if {[regexp {[1-9][0-9]* unconstrained endpoints|unclocked register} $setup_text]} {
  lappend failures "unconstrained endpoints or unclocked registers"
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % round(0.001 * $dbu) || $y % round(0.001 * $dbu)} { lappend failures "macro [$inst getName] is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend failures "macros $name and $other overlap" }
  }
}
puts $report "macros: [llength $macros]"
if {[llength $macros] != 8} { lappend failures "expected 8 macros, found [llength $macros]" }

# SUPPLIES
# Every supply pin is on its net, and each net is one connected grid
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} { puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_supply} { lappend failures "$open_supply unconnected supply pins" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt } message]} {
    lappend failures "supply net $net is not one connected grid: $message"
  }
}

puts $report "failures: [llength $failures]"
foreach failure $failures { puts $report "FAIL $failure" }
close $report
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "placement checks passed"
