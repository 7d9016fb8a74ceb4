source flow/settings.tcl
source flow/repair.tcl

# LOAD
load_views $corners
read_db $pnr_dir/3_place.odb
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts_start

# The tree runs on M5 and above, at about a third of the platform's
# default clock wire resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# CLOCK GATES WITH THEIR SINKS
# Placement leaves many clock gates far from the registers that they clock
# (release 1.1: 24 gates over 80 um from the middle of their registers, the
# farthest 244 um), so the tree runs a long branch of its own from each of
# them. Each gate moves to the middle of its registers before the tree is
# built, and only the gates are legalized. The tree then reaches every gate
# near its registers, and registers of neighbouring gates share more of the
# tree above them.
set gates_moved 0
set gate_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  dict set gate_cells [$inst getName] 1
  incr gates_moved
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $gate_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "clock gates moved to the middle of their registers: $gates_moved"

# SCAN ENABLE TREE
# The tree that placement repair leaves on dft_scan_en still has nets of
# about 50 loads. Every net of it over scan_enable_fanout loads is split
# by location, so that each enable net serves one small area.
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

proc scan_enable_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm dft_scan_en] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split_count 0
foreach net [scan_enable_nets $block] {
  set loads [net_loads $net]
  set groups [expr {int(ceil([llength $loads] / double($scan_enable_fanout)))}]
  if {$groups < 2} {
    continue
  }

  # Columns by x, then runs of scan_enable_fanout by y within a column
  set located {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $x $y $iterm]
  }
  set located [lsort -integer -index 0 $located]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {int(ceil([llength $located] / double($columns)))}]
  for {set start 0} {$start < [llength $located]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $located $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $scan_enable_fanout} {
      set pins {}
      foreach entry [lrange $column $first [expr {$first + $scan_enable_fanout - 1}]] {
        lappend pins [sta::db_to_sta_pin [lindex $entry 2]]
      }
      insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
        -buffer_name scan_enable_buffer -net_name scan_enable_net
      incr split_count
    }
  }
}
set widest 0
set scan_enable_tree [scan_enable_nets $block]
foreach net $scan_enable_tree {
  set widest [expr {max($widest, [llength [net_loads $net]])}]
}
puts "scan enable tree: [llength $scan_enable_tree] nets, widest $widest loads, $split_count buffers added"
if {$widest > 2 * $scan_enable_fanout} {
  error "dft_scan_en tree still has a net of $widest loads"
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked
# about 150 ps ahead of the registers. Take their clock pins off the net
# now and hang them on the nearest leaf of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

if {$spares eq "1"} {
  source flow/spare_clocks.tcl
  set spare_clusters [detach_spare_clocks $block]
}

# CLOCK TREE
# The skew bound also keeps the registers at the ports near the mean
# arrival that the port budgets count from.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -max_skew 30

# SRAM CLOCK PINS ON BUFFERS OF THEIR OWN
# Release 1.1 hung each SRAM clock pin on its nearest leaf. Where that leaf
# lies far along the tree, or also drives a further branch, the SRAM is
# clocked late: in trials of this release's chain order, surfel banks on
# their nearest leaves were clocked 110 to 170 ps after the registers'
# median at SS, and the write data into them took 500 to 1,000 hold
# buffers, since the SRAM views ask 50 ps of hold. Each SRAM clock pin now
# gets a buffer of its own beside it, which drives that pin alone. Its input
# joins the branch of the tree, within sram_clock_reach of the pin, whose
# clock arrival plus the buffer's lies nearest the registers' median less
# sram_clock_lead; each um of new wire counts sram_clock_wire ps.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer_delay 50.0 ;# ps at SS from the branch to the SRAM clock pin (43 to 58 in a trial)
set sram_clock_lead 30.0
set sram_clock_reach 60.0
set sram_clock_wire 1.0

proc clock_branch_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
  return ""
}

estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set register_median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set sram_target [expr {$register_median - $sram_clock_lead}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score -1
  foreach net [clock_branch_nets [$block findNet $root_name]] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set arrival [net_driver_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set distance -1
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      set way [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < 0 || $way < $distance} {
        set distance $way
      }
    }
    set microns [ord::dbu_to_microns $distance]
    if {$microns > $sram_clock_reach} {
      continue
    }
    set score [expr {abs($arrival + $sram_clock_buffer_delay - $sram_target) + $sram_clock_wire * $microns}]
    if {$best_score < 0 || $score < $best_score} {
      set best $net
      set best_score $score
      set best_microns $microns
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no branch of $root_name within $sram_clock_reach um of [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr sram_index
  puts [format "SRAM clock %s on its own buffer from %s, %.1f um away, branch arrival %.1f ps, aim %.1f ps" \
    [[$iterm getInst] getName] [$best getName] $best_microns $best_arrival $sram_target]
}
if {$spares eq "1"} {
  attach_spare_clocks $block $spare_clusters
}
connect_supplies
detailed_placement
estimate_parasitics -placement
foreach entry $macro_clock_pins {
  set iterm [lindex $entry 0]
  puts [format "SRAM clock %s arrives at %.1f ps, the registers' median %.1f ps" [[$iterm getInst] getName] \
    [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] $register_median]
}

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "AFTER TREE"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# STAGE SKEW
if {$stage_clock_delays} {
  source flow/stage_skew.tcl
}

# REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at SS and FF.
# Slew and capacitance are repaired with the scan enable free, so that its
# own nets are counted. Setup is repaired in the functional mode, with scan
# shift off as the constraints hold it. Hold is repaired with the scan
# enable free, so that the shift paths get their hold buffers too. The hold
# margin covers the gap between placement estimates and extraction. The
# SRAM pins' own margin waits for the routed and extracted layout (trim
# and ECO stages), where release 1.1 had 7 of its SRAM pins under it.
set setup_margin 10
set hold_margin 10
# The electrical repair keeps 10% of each slew and capacitance limit in
# hand: the sign-off extraction read a scan enable pin 1.4 ps over its
# 320 ps limit at SS in run 09, where the flow's own read it under.
labelled_repair tree scan-free electrical {
  with_scan_enable_free { repair_design -slew_margin 10 -cap_margin 10 }
}
labelled_repair tree functional setup {
  repair_timing -setup -setup_margin $setup_margin
}
labelled_repair tree scan-free hold {
  with_scan_enable_free {
    with_hold_delay_cells { repair_timing -hold -hold_margin $hold_margin }
  }
}
detailed_placement
check_placement -verbose
connect_supplies
run_hook cts_end
estimate_parasitics -placement

puts "AFTER REPAIR, HOLD WITH SCAN SHIFT FREE"
with_scan_enable_free {
  report_worst_slack -min
  report_tns -min
}
puts "AFTER REPAIR, FUNCTIONAL MODE"
report_clock_skew
report_clock_latency
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}
report_design_area

write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
