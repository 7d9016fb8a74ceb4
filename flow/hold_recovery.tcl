# Sourced by the trim stage on the routed database with its extraction, after the stage trim and
# its hold repair.
# The tree and route stages pad hold with a 10 ps margin on estimated wires and clocks, so on the
# routed database most hold buffers sit on ends with far more hold slack than that. Buffers whose
# delay the ends behind them can give up while keeping recovery_margin are taken out, which gives
# their SS delay back to the setup of the same paths, A0's port inputs among them.
set recovery_margin 10.0       ;# ps of hold slack kept at every end behind the removed buffers

proc pin_arrival_min {pin} {
  set arrivals {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e20} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# GROUPS
# Hold buffers that drive one another form a group, whose removals add up along its paths. Each
# group gives up at most its least slack less the margin. Only groups that feed timing ends alone
# (register, SRAM and port pins) give anything up: a group in front of logic can share a path with
# another group, and the two would spend the same slack (run 22, round 3: hold -17.6 ps). A group
# fed from a port's net is left too (round 6 joined a clock gate enable to pixel_valid's port).
proc ends_only {names} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach name $names {
    dict set members $name 1
  }
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        # A buffer behind a port or on a kept net stays, or its loads would join the port's net
        set input [$iterm getNet]
        if {[llength [$input getBTerms]] > 0 || [$input isDoNotTouch]} {
          return 0
        }
      }
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          return 0
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[dict exists $members [$inst getName]]} {
          continue
        }
        if {![$master isBlock] && ![$master isSequential]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc hold_groups {} {
  set block [ord::get_db_block]
  set parent [dict create]
  foreach name [hold_cells] {
    dict set parent $name $name
  }
  proc root_of {name} {
    upvar 1 parent parent
    while {[dict get $parent $name] ne $name} {
      set name [dict get $parent $name]
    }
    return $name
  }
  foreach name [dict keys $parent] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [[$load getInst] getName]
        if {[dict exists $parent $other]} {
          dict set parent [root_of $other] [root_of $name]
        }
      }
    }
  }
  set groups [dict create]
  foreach name [dict keys $parent] {
    dict lappend groups [root_of $name] $name
  }
  return [dict values $groups]
}

set recovered {}
set group_count 0
set setup_before [worst_slack -max]
labelled_repair $stage_name scan-free recovery {
  with_scan_enable_free {
    with_sram_hold_margin {
      set hold_before [worst_slack -min]
      foreach group [hold_groups] {
        if {![ends_only $group]} {
          continue
        }
        set least ""
        set delays {}
        foreach name $group {
          set inst [get_cells $name]
          set input [get_pins -of_objects $inst -filter "direction==input"]
          set output [get_pins -of_objects $inst -filter "direction==output"]
          set slack [get_property $output slack_min]
          set in_arrival [pin_arrival_min $input]
          set out_arrival [pin_arrival_min $output]
          if {$slack eq "" || abs($slack) > 1e20 || $in_arrival eq "" || $out_arrival eq ""} {
            set least ""
            break
          }
          if {$least eq "" || $slack < $least} {
            set least $slack
          }
          lappend delays [list [expr {$out_arrival - $in_arrival}] $name]
        }
        if {$least eq ""} {
          continue
        }
        set budget [expr {$least - $recovery_margin}]
        foreach entry [lsort -real -decreasing -index 0 $delays] {
          lassign $entry delay name
          if {$delay <= $budget} {
            set budget [expr {$budget - $delay}]
            lappend recovered $name
          }
        }
        incr group_count
      }
      if {[llength $recovered] > 0} {
        remove_buffers [get_cells $recovered]
      }
      set hold_after [worst_slack -min]
    }
  }
}
set setup_after [worst_slack -max]
puts [format "hold recovery: %d buffers removed from %d groups, hold %.1f to %.1f ps (scan enable free), functional setup %.1f to %.1f ps" \
  [llength $recovered] $group_count $hold_before $hold_after $setup_before $setup_after]
