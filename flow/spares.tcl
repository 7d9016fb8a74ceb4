source flow/settings.tcl
source flow/stage_procs.tcl
load_views ss
read_db $pnr_dir/3_place.odb
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PLAN
set spare_cells {}
set handle [open flow/spare_plan.tsv]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line "\t"] kind name value class tied
  if {$kind eq "cell"} {
    lappend spare_cells [list $name $value $class $tied]
  } elseif {$kind eq "limit"} {
    set plan($name) $value
  }
}
close $handle
foreach name {tie_cell clusters reach_um tie_load} {
  if {![info exists plan($name)]} { error "flow/spare_plan.tsv gives no $name" }
}

# Every input but the clock is tied, so the plan's list must be the master's
foreach entry $spare_cells {
  lassign $entry name count class tied
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      lappend inputs [$mterm getName]
    }
  }
  if {[lsort $inputs] ne [lsort [split $tied]]} {
    error "$name has inputs [lsort $inputs], the plan ties [lsort [split $tied]]"
  }
}

# REGISTERS BY CLOCK
# The clock pin of every register with its root clock, through gates and buffers
set register_points [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_origin $clock_pin 1] kind root
  if {$kind ne "port"} {
    error "[$inst getName]: clock pin reaches no clock port"
  }
  lassign [$clock_pin getAvgXY] found x y
  dict lappend register_points $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set register_count 0
dict for {root points} $register_points {
  incr register_count [llength $points]
}

# CROWDED GCELLS
# Written from release 1.4's global route, as boxes in um
set crowded {}
set handle [open flow/crowded_gcells.tsv]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lappend crowded [lrange [split $line "\t"] 0 3]
}
close $handle

proc in_crowded {x y} {
  foreach box $::crowded {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER CENTRES
# Lloyd's iterations on the register clock pins of each clock, seeded along a serpentine through
# 20 um bands, so that clusters are denser where registers are. Each clock takes its share of the
# planned clusters, at least one.
proc serpentine {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lrange $entry 2 3]
  }
  return $ordered
}

proc nearest {x y centres} {
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc lloyd {points count} {
  set ordered [serpentine $points 20.0]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $ordered [expr {int(($i + 0.5) * [llength $ordered] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set index [lindex [nearest $x $y $centres] 0]
      lassign [lindex $sums $index] sx sy n
      lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy n
      if {$n == 0} {
        lappend next $centre
        continue
      }
      set new [list [expr {$sx / $n}] [expr {$sy / $n}]]
      set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centre 0]) + abs([lindex $new 1] - [lindex $centre 1]))}]
      lappend next $new
    }
    set centres $next
    if {$moved < 0.5} {
      break
    }
  }
  return $centres
}

# A centre moves to the nearest register clock pin outside the crowded gcells, which lies in a
# standard-cell row clear of the SRAMs and their halos
proc settle {centre points} {
  lassign $centre cx cy
  set best ""
  set best_distance 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {($best eq "" || $distance < $best_distance) && ![in_crowded $x $y]} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register outside the crowded gcells" }
  return $best
}

set clusters {}
dict for {root points} $register_points {
  set share [expr {max(1, int(round($plan(clusters) * double([llength $points]) / $register_count)))}]
  set centres {}
  foreach centre [lloyd $points $share] {
    lappend centres [settle $centre $points]
  }

  # Every register within reach of a cluster of its clock, adding clusters where one is not
  set added 0
  while 1 {
    set farthest ""
    set farthest_distance $plan(reach_um)
    foreach point $points {
      lassign $point x y
      lassign [nearest $x $y $centres] index distance
      if {$distance > $farthest_distance} {
        set farthest $point
        set farthest_distance $distance
      }
    }
    if {$farthest eq ""} {
      break
    }
    lappend centres [settle $farthest $points]
    incr added
  }
  puts [format "spare clusters on %s: %d for %d registers, %d added for reach" $root [llength $centres] [llength $points] $added]
  foreach centre $centres {
    lappend clusters [list $root {*}$centre]
  }
}

# SPARE CELLS
# Each cluster's cells start on its centre and are legalized around it, with their inputs on tie
# cells of the cluster and their outputs open. Flops and clock gates are on the clock port's net of
# the registers around them until the tree stage gives them a clock buffer.
proc make_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set spares {}
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster root x y
  set prefix [format "spare_c%02d" $cluster_index]
  set clock_net [[$block findBTerm $root] getNet]
  set tied {}
  set member 0
  foreach entry $spare_cells {
    lassign $entry name count class pins
    for {set i 0} {$i < $count} {incr i} {
      set inst [make_cell ${prefix}_${class}_$member $name $x $y]
      incr member
      lappend spares [list $inst $cluster_index $class]
      foreach pin [split $pins] {
        lappend tied [$inst findITerm $pin]
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        $clock_pin connect $clock_net
      }
    }
  }
  set tie_count [expr {int(ceil([llength $tied] / double($plan(tie_load))))}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [make_cell ${prefix}_tie_$tie $plan(tie_cell) $x $y]
    lappend spares [list $inst $cluster_index tie]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie]
    [$inst findITerm L] connect $net
    foreach pin [lrange $tied [expr {$tie * $plan(tie_load)}] [expr {($tie + 1) * $plan(tie_load) - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
  }
  incr cluster_index
}
connect_supplies

# LEGALIZATION
# The other cells are legal already, so the spares take the free sites nearest their centres
detailed_placement
check_placement -verbose

# GUARDS
# Repairs size, remove and rebuild cells put in by hand unless they are dont_touch. A dont_touch flop
# or clock gate would stop the tree builder, so the tree stage takes their clock pins off while it
# builds the tree and gives each cluster a clock buffer of its own (flow/spare_clocks.tcl).
set area 0.0
foreach entry $spares {
  lassign $entry inst cluster class
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SPARE LIST
file mkdir $report_dir
set handle [open $report_dir/spare_cells.tsv w]
puts $handle "instance\tcell\tcluster\tclock\tx_um\ty_um"
foreach entry $spares {
  lassign $entry inst cluster class
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%d\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
    [lindex $clusters $cluster 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
puts [format "spare cells: %d in %d clusters, %.1f um2" [llength $spares] [llength $clusters] $area]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $pnr_dir/3_place.v
