source flow/settings.tcl
source flow/stage_procs.tcl

# SCAN HOPS AND CLOCK INSERTION BY CLOCK GATE
# Reads a layout (DEF, with the flow's extraction when SPEF is set, else
# placement parasitics) and the chain record, at one corner a session.
#  - Every hop of every chain, from a flop's output to the next flop's scan
#    input, is classed by where the two flops hang on the clock tree: on the
#    same leaf net, under the same clock gate on different leaves, or across
#    gates. The buffers on the hop (traced back from the scan input to the
#    flop before it) are counted, the hold repair's own (holdN) apart.
#  - The clock insertion of the clk registers is given by clock gate group:
#    the nearest clock gate above a register's leaf, or the root.
# Exit 1 on a missing input, a hop that does not trace back to the flop
# before it, or a register without a clock arrival.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$pnr_dir/7_final.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set chains_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$report_dir/scan_chains.tsv"}]
set out_prefix [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$report_dir/scan_hops"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
foreach input [concat [list $layout $chains_file $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $input]} {
    puts "FAIL missing input $input"
    exit 1
  }
}

load_views $corner
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics $spef"
} else {
  # The flow's estimate: clock wires on M5, as the tree stage sets them
  set_layer_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics, clock wires on M5"
}
# The clock gates pass their clocks with the scan enable either way; it is
# left free as in the flow's hold repair.
if {[llength [get_ports -quiet dft_scan_en]]} {
  unset_case_analysis [get_ports dft_scan_en]
}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK GATE OF A CLOCK PIN
# The nearest clock gate (ICG) above a clock pin, or the clock port's name
# at the root, looked up once for each leaf net
proc gate_of {iterm} {
  global gate_memo
  set name [[$iterm getNet] getName]
  if {![info exists gate_memo($name)]} {
    lassign [clock_origin $iterm] kind found
    switch $kind {
      gate { set gate_memo($name) [$found getName] }
      port { set gate_memo($name) "root:$found" }
      cell { set gate_memo($name) "other:[$found getName]" }
      default { set gate_memo($name) "undriven:$name" }
    }
  }
  return $gate_memo($name)
}

# CHAINS
set chain_order [dict create]
set handle [open $chains_file]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain position clock instance
  dict lappend chain_order $chain $instance
}
close $handle

proc pin_arrival {iterm kind} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  set value [get_property $pin $kind]
  if {$value eq "" || abs($value) > 1e20} {
    puts "FAIL no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  return $value
}

set hops [open ${out_prefix}_$corner.tsv w]
puts $hops "chain\tposition\tclass\tlaunch_gate\tcapture_gate\thold_buffers\tother_buffers\tcapture_minus_launch_ps"
array set class_hops {}
array set class_hold {}
array set class_other {}
array set class_with {}
array set class_skew_sum {}
array set class_skew_max {}
set classes {"same leaf" "same gate, other leaf" "across gates" "from scan-in port"}
foreach class $classes {
  set class_hops($class) 0
  set class_hold($class) 0
  set class_other($class) 0
  set class_with($class) 0
  set class_skew_sum($class) 0.0
  set class_skew_max($class) -1e9
}
set crossings_later 0
dict for {chain order} $chain_order {
  set previous ""
  set position 0
  foreach name $order {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      puts "FAIL chain $chain position $position: no instance $name in the layout"
      exit 1
    }
    # Trace back from the scan input to the flop before it, or to the port
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      puts "FAIL chain $chain position $position: scan input of $name is not connected"
      exit 1
    }
    set hold_count 0
    set other_count 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        if {$previous ne "" || [llength [$net getBTerms]] == 0} {
          puts "FAIL chain $chain position $position: scan input of $name traces to [$net getName], not to the flop before it"
          exit 1
        }
        break
      }
      set inst [$driver getInst]
      if {$previous ne "" && $inst eq $previous} {
        break
      }
      set master [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if {![regexp {^(BUF|HB|INV)} $master] || $input eq "NULL"} {
        puts "FAIL chain $chain position $position: scan input of $name reaches [$inst getName] ($master)"
        exit 1
      }
      if {[string match hold* [$inst getName]]} {
        incr hold_count
      } else {
        incr other_count
      }
      set net [$input getNet]
    }
    set capture_clock [[$flop findITerm CLK] getNet]
    set capture_gate [gate_of [$flop findITerm CLK]]
    if {$previous eq ""} {
      set class "from scan-in port"
      set launch_gate "-"
      set skew 0.0
    } else {
      set launch_clock [[$previous findITerm CLK] getNet]
      set launch_gate [gate_of [$previous findITerm CLK]]
      if {$launch_clock eq $capture_clock} {
        set class "same leaf"
      } elseif {$launch_gate eq $capture_gate} {
        set class "same gate, other leaf"
      } else {
        set class "across gates"
      }
      set skew [expr {[pin_arrival [$flop findITerm CLK] arrival_max_rise] - [pin_arrival [$previous findITerm CLK] arrival_max_rise]}]
      if {$class eq "across gates" && $skew > 0} {
        incr crossings_later
      }
    }
    incr class_hops($class)
    incr class_hold($class) $hold_count
    incr class_other($class) $other_count
    if {$hold_count > 0} {
      incr class_with($class)
    }
    set class_skew_sum($class) [expr {$class_skew_sum($class) + $skew}]
    set class_skew_max($class) [expr {max($class_skew_max($class), $skew)}]
    puts $hops [format "%s\t%d\t%s\t%s\t%s\t%d\t%d\t%.1f" $chain $position $class $launch_gate $capture_gate $hold_count $other_count $skew]
    set previous $flop
    incr position
  }
}
close $hops

set lines {}
lappend lines "SCAN HOPS BY CLOCK TREE CLASS ($corner; capture minus launch is the late clock arrival at the capturing flop less that at the launching one)"
lappend lines [format "%-24s %6s %9s %12s %13s %10s %10s" class hops "with hold" "hold bufs" "other bufs" "mean ps" "max ps"]
set total_hops 0
set total_hold 0
foreach class $classes {
  set count $class_hops($class)
  incr total_hops $count
  incr total_hold $class_hold($class)
  set mean [expr {$count ? $class_skew_sum($class) / $count : 0.0}]
  set highest [expr {$count ? $class_skew_max($class) : 0.0}]
  lappend lines [format "%-24s %6d %9d %12d %13d %10.1f %10.1f" $class $count $class_with($class) $class_hold($class) $class_other($class) $mean $highest]
}
lappend lines [format "%-24s %6d %9s %12d" all $total_hops "" $total_hold]
lappend lines "crossings between gates with the capture clock later: $crossings_later of $class_hops(across gates)"

# INSERTION BY CLOCK GATE GROUP
array set group_count {}
array set group_low {}
array set group_high {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set group [gate_of $iterm]
  set low [pin_arrival $iterm arrival_min_rise]
  set high [pin_arrival $iterm arrival_max_rise]
  if {![info exists group_count($group)]} {
    set group_count($group) 0
    set group_low($group) $low
    set group_high($group) $high
  }
  incr group_count($group)
  set group_low($group) [expr {min($group_low($group), $low)}]
  set group_high($group) [expr {max($group_high($group), $high)}]
}
set rows {}
foreach group [array names group_count] {
  lappend rows [list $group $group_count($group) $group_low($group) $group_high($group)]
}
set rows [lsort -real -index 2 $rows]
set lows [lmap row $rows { lindex $row 2 }]
set highs [lmap row $rows { lindex $row 3 }]
lappend lines ""
lappend lines "CLK INSERTION BY CLOCK GATE GROUP ($corner, early least and late most over each group's registers)"
lappend lines [format "groups %d; least of the groups' least %.1f, most of the groups' least %.1f; least of the groups' most %.1f, most of the groups' most %.1f; all registers %.1f to %.1f" \
  [llength $rows] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$lows] \
  [tcl::mathfunc::min {*}$highs] [tcl::mathfunc::max {*}$highs] \
  [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
lappend lines "ps; layout $layout, $parasitics, chains $chains_file"

set groups [open ${out_prefix}_groups_$corner.tsv w]
puts $groups "group\tregisters\tearly_least_ps\tlate_most_ps"
foreach row $rows {
  puts $groups [format "%s\t%d\t%.1f\t%.1f" {*}$row]
}
close $groups

set out [open ${out_prefix}_$corner.txt w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
