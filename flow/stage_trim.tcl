# Sourced by the ECO stage inside its incremental route, on the routed
# database with its extraction. Where the association stages still spread
# over the trim window, the stage clocks are delayed again, now from the
# extracted slacks, and a stage left under the window gets low threshold
# twins on its worst paths, which keep their footprint and wires.

set trim_window 80               ;# ps, inside the 100 ps target
set trim_buffer BUFx4_ASAP7_75t_R
set trim_buffers_max 4           ;# per stage, about 140 ps at SS
set trim_swaps_max 60            ;# threshold swaps per stage
set buffer_delay 35.0

set block [ord::get_db_block]
set stages [stage_registers]
set chain {}
foreach stage [lsort -integer [dict keys $stages]] {
  if {$stage >= 3} {
    lappend chain $stage
  }
}
set last [lindex $chain end]
set feeding [lindex $chain end-1]

proc balanced_spread {slacks chain} {
  set values [list [dict get $slacks 0]]
  foreach stage [lrange $chain 1 end] {
    lappend values [dict get $slacks $stage]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc print_stage_slacks {title slacks} {
  puts $title
  foreach stage [lsort -integer [dict keys $slacks]] {
    puts [format "  A%-3d %7.1f" $stage [dict get $slacks $stage]]
  }
}

set slacks [stage_slacks $stages]
lassign [balanced_spread $slacks $chain] lowest highest
print_stage_slacks [format "STAGE TRIM: routed stage slacks, spread %.1f ps" [expr {$highest - $lowest}]] $slacks
set trim_edits 0

if {$highest - $lowest > $trim_window} {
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

  # THRESHOLD TWINS ON THE LOWEST STAGES
  # A stage under the window's floor takes the worst path to its registers
  # and gives each regular threshold cell on it its low threshold twin,
  # until the stage reaches the floor or its worst path has none left.
  set slacks [stage_slacks $stages]
  lassign [balanced_spread $slacks $chain] lowest highest
  set floor [expr {$highest - $trim_window}]
  foreach stage [concat 0 [lrange $chain 1 end]] {
    set swaps 0
    while {[dict get $slacks $stage] < $floor && $swaps < $trim_swaps_max} {
      set worst ""
      set worst_pin ""
      foreach cell [dict get $stages $stage] {
        set pin [get_pins -quiet -of_objects $cell -filter "direction==input && name==D"]
        if {[llength $pin] != 1} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set worst_pin $pin
        }
      }
      sta::redirect_string_begin
      report_checks -path_delay max -format json -to $worst_pin -group_path_count 1
      set text [sta::redirect_string_end]
      set changed 0
      foreach {match instance cell} [regexp -all -inline {"instance": "([^"]+)",\s*"cell": "([^"]+)_ASAP7_75t_R"} $text] {
        if {$instance eq "" || [string match SDF* $cell] || [string match ICG* $cell]} {
          continue
        }
        set twin [get_lib_cells -quiet */${cell}_ASAP7_75t_L]
        if {[llength $twin] == 0} {
          continue
        }
        if {[replace_cell [get_cells $instance] [lindex $twin 0]]} {
          incr changed
        }
      }
      if {$changed == 0} {
        break
      }
      incr swaps $changed
      incr trim_edits $changed
      dict set slacks $stage [lindex [dict get [stage_slacks [dict create $stage [dict get $stages $stage]]] $stage] 0]
    }
    if {$swaps > 0} {
      puts [format "  A%-3d %d cells to low threshold, slack now %.1f ps" $stage $swaps [dict get $slacks $stage]]
    }
  }
  set slacks [stage_slacks $stages]
  lassign [balanced_spread $slacks $chain] lowest highest
  print_stage_slacks [format "STAGE TRIM: after the edits, spread %.1f ps before routing" [expr {$highest - $lowest}]] $slacks
}
