source flow/settings.tcl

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

# CLOCK TREE
# The skew bound also keeps the registers at the ports near the mean
# arrival that the port budgets count from.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -max_skew 30

# SRAM CLOCK PINS BACK ON THE LEAVES
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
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
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each leaf takes one SRAM clock pin at most: four surfel banks on one leaf gave its registers 95 ps
# of clock slew at TT, against the 60 ps limit.
set sram_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance -1
  foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
    if {$leaf in $sram_leaves} {
      continue
    }
    foreach leaf_pin [$leaf getITerms] {
      lassign [$leaf_pin getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend sram_leaves $best
  puts [format "SRAM clock %s on %s, %.1f um from its nearest pin" \
    [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# A leaf that takes an SRAM clock pin also drives that large pin, which left the registers on it at
# 66 ps of clock slew at TT against the 60 ps limit. Its buffer is made the strongest of the tree's.
set sram_leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach leaf [lsort -unique $sram_leaves] {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $sram_leaf_buffer
    }
  }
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
# Setup is repaired in the functional mode, with scan shift off as the
# constraints hold it. Hold is repaired with the scan enable free, so that
# the shift paths get their hold buffers too. The hold margin covers the
# gap between placement estimates and extraction.
set setup_margin 10
set hold_margin 10
# The electrical repair keeps 10% of each slew and capacitance limit in
# hand: the sign-off extraction read a scan enable pin 1.4 ps over its
# 320 ps limit at SS in run 09, where the flow's own read it under.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports dft_scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
run_hook cts_end
estimate_parasitics -placement

puts "AFTER REPAIR, HOLD WITH SCAN SHIFT FREE"
report_worst_slack -min
report_tns -min
set_case_analysis 0 [get_ports dft_scan_en]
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
