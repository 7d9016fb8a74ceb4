# STAGE REGISTERS
proc stage_registers {} {
  set stages [dict create]
  foreach cell [all_registers -cells] {
    set leaf [lindex [split [get_full_name $cell] ./] end]
    if {[regexp {^a(\d+)_} $leaf -> stage]} {
      dict lappend stages [scan $stage %d] $cell
    }
  }
  return $stages
}

# The data input of a stage's registers with the least setup slack, as
# {slack pin}, or an empty list where none is timed
proc stage_worst {cells} {
  set worst {}
  foreach cell $cells {
    set data [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"]
    if {[llength $data] != 1} {
      continue
    }
    set slack [get_property $data slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack $data]
    }
  }
  return $worst
}

proc stage_slacks {stages} {
  set slacks [dict create]
  dict for {stage cells} $stages {
    set worst [stage_worst $cells]
    if {[llength $worst] > 0} {
      dict set slacks $stage [lindex $worst 0]
    }
  }
  return $slacks
}

# Lowest and highest slack over A0 and the stages after the SRAM reads, as
# the stage table counts them
proc balanced_range {slacks} {
  set values {}
  dict for {stage slack} $slacks {
    if {$stage == 0 || $stage >= 4} {
      lappend values $slack
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# CHAIN SOLVE
# Stage k's slack becomes s(k) + d(k) - d(k-1), where d is the added clock
# delay of a stage, up to its limit. For a floor L, the smallest delays
# that lift every stage of the chain to L follow stage by stage:
# d(k) = max(0, L - s(k) + d(k-1)). The highest floor that no limit stops
# is searched in 2 ps steps. Stages above the floor keep their slack.
proc solve_stage_delays {slacks chain limits} {
  set first [lindex $chain 0]
  set floor [tcl::mathfunc::max {*}[dict values $slacks]]
  while {$floor > -1000} {
    set delays [dict create $first 0.0]
    set before 0.0
    set feasible 1
    foreach stage [lrange $chain 1 end] {
      set delay [expr {max(0.0, $floor - [dict get $slacks $stage] + $before)}]
      if {$delay > [dict get $limits $stage] + 1e-6} {
        set feasible 0
        break
      }
      dict set delays $stage $delay
      set before $delay
    }
    if {$feasible} {
      return [list $floor $delays]
    }
    set floor [expr {$floor - 2.0}]
  }
  error "no stage floor above -1000 ps"
}

# CLOCK ORIGIN
# A clock pin is traced up its net through buffers and inverters to what
# drives it: {gate inst} for a clock gate, {port name} for an input port,
# {cell inst} for any other cell, or nothing for an undriven net or a ring
# of buffers. With through_gates set, the walk goes on from a clock gate's
# own clock input.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc clock_origin {iterm {through_gates 0}} {
  for {set step 0} {$step < 64 && [$iterm getNet] ne "NULL"} {incr step} {
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} {
        return [list gate $inst]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list cell $inst]
    }
    if {$iterm eq "NULL"} {
      return [list cell $inst]
    }
  }
  return {}
}

proc clock_root_gate {clock_iterm} {
  lassign [clock_origin $clock_iterm] kind gate
  return [expr {$kind eq "gate" ? $gate : ""}]
}

# CLOCK GROUPS
# A stage's registers under a clock gate that clocks that stage alone are
# delayed at the gate's clock input; any other register of the stage is
# delayed at its own clock pin, one buffer per leaf net.
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc stage_clock_groups {block cells stage} {
  # Names as the database spells them, with escaped brackets
  set names [dict create]
  foreach cell $cells {
    dict set names [[$block findInst [get_full_name $cell]] getName] 1
  }
  set gates [dict create]
  set pins [dict create]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set gate [clock_root_gate $clock]
    if {$gate ne "" && ![dict exists $gates [$gate getName]]} {
      set own 1
      foreach sink [gate_sinks $gate] {
        if {![dict exists $names [$sink getName]]} {
          set own 0
          break
        }
      }
      dict set gates [$gate getName] [list $own [sta::db_to_sta_pin [$gate findITerm CLK]]]
    }
    if {$gate eq "" || ![lindex [dict get $gates [$gate getName]] 0]} {
      dict lappend pins [[$clock getNet] getName] [sta::db_to_sta_pin $clock]
    }
  }
  set groups {}
  dict for {name entry} $gates {
    lassign $entry own clock_pin
    if {$own} {
      lappend groups [list $clock_pin]
    }
  }
  dict for {net group} $pins {
    lappend groups $group
  }
  return $groups
}

# WINDOW SOLVE
# The same chain for a window [low, low + width] that holds the anchor
# (A0, whose slack no stage delay moves). Each d(k) lies in an interval
# that follows from d(k-1); the window is feasible when none runs empty.
# The narrowest window is searched in 2 ps steps, and the smallest delays
# are taken back from the last stage.
proc solve_stage_window {slacks chain limits anchor} {
  set first [lindex $chain 0]
  for {set width 10} {$width <= 400} {incr width 2} {
    for {set low [expr {$anchor - $width}]} {$low <= $anchor} {set low [expr {$low + 2}]} {
      set high [expr {$low + $width}]
      set range [dict create $first [list 0.0 [dict get $limits $first]]]
      set feasible 1
      foreach stage [lrange $chain 1 end] {
        lassign [dict get $range [expr {$stage - 1}]] before_low before_high
        set s [dict get $slacks $stage]
        set lower [expr {max(0.0, $low - $s + $before_low)}]
        set upper [expr {min([dict get $limits $stage], $high - $s + $before_high)}]
        if {$lower > $upper} {
          set feasible 0
          break
        }
        dict set range $stage [list $lower $upper]
      }
      if {!$feasible} {
        continue
      }
      set last [lindex $chain end]
      set delays [dict create $last [lindex [dict get $range $last] 0]]
      for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
        set stage [lindex $chain $index]
        set s [dict get $slacks $stage]
        set after [dict get $delays $stage]
        lassign [dict get $range [expr {$stage - 1}]] lower upper
        set lower [expr {max($lower, $s + $after - $high)}]
        dict set delays [expr {$stage - 1}] $lower
      }
      return [list $width $low $delays]
    }
  }
  error "no stage window under 400 ps"
}

# SPREAD
proc stage_spread {} {
  lassign [balanced_range [stage_slacks [stage_registers]]] lowest highest
  return [expr {$highest - $lowest}]
}
