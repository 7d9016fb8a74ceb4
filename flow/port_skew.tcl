# PORT REGISTER CLOCKS
# The port budgets and the port skew window count from the mean clock arrival of the clk registers.
# The tree builder clusters sinks by place, so a port register can share a deep leaf with the
# accumulator and arrive outside the window (run 26: pair_valid's register 59 ps after the mean
# against 45.5 ps). Such a register is moved to the nearest leaf of the same clock origin whose
# registers arrive near the mean. Arrivals are the late ones at the slow corner, whose distance from
# their mean came within 0.2 ps of the sign-off's port skew in run 26; the window is 5% of the period.
set port_skew_ports {surfel_* pixel_* map_ready pair_*}
set port_skew_window [expr {0.05 * $clk_period}]
set port_skew_trigger [expr {0.8 * $port_skew_window}]
set port_skew_aim [expr {0.3 * $port_skew_window}]
set port_skew_leaf_sinks_max 40
# A moved register launches its scan hop earlier, so the hop gets delay buffers of its own, one at a
# time to this slack at FF. A hold repair of the whole design would also pad ends that meet hold (run
# 26: 694 buffers for this one hop). They are named apart from the repairs' hold buffers.
set port_skew_hop_margin 5.0
set port_skew_hop_buffer BUFx2_ASAP7_75t_R
set port_skew_hop_buffers_max 8

proc is_register_master {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# Registers that an input port reaches, or that reach an output port, through logic alone
proc port_registers {block patterns} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direction [$bterm getIoType]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
        set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$forward && !$backward} {
          continue
        }
        if {[is_register_master $master]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next isSpecial]} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc clk_register_mean {block} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Port registers outside the trigger, each as {instance arrival}
proc port_skew_outliers {block} {
  global port_skew_ports port_skew_trigger
  set mean [clk_register_mean $block]
  set outliers {}
  foreach inst [port_registers $block $port_skew_ports] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival $clock]
    if {abs($arrival - $mean) > $port_skew_trigger} {
      lappend outliers [list $inst $arrival]
    }
  }
  puts [format "port skew: mean clk arrival %.1f ps, %d port registers beyond %.1f ps" $mean [llength $outliers] $port_skew_trigger]
  return $outliers
}

# Leaf nets with their driver, origin, register sinks and mean arrival
proc clock_leaves {block} {
  global port_skew_leaf_sinks_max
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [clock_driver [lindex [$net getITerms] 0]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_master [[$iterm getInst] getMaster]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0 || [llength $sinks] >= $port_skew_leaf_sinks_max} {
      continue
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [clock_arrival $sink]}]
    }
    lappend leaves [list $net $driver [clock_origin [lindex $sinks 0]] [expr {$total / [llength $sinks]}]]
  }
  return $leaves
}

proc move_port_clocks {block outliers} {
  global port_skew_aim
  set mean [clk_register_mean $block]
  set leaves [clock_leaves $block]
  set moved {}
  foreach entry $outliers {
    lassign $entry inst arrival
    set clock [$inst findITerm CLK]
    set origin [clock_origin $clock]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver leaf_origin leaf_arrival
      if {$leaf_origin ne $origin || abs($leaf_arrival - $mean) > $port_skew_aim || $net eq [$clock getNet]} {
        continue
      }
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "port skew: no leaf of [$inst getName]'s clock within $port_skew_aim ps of the mean"
      continue
    }
    lassign $best net driver leaf_origin leaf_arrival
    set old [[$clock getNet] getName]
    $clock disconnect
    $clock connect $net
    puts [format "port skew: %s moved from %s (%.1f ps) to %s (leaf mean %.1f ps, %.1f um away)" [$inst getName] $old $arrival \
      [$net getName] $leaf_arrival [expr {$best_distance / 1000.0}]]
    lappend moved $inst
  }
  return $moved
}

# Scan inputs that a register's output reaches, directly or through buffers
proc scan_loads {inst} {
  set loads {}
  foreach pin [chain_scan_pins $inst] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc pad_scan_hops {moved} {
  global port_skew_hop_margin port_skew_hop_buffer port_skew_hop_buffers_max
  set loads {}
  foreach inst $moved {
    lappend loads {*}[scan_loads $inst]
  }
  if {[llength $loads] == 0} {
    return
  }
  with_scan_enable_free {
    foreach load $loads {
      set name "[[$load getInst] getName]/SI"
      for {set added 0} {1} {incr added} {
        set slack [get_property [sta::db_to_sta_pin $load] slack_min]
        if {$slack >= $port_skew_hop_margin || $added >= $port_skew_hop_buffers_max} {
          break
        }
        insert_buffer -buffer_cell $port_skew_hop_buffer -load_pins [list [sta::db_to_sta_pin $load]] \
          -buffer_name port_hop_delay -net_name port_hop_delay
      }
      puts [format "port skew: scan hop into %s, %d delay buffers, hold slack %.1f ps" $name $added $slack]
    }
  }
}
