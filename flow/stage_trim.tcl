# Sourced by the trim stage inside its incremental route, on the routed
# database with its extraction. Where the association stages still spread
# over the trim window, each stage under the window's floor is repaired up
# to it where routing follows, and a stage still under it gets low
# threshold twins on its worst paths, which keep their footprint and wires.
# Stage clock delays (stage_clock_delays in the flow settings, off) would
# come first; they are the means of run 10 and are not used.

# The caller may set trim_window (ps, inside the 100 ps target),
# trim_clocks (0 for threshold twins alone, which need no routing) and
# trim_repair (1 where routing follows, so that timing repair may size and
# buffer the stages under the window).
if {![info exists trim_window]} {
  set trim_window 80
}
if {![info exists trim_clocks]} {
  set trim_clocks 1
}
if {![info exists trim_repair]} {
  set trim_repair 0
}
# The constraints' setup uncertainty, which the stage repair adds its floor to, read from them
set setup_uncertainty [constraint_uncertainty setup]
set trim_buffer BUFx4_ASAP7_75t_R
set trim_buffers_max 4           ;# per stage, about 140 ps at SS
set trim_swaps_max 60            ;# threshold swaps per stage
set buffer_delay 35.0

set block [ord::get_db_block]
set ::trim_swapped {}
set stages [stage_registers]
set chain {}
foreach stage [lsort -integer [dict keys $stages]] {
  if {$stage >= 3} {
    lappend chain $stage
  }
}
set last [lindex $chain end]
set feeding [lindex $chain end-1]

proc print_stage_slacks {title slacks} {
  puts $title
  foreach stage [lsort -integer [dict keys $slacks]] {
    puts [format "  A%-3d %7.1f" $stage [dict get $slacks $stage]]
  }
}

# THRESHOLD TWINS
# A stage under the window's floor takes the worst path to its registers
# and gives each regular threshold cell on it its low threshold twin, until
# it reaches the floor or the path has none left. Twins keep the footprint,
# so no wire changes. No stage is slowed toward the window: a stage over it
# keeps its cells.
proc swap_worst_path {pin from to} {
  sta::redirect_string_begin
  report_checks -path_delay max -format json -to $pin -group_path_count 1
  set text [sta::redirect_string_end]
  set changed 0
  foreach {match instance cell} [regexp -all -inline "\"instance\": \"(\[^\"\]+)\",\\s*\"cell\": \"(\[^\"\]+)_ASAP7_75t_$from\"" $text] {
    if {$instance eq "" || [string match SDF* $cell] || [string match ICG* $cell]} {
      continue
    }
    # Delay cells are there for hold, so they keep their threshold in the SLVT pass
    if {$to eq "SL" && [string match HB* $cell]} {
      continue
    }
    set twin [get_lib_cells -quiet */${cell}_ASAP7_75t_$to]
    if {[llength $twin] == 0} {
      continue
    }
    if {[replace_cell [get_cells $instance] [lindex $twin 0]]} {
      lappend ::trim_swapped [list $instance ${cell}_ASAP7_75t_$from]
      incr changed
    }
  }
  return $changed
}

# Swaps along one stage's worst path while its slack stays on the wrong
# side of the bound, and returns the number of cells changed
proc swap_stage {stages stage slacks_name below bound from to swaps_max verb} {
  upvar $slacks_name slacks
  set cells [dict get $stages $stage]
  set swaps 0
  while {$swaps < $swaps_max} {
    set slack [dict get $slacks $stage]
    if {$below ? $slack >= $bound : $slack <= $bound} {
      break
    }
    set changed [swap_worst_path [lindex [stage_worst $cells] 1] $from $to]
    if {$changed == 0} {
      break
    }
    incr swaps $changed
    dict set slacks $stage [lindex [stage_worst $cells] 0]
  }
  if {$swaps > 0} {
    puts [format "  A%-3d %d cells to %s threshold, slack now %.1f ps" $stage $swaps $verb [dict get $slacks $stage]]
  }
  return $swaps
}

# STAGE REPAIR
# Every stage under the window's floor is shown to timing repair as failing
# by its distance to the floor: its registers' clock pins take the floor as
# more setup uncertainty, and the repair sizes, swaps and buffers the paths
# into them as it does any failing path, until they meet the floor. It may
# downsize a cell beside a worst path to unload it, but it slows no stage
# toward the window. The pins' own uncertainty is then removed, so that the
# constraints' applies again.
proc lift_stages {stages window uncertainty} {
  set slacks [stage_slacks $stages]
  lassign [balanced_range $slacks] lowest highest
  set floor [expr {$highest - $window}]
  set lifted {}
  dict for {stage slack} $slacks {
    if {!($stage == 0 || $stage >= 4) || $slack >= $floor} {
      continue
    }
    set clock_pins [get_pins -of_objects [dict get $stages $stage] -filter "direction==input && is_clock"]
    set_clock_uncertainty -setup [expr {$uncertainty + $floor}] $clock_pins
    lappend lifted $stage $clock_pins
    puts [format "stage repair: A%d at %.1f ps, %.1f ps under the floor %.1f ps" $stage $slack [expr {$floor - $slack}] $floor]
  }
  if {[llength $lifted] == 0} {
    return 0
  }
  labelled_repair $::stage_name functional setup {
    repair_timing -setup -setup_margin 0
  }
  foreach {stage clock_pins} $lifted {
    unset_clock_uncertainty -setup $clock_pins
  }
  set slacks [stage_slacks $stages]
  foreach {stage clock_pins} $lifted {
    puts [format "  A%-3d after the repair %.1f ps" $stage [dict get $slacks $stage]]
  }
  return [expr {[llength $lifted] / 2}]
}

proc trim_thresholds {stages chain window swaps_max} {
  global vt_flavours
  set slacks [stage_slacks $stages]
  set balanced [concat 0 [lrange $chain 1 end]]
  set edits 0
  # Lift the lowest, against the highest as it stands, with SLVT twins after LVT where the grade has them
  lassign [balanced_range $slacks] lowest highest
  foreach stage $balanced {
    incr edits [swap_stage $stages $stage slacks 1 [expr {$highest - $window}] R L $swaps_max low]
    if {"SLVT" in $vt_flavours} {
      incr edits [swap_stage $stages $stage slacks 1 [expr {$highest - $window}] L SL $swaps_max "super-low"]
    }
  }
  return $edits
}

set slacks [stage_slacks $stages]
lassign [balanced_range $slacks] lowest highest
print_stage_slacks [format "STAGE TRIM: routed stage slacks, spread %.1f ps" [expr {$highest - $lowest}]] $slacks
set trim_edits 0

if {$highest - $lowest > $trim_window && $trim_clocks} {
  # STAGE CLOCKS
  # The output stage keeps its arrival for the port budgets. The stage
  # before it also launches into the accumulator's operand registers, so
  # it may move by their slack less 60 ps.
  set operand_slack ""
  foreach cell [all_registers -cells] {
    if {[string match *acc_operand_* [get_full_name $cell]]} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20 && ($operand_slack eq "" || $slack < $operand_slack)} {
          set operand_slack $slack
        }
      }
    }
  }
  if {$operand_slack eq ""} {
    error "stage trim: no accumulator operand register is timed"
  }
  set limits [dict create]
  foreach stage $chain {
    dict set limits $stage [expr {$trim_buffers_max * $buffer_delay}]
  }
  dict set limits $last 0.0
  dict set limits $feeding [expr {min($trim_buffers_max * $buffer_delay, max(0.0, $operand_slack - 60.0))}]
  set chain_slacks [dict create]
  foreach stage $chain {
    dict set chain_slacks $stage [dict get $slacks $stage]
  }
  lassign [solve_stage_window $chain_slacks $chain $limits [dict get $slacks 0]] width low delays
  puts [format "stage trim: window %.0f ps from %.1f ps, operand slack %.1f ps" $width $low $operand_slack]
  foreach stage $chain {
    set count [expr {int(floor([dict get $delays $stage] / $buffer_delay + 0.5))}]
    if {$count <= 0} {
      continue
    }
    puts [format "  A%-3d delay %6.1f ps, %d buffers" $stage [dict get $delays $stage] $count]
    foreach group [stage_clock_groups $block [dict get $stages $stage] $stage] {
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $trim_buffer -load_pins $group \
          -buffer_name stage_trim_a${stage} -net_name stage_trim_a${stage}
        incr trim_edits
      }
    }
  }

  incr trim_edits [trim_thresholds $stages $chain $trim_window $trim_swaps_max]
  set slacks [stage_slacks $stages]
  lassign [balanced_range $slacks] lowest highest
  print_stage_slacks [format "STAGE TRIM: after the edits, spread %.1f ps before routing" [expr {$highest - $lowest}]] $slacks
} elseif {$highest - $lowest > $trim_window} {
  if {$trim_repair} {
    incr trim_edits [lift_stages $stages $trim_window $setup_uncertainty]
  }
  incr trim_edits [trim_thresholds $stages $chain $trim_window $trim_swaps_max]
  set slacks [stage_slacks $stages]
  lassign [balanced_range $slacks] lowest highest
  print_stage_slacks [format "STAGE TRIM: after threshold twins, spread %.1f ps" [expr {$highest - $lowest}]] $slacks
}
