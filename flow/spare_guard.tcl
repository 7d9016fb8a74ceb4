source flow/settings.tcl
load_views ss
read_db $pnr_dir/4_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES AFTER THE TREE
# The tree and its repairs may not have sized, moved or removed a spare or left it touchable, and
# every spare flop and clock gate must now hang on its cluster's clock buffer.
set handle [open $report_dir/spare_cells.tsv]
set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set faults {}
set clocked 0
foreach line $lines {
  lassign [split $line "\t"] name cell cluster clock x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    lappend faults "$name resized to [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] at_x at_y
  if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0 || [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name moved or unfixed"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clknet_spare_c$cluster"} {
    lappend faults "$name: clock pin not on its cluster's clock buffer"
    continue
  }
  incr clocked
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "[llength $faults] spares changed by the tree stage"
}
puts "spares unchanged by the tree stage: [llength $lines], $clocked flops and clock gates on their clock buffers"
