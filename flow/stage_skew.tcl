# Sourced by the clock tree stage, after the port budgets are read again
# and before repair. The association stages' worst setup slacks are
# levelled by delaying the clock of whole stages, which moves slack from
# the stage after to the stage itself. The registers at the ports (A0 and
# the output stage) keep their arrival, so the port budgets and the port
# skew are not touched. A3, which captures the SRAM read data, has slack to
# spare and may be delayed too.

set skew_buffer BUFx4_ASAP7_75t_R
set skew_buffers_max 3           ;# per stage, about 105 ps at SS
set skew_buffers_round 2         ;# per stage and round
set skew_rounds 3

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

proc stage_slacks {stages} {
  set slacks [dict create]
  dict for {stage cells} $stages {
    set worst ""
    foreach cell $cells {
      set data [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"]
      if {[llength $data] != 1} {
        continue
      }
      set slack [get_property $data slack_max]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      dict set slacks $stage $worst
    }
  }
  return $slacks
}

# CHAIN SOLVE
# Stage k's slack becomes s(k) + d(k) - d(k-1), where d is the added clock
# delay of a stage, up to its limit. With d fixed at 0 for the output stage, each d(k) lies
# in an interval that follows from d(k-1), so a window [low, high] that
# holds A0 is feasible when no interval runs empty. The narrowest window
# is searched in 2 ps steps, and the smallest delays are taken back from
# the output stage.
proc solve_stage_delays {slacks chain limits} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set anchor [dict get $slacks 0]
  for {set width 10} {$width <= 400} {incr width 2} {
    for {set low [expr {$anchor - $width}]} {$low <= $anchor} {set low [expr {$low + 2}]} {
      set high [expr {$low + $width}]
      set range [dict create $first [list 0.0 [dict get $limits $first]]]
      set feasible 1
      foreach stage [lrange $chain 1 end] {
        lassign [dict get $range [expr {$stage - 1}]] before_low before_high
        set s [dict get $slacks $stage]
        set limit [dict get $limits $stage]
        set lower [expr {max(0.0, $low - $s + $before_low)}]
        set upper [expr {min($limit, $high - $s + $before_high)}]
        if {$lower > $upper} {
          set feasible 0
          break
        }
        dict set range $stage [list $lower $upper]
      }
      if {!$feasible} {
        continue
      }
      set delays [dict create $last 0.0]
      for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
        set stage [lindex $chain $index]
        set s [dict get $slacks $stage]
        set after [dict get $delays $stage]
        lassign [dict get $range [expr {$stage - 1}]] lower upper
        set lower [expr {max($lower, $s + $after - $high)}]
        set upper [expr {min($upper, $s + $after - $low)}]
        dict set delays [expr {$stage - 1}] $lower
      }
      return [list $width $low $delays]
    }
  }
  error "no stage window under 400 ps"
}

# CLOCK GROUPS
# A stage's registers under a clock gate that clocks that stage alone are
# delayed at the gate's clock input; any other register of the stage is
# delayed at its own clock pin, one buffer per leaf net.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc clock_root_gate {clock_iterm} {
  set iterm $clock_iterm
  while {1} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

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

# LEVELLING
# The output stage stays at the mean arrival for the port budgets, and the
# stage before it launches into the accumulator's operand registers as
# well, so neither moves. Each round adds at most two buffers a stage and
# is timed again, since a buffer on both the launch and the capture side
# of a path costs a tenth of its delay to the derates.
set block [ord::get_db_block]
set stages [stage_registers]
set chain {}
foreach stage [lsort -integer [dict keys $stages]] {
  if {$stage >= 3} {
    lappend chain $stage
  }
}
set fixed [lrange $chain end-1 end]
# One buffer into a clock gate moved a stage's slack by 31 to 40 ps at SS
# with the derates, in a trial on the layout of run 07
set buffer_delay 35.0
set inserted [dict create]
for {set round 1} {$round <= $skew_rounds} {incr round} {
  estimate_parasitics -placement
  set slacks [stage_slacks $stages]
  set limits [dict create]
  foreach stage $chain {
    set have [expr {[dict exists $inserted $stage] ? [dict get $inserted $stage] : 0}]
    set room [expr {$stage in $fixed ? 0 : min($skew_buffers_round, $skew_buffers_max - $have)}]
    dict set limits $stage [expr {$room * $buffer_delay}]
  }
  lassign [solve_stage_delays $slacks $chain $limits] width low delays
  puts [format "stage skew round %d: window %.0f ps from %.1f ps" $round $width $low]
  set added 0
  foreach stage $chain {
    set count [expr {int(floor([dict get $delays $stage] / $buffer_delay + 0.5))}]
    puts [format "  A%-3d slack %7.1f  delay %6.1f ps  buffers %d" $stage [dict get $slacks $stage] [dict get $delays $stage] $count]
    if {$count <= 0} {
      continue
    }
    foreach group [stage_clock_groups $block [dict get $stages $stage] $stage] {
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $skew_buffer -load_pins $group \
          -buffer_name stage_skew_a${stage} -net_name stage_skew_a${stage}
      }
    }
    dict incr inserted $stage $count
    incr added $count
  }
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
set slacks [stage_slacks $stages]
set values {}
foreach stage [concat 0 [lrange $chain 1 end]] {
  lappend values [dict get $slacks $stage]
}
puts [format "stage skew: balanced stages from %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
dict for {stage count} $inserted {
  puts "  A$stage delayed by $count buffers"
}
