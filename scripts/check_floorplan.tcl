source flow/settings.tcl
source flow/stage_procs.tcl

# STAGE=final reads a final layout, whose fill and decap cells take the rows that the band density
# judges on a placed layout. The density is then only reported, and every other rule stays.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {place final}} {
  puts "FAIL unknown STAGE '$stage', not place or final"
  exit 1
}
set stage_defs {place 3_place.def final 7_final.def}
set stage_reports {place floorplan_check.txt final floorplan_check_final.txt}
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$pnr_dir/[dict get $stage_defs $stage]"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/[dict get $stage_reports $stage]"}]
if {![file exists $def_file]} {
  puts "FAIL missing [expr {$stage eq "place" ? "placed design" : "final layout"}] $def_file"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set lines {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc note {text} {
  global lines
  lappend lines $text
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc layer_range {range} {
  if {![regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
    error "layer range '$range' is not of the form Mn-Mm"
  }
  list $low $high
}

# SETTINGS AGAINST THE TARGETS
set target_index_orient {MY R0 MY R0}
set target_surfel_orient {MY R180 R0 MX}
# Macro obstructions cover M1 to M4, and the technology's M4 spacing table
# asks 72 nm beside wide metal, so no two macros may stand closer.
set macro_spacing 0.072
set target_utilization 0.54
set target_band_density 0.65
set target_chains 8

if {$core_utilization != $target_utilization} {
  fail "settings: starting utilization $core_utilization, target $target_utilization"
}
if {$core_aspect < 1.1 || $core_aspect > 1.4} {
  fail "settings: core aspect $core_aspect outside 1.1 to 1.4"
}
if {$index_orient ne $target_index_orient} {
  fail "settings: index bank orientations $index_orient, target $target_index_orient"
}
if {$surfel_orient ne $target_surfel_orient} {
  fail "settings: surfel bank orientations $surfel_orient, target $target_surfel_orient"
}
if {$pin_layers_horizontal ne {M4 M6} || $pin_layers_vertical ne {M5 M7}} {
  fail "settings: pin layers $pin_layers_horizontal / $pin_layers_vertical, target M4 M6 / M5 M7"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [layer_range $range] low high
  if {$low < 1 || $high > 7} {
    fail "settings: $name layers $range leave M1 to M7"
  }
}
if {$scan_chains != $target_chains} {
  fail "settings: $scan_chains scan chains, target $target_chains"
}
if {$macro_halo <= 0} {
  fail "settings: no keep-out around the macros"
}
note "settings: utilization $core_utilization, aspect $core_aspect, signals $signal_layers, clocks $clock_layers, halo $macro_halo um"

# MACROS
# A macro's bank number is the first index after lane or bank in its path.
proc bank_number {name} {
  if {[regexp {(?:lane|bank)(\d+)} $name -> number]} {
    return $number
  }
  if {[regexp {\[(\d+)\\?\]} $name -> number]} {
    return $number
  }
  return ""
}

set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -- $master {
    fakeram7_2048x39 { set kind IB }
    fakeram_256x128 { set kind SB }
    default {
      fail "unexpected macro [$inst getName] ($master)"
      continue
    }
  }
  set number [bank_number [$inst getName]]
  if {$number eq "" || [dict exists $banks $kind$number]} {
    fail "macro [$inst getName] has no bank number of its own"
    continue
  }
  dict set banks $kind$number $inst
}
set expected_banks {IB0 IB1 IB2 IB3 SB0 SB1 SB2 SB3}
if {[lsort [dict keys $banks]] ne $expected_banks} {
  fail "macros found: [lsort [dict keys $banks]], expected $expected_banks"
}

set target_orient [dict create]
foreach number {0 1 2 3} {
  dict set target_orient IB$number [lindex $target_index_orient $number]
  dict set target_orient SB$number [lindex $target_surfel_orient $number]
}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  note [format "%-4s %-28s %-5s x %8.3f y %8.3f" $bank [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
  if {$orient ne [dict get $target_orient $bank]} {
    fail "$bank [$inst getName] is $orient, target [dict get $target_orient $bank]"
  }
}

if {[lsort [dict keys $banks]] eq $expected_banks} {
  proc box_of {bank} {
    global banks
    [dict get $banks $bank] getBBox
  }

  # One row west to east: IB0, IB1, SB0 under SB1, SB2 under SB3, IB2, IB3
  set order {IB0 IB1 SB0 SB2 IB2 IB3}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set west [box_of [lindex $order [expr {$i - 1}]]]
    set east [box_of [lindex $order $i]]
    if {[$west xMax] > [$east xMin]} {
      fail "[lindex $order [expr {$i - 1}]] does not lie west of [lindex $order $i]"
    }
  }
  foreach bank {IB0 IB1 IB2 IB3 SB0 SB2} {
    set distance [um [expr {[[box_of $bank] yMin] - [$core yMin]}]]
    if {abs($distance) > 1e-6} {
      fail [format "%s stands %.3f um above the south core edge" $bank $distance]
    }
  }
  foreach {lower upper} {SB0 SB1 SB2 SB3} {
    if {[[box_of $upper] xMin] != [[box_of $lower] xMin] || [[box_of $upper] yMin] <= [[box_of $lower] yMin]} {
      fail "$upper does not stand over $lower in one column"
    }
  }

  # Gaps between every pair of macros
  set names [lsort [dict keys $banks]]
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      set a [box_of $first]
      set b [box_of $second]
      set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      set gap [um [expr {max($gap_x, $gap_y)}]]
      if {$gap < $macro_spacing - 1e-6} {
        fail [format "%s and %s stand %.3f um apart, their M4 obstructions need %.3f" $first $second $gap $macro_spacing]
      }
    }
  }
}

# MACRO PINS ON TRACKS
proc on_track {grid vertical center} {
  set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $count} {incr i} {
    if {$vertical} {
      lassign [$grid getGridPatternX $i] origin lines step
    } else {
      lassign [$grid getGridPatternY $i] origin lines step
    }
    set offset [expr {$center - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

set pins_checked 0
set pins_off 0
dict for {bank inst} $banks {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      fail "no tracks on [$layer getName] for [$inst getName]/[$mterm getName]"
      continue
    }
    set box [$iterm getBBox]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    incr pins_checked
    if {![on_track $grid $vertical $center]} {
      incr pins_off
      if {$pins_off <= 10} {
        note "off track: [$inst getName]/[$mterm getName] on [$layer getName]"
      }
    }
  }
}
note "macro signal pins: $pins_checked checked, $pins_off off their tracks"
if {$pins_off > 0} {
  fail "$pins_off macro signal pins are off the tracks of their layer"
}

# KEEP-OUTS
# No row and no cell may come within the flow's halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr intrusions
      note "row [$row getName] enters the keep-out of $bank"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set c [$other getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr intrusions
      if {$intrusions <= 10} {
        note "cell [$other getName] enters the keep-out of $bank"
      }
    }
  }
}
if {$intrusions > 0} {
  fail "$intrusions rows or cells inside the macro keep-outs"
}

# BAND DENSITY
# Bands lie between the macro columns, from the south core edge to the top
# of the row, and the north strip spans the core above it. Free area is
# the row area inside a band.
if {[lsort [dict keys $banks]] eq $expected_banks} {
  set row_top 0
  dict for {bank inst} $banks {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
  set bands [list \
    west [list [$core xMin] [[box_of IB0] xMin]] \
    channel_a [list [[box_of IB0] xMax] [[box_of IB1] xMin]] \
    channel_c [list [[box_of SB0] xMax] [[box_of SB2] xMin]] \
    channel_b [list [[box_of IB2] xMax] [[box_of IB3] xMin]] \
    east [list [[box_of IB3] xMax] [$core xMax]]]
  set regions {}
  foreach {name span} $bands {
    lassign $span x0 x1
    lappend regions $name [list $x0 [$core yMin] $x1 $row_top]
  }
  lappend regions north [list [$core xMin] $row_top [$core xMax] [$core yMax]]

  set cells {}
  set fill_cells_left_out 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {$stage eq "final" && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr fill_cells_left_out
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$box getDX]) * [$box getDY]}]]
  }
  note [format "%-10s %9s %9s %12s %12s %8s" band width_um height_um cells_um2 free_um2 density]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
      set r [$row getBBox]
      set dx [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
      set dy [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free + double($dx) * $dy}]
      }
    }
    set used 0.0
    foreach cell $cells {
      lassign $cell x y area
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used [expr {$used + $area}]
      }
    }
    set scale [expr {double($dbu) * $dbu}]
    if {$free <= 0} {
      fail "band $name has no free area"
      continue
    }
    set density [expr {$used / $free}]
    note [format "%-10s %9.2f %9.2f %12.1f %12.1f %7.1f%%" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
      [expr {$used / $scale}] [expr {$free / $scale}] [expr {100 * $density}]]
    if {$stage eq "place" && $density > $target_band_density} {
      fail [format "band %s is %.1f%% full, limit %.0f%%" $name [expr {100 * $density}] [expr {100 * $target_band_density}]]
    }
  }
  if {$stage eq "final"} {
    note [format "band density reported, not judged: the %.0f%% limit holds for the placed layout, and a final layout adds the tree, the repairs and hold buffers (its %d fill and decap cells are left out above)" \
      [expr {100 * $target_band_density}] $fill_cells_left_out]
  }
}

# PIN SIDES
proc pin_side {name} {
  if {[string match surfel_* $name] || [string match pixel_* $name] || $name eq "map_ready"} {
    return west
  }
  if {[string match pair_* $name]} {
    return east
  }
  if {[string match reg_* $name] || [string match dft_* $name] || $name in {clk cfg_clk rst_n cfg_rst_n}} {
    return north
  }
  return ""
}

set side_layers {west {M4 M6} east {M4 M6} north {M5 M7}}
set pins_seen 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $name]
  if {$side eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin shape"
    continue
  }
  incr pins_seen
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found ""
      if {[$box xMin] <= [$die xMin]} {
        set found west
      } elseif {[$box xMax] >= [$die xMax]} {
        set found east
      } elseif {[$box yMax] >= [$die yMax]} {
        set found north
      } elseif {[$box yMin] <= [$die yMin]} {
        set found south
      }
      if {$found ne $side} {
        fail "port $name is on the [expr {$found eq "" ? "inside" : $found}] edge, the plan puts it $side"
      }
      if {$layer ni [dict get $side_layers $side]} {
        fail "port $name is on $layer, the $side edge takes [dict get $side_layers $side]"
      }
    }
  }
}
note "ports checked: $pins_seen"

# SCAN CHAINS
# The next scan input on a net, through buffers and inverters that scan
# repair may have put on the way
proc next_scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "dft_scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain: no port dft_scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set flops {}
  set clocks {}
  set ended ""
  while {1} {
    set loads [next_scan_loads $net]
    set scan_flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $scan_flops] > 1} {
      fail "chain $chain branches after [llength $flops] flops"
      break
    }
    if {[llength $scan_flops] == 0} {
      set ended [lindex $ports 0 1]
      break
    }
    set flop [lindex $scan_flops 0 1]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    lappend flops $flop
    lassign [clock_origin [$flop findITerm CLK] 1] kind clock
    if {$kind ne "port"} {
      set clock ""
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at the open output of [$flop getName]"
      break
    }
  }
  note [format "chain %d: %5d flops, clocks %s, ends at %s" $chain [llength $flops] $clocks $ended]
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flop"
  }
  if {$ended ne "dft_scan_out\[$chain\]"} {
    fail "chain $chain ends at '$ended', not at dft_scan_out\[$chain\]"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk cfg_clk}} {
    fail "chain $chain is clocked by '$clocks'"
  }
  if {[llength $flops] > 0 && [string match *stage1* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}

# Spare flops stay off the chains. Only a flop of the spare list whose data, scan input and scan
# enable are tied and whose output is open is exempt.
proc tied_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc open_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set spare_list [dict create]
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {![file exists $::env(SPARE_LIST)]} {
    fail "missing spare list $::env(SPARE_LIST)"
  } else {
    set handle [open $::env(SPARE_LIST)]
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
      dict set spare_list [lindex [split $line "\t"] 0] 1
    }
    close $handle
  }
}

# Spares that a metal fix wired in lose the exemption, and a used spare flop counts as functional
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {![file exists $::env(USED_SPARES)]} {
    fail "missing used spare list $::env(USED_SPARES)"
  } else {
    set handle [open $::env(USED_SPARES)]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex [split [lindex $rows 0] "\t"] 0] ne "instance"} {
      fail "used spare list $::env(USED_SPARES) has no instance column first"
    }
    foreach line [lrange $rows 1 end] {
      set name [lindex [split $line "\t"] 0]
      lappend used_spares $name
      dict unset spare_list $name
    }
    if {[llength $used_spares] == 0} {
      fail "used spare list $::env(USED_SPARES) lists no spare"
    }
  }
}
set used_flops {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "used spare $name is not in the layout"
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    if {[dict exists $chained $name]} {
      lappend used_flops "$name on chain [dict get $chained $name]"
    } else {
      lappend used_flops "$name on no chain"
    }
  }
}
if {[llength $used_spares] > 0} {
  note "used spares: [llength $used_spares], their flops [expr {[llength $used_flops] ? [join $used_flops {, }] : {none}}]"
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[dict exists $spare_list [$inst getName]] && ![dict exists $chained [$inst getName]]
      && [tied_pin $inst D] && [tied_pin $inst SI] && [tied_pin $inst SE] && [open_pin $inst QN]} {
    incr spare_flops
  } elseif {[$inst findITerm SI] eq "NULL"} {
    incr plain_flops
  } elseif {![dict exists $chained [$inst getName]]} {
    incr scan_flops
    if {$scan_flops <= 10} {
      note "scan flop on no chain: [$inst getName]"
    }
  }
}
note "flops off the chains: $scan_flops scan flops, $plain_flops without scan, $spare_flops listed spares with tied inputs and open outputs"
if {$scan_flops > 0 || $plain_flops > 0} {
  fail "$scan_flops scan flops are on no chain and $plain_flops flops have no scan input"
}

# REPORT
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "floorplan check of $def_file"
foreach line $lines {
  puts $out $line
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
foreach line $lines {
  puts $line
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check failed: [llength $failures] faults, see $report_file"
  exit 1
}
puts "floorplan check passed"
