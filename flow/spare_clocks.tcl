# Sourced by the tree stage of the spare build. The tree is built without the spare flops and clock
# gates, so it is the tree of the same design without spares: as tree sinks in run 22 the 282 spare
# clock pins raised A15's stage slack by about 25 ps and lowered A0's by about 22 ps, which opened
# the stage spread to 129.5 ps. Each cluster's clock pins then get a buffer of their own at the
# cluster, whose input joins the branch of their clock's ungated tree whose arrival plus the
# buffer's lies nearest the median of that clock's registers, each um of new wire counting
# spare_clock_wire ps, as the SRAM clock pins do. Clusters among gated registers alone can lie far
# from any ungated branch, so no reach is set.
set spare_clock_buffer BUFx2_ASAP7_75t_L
set spare_clock_buffer_delay 25.0 ;# ps at SS from the branch through the buffer to three clock pins
set spare_clock_wire 1.0

# The spares are dont_touch from the spare step on, which also bars the database from rewiring them
proc with_touch {inst body} {
  $inst setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch 1
}

proc detach_spare_clocks {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] == 0} {
      error "[$inst getName] clock pin is on [$net getName], not on a clock port's net"
    }
    regexp {^spare_c0*(\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster [list [$inst getName] [$net getName]]
    with_touch $inst { $pin disconnect }
  }
  puts "spare clock pins off the tree while it is built: [llength [concat {*}[dict values $clusters]]]"
  return $clusters
}

proc clock_median {root} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $root] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc attach_spare_clocks {block clusters} {
  global spare_clock_buffer spare_clock_buffer_delay spare_clock_wire
  estimate_parasitics -placement
  set master [[ord::get_db] findMaster $spare_clock_buffer]
  set medians [dict create]
  set farthest 0.0
  set worst_aim 0.0
  dict for {cluster pins} $clusters {
    set root_name [lindex $pins 0 1]
    if {![dict exists $medians $root_name]} {
      dict set medians $root_name [clock_median $root_name]
    }
    set target [dict get $medians $root_name]

    # The cluster's clock pins, and their middle
    set iterms {}
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
      set iterm [[$block findInst [lindex $entry 0]] findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend iterms $iterm
    }
    set pin_x [expr {$sum_x / [llength $iterms]}]
    set pin_y [expr {$sum_y / [llength $iterms]}]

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
      set score [expr {abs($arrival + $spare_clock_buffer_delay - $target) + $spare_clock_wire * $microns}]
      if {$best_score < 0 || $score < $best_score} {
        set best $net
        set best_score $score
        set best_microns $microns
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      error "no timed branch of $root_name for spare cluster $cluster"
    }
    set buffer [odb::dbInst_create $block $master clkbuf_spare_c$cluster]
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_spare_c$cluster]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      with_touch [$iterm getInst] { $iterm connect $net }
    }
    set farthest [expr {max($farthest, $best_microns)}]
    set worst_aim [expr {max($worst_aim, abs($best_arrival + $spare_clock_buffer_delay - $target))}]
  }
  puts [format "spare clock buffers: %d, branches up to %.1f um away, aim missed by up to %.1f ps" \
    [dict size $clusters] $farthest $worst_aim]
}
