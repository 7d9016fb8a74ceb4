# Sourced by the clock tree stage, after the port budgets are read again
# and before repair. The association stages with the least setup slack are
# lifted by delaying the clock of whole stages, which moves slack from the
# stage after to the stage itself. The registers at the ports (A0 and the
# output stage) keep their arrival, so the port budgets and the port skew
# are not touched.

set skew_buffer BUFx4_ASAP7_75t_R
set skew_buffers_max 4           ;# per stage, about 140 ps at SS
set skew_buffers_round 2         ;# per stage and round
set skew_rounds 4

source flow/stage_procs.tcl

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
  set chain_slacks [dict create]
  foreach stage $chain {
    dict set chain_slacks $stage [dict get $slacks $stage]
  }
  lassign [solve_stage_delays $chain_slacks $chain $limits] floor delays
  puts [format "stage skew round %d: floor %.1f ps" $round $floor]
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
set stage_floor [tcl::mathfunc::min {*}$values]
puts [format "stage skew: balanced stages from %.1f to %.1f ps" $stage_floor [tcl::mathfunc::max {*}$values]]
dict for {stage count} $inserted {
  puts "  A$stage delayed by $count buffers"
}
