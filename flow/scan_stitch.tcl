# Sourced by the placement stage twice. With scan_order "location", once the cells have a first
# location: the chains are stitched by location alone, which keeps every scan net short while the
# placer runs. With scan_order "gate" (and scan_restitch 1), after the last global placement: the
# same strips are stitched again with the flops of each clock gate together, and the scan pins and
# their port buffers stay where they are. Release 1.2's first trial stitched by gate before the
# timing-driven placement, and the placer pulled each gate's registers together along the chains:
# the two largest stages (A5, 816 registers behind one gate; A12, 615) lost 75 and 30 ps of placed
# setup slack.

source flow/stage_procs.tcl
set block [ord::get_db_block]
file mkdir $report_dir

# CLOCK OF EACH FLOP
# The port at the root of a flop's clock, through clock gates and buffers,
# and the nearest clock gate above the flop, or the root. A hop between
# flops under one gate shares that gate's whole branch of the clock tree, so
# its launch and capture clocks differ only below the gate.
proc clock_port_of {flop} {
  lassign [clock_origin [$flop findITerm CLK] 1] kind port
  return [expr {$kind eq "port" ? $port : ""}]
}

proc clock_gate_of {flop} {
  lassign [clock_origin [$flop findITerm CLK]] kind gate
  return [expr {$kind eq "gate" ? [$gate getName] : "root"}]
}

# UNITS
# A synchronizer's first stage is stitched straight into its second, so that the first stage feeds
# nothing but the next flop and no chain ends on it.
set units(clk) {}
set units(cfg_clk) {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    # Register names carry the synthesis cell kind after a dollar sign
    regsub {\$[^.]*$} [$inst getName] "" base
    dict set flops $base $inst
  }
}
set second_stages {}
dict for {base inst} $flops {
  if {[regexp {^(.*)stage1$} $base -> prefix]} {
    if {![dict exists $flops ${prefix}stage2]} { error "no second stage beside synchronizer flop [$inst getName]" }
    dict set second_stages ${prefix}stage2 1
  }
}
dict for {base inst} $flops {
  if {[dict exists $second_stages $base]} continue
  set members [list $inst]
  if {[regexp {^(.*)stage1$} $base -> prefix]} { lappend members [dict get $flops ${prefix}stage2] }
  set clock [clock_port_of $inst]
  if {$clock ni {clk cfg_clk}} { error "flop [$inst getName] is clocked from '$clock'" }
  foreach member $members {
    if {[clock_port_of $member] ne $clock} { error "synchronizer [$member getName] mixes clocks" }
  }
  lassign [$inst getLocation] x y
  lappend units($clock) [list $x $y $members [clock_gate_of $inst]]
}

# ORDER BY LOCATION, THEN BY CLOCK GATE
# First stitch: each chain runs down the west half of its strip and back up the east half.
# Second stitch: the clk flops are cut into vertical strips of equal count, one per chain, so that the chains are of
# equal length. Within a strip the flops under one clock gate follow each other: a hop between two
# gates' branches is timed with the clock derates on both whole branches, which the hold repair pads
# (release 1.1: 4,198 of the 4,235 hold buffers on chain hops sat on hops across gates, 8 on hops
# under one gate). The gate groups on the west of the strip's middle are taken north to south and
# those on the east south to north, so each chain starts and ends near the north scan pins; inside a
# group the flops run in bands of band_height, alternating east and west.
set band_height 8000   ;# database units, 8 um
proc order_group {units downward} {
  global band_height
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {$y / $band_height}]
    lappend keyed [list [expr {$downward ? -$band : $band}] $x $unit]
  }
  set ordered {}
  set direction 1
  set band_units {}
  set current ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry band x unit
    if {$band ne $current && $current ne ""} {
      lappend ordered {*}[expr {$direction > 0 ? $band_units : [lreverse $band_units]}]
      set direction [expr {-$direction}]
      set band_units {}
    }
    set current $band
    lappend band_units $unit
  }
  lappend ordered {*}[expr {$direction > 0 ? $band_units : [lreverse $band_units]}]
  return $ordered
}

proc order_strip_location {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $strip $half end]]
  set units [chain_ends_off_stages [concat $down $up]]
  set order {}
  foreach unit $units { lappend order {*}[lindex $unit 2] }
  return $order
}

proc order_strip {strip} {
  global scan_order
  if {$scan_order eq "location"} {
    return [order_strip_location $strip]
  }
  if {$scan_order ne "gate"} {
    error "scan_order '$scan_order' is neither location nor gate"
  }
  set xs [lsort -integer [lmap unit $strip { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set groups [dict create]
  foreach unit $strip {
    dict lappend groups [lindex $unit 3] $unit
  }
  set west {}
  set east {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set count [llength $members]
    set entry [list [expr {$sum_y / $count}] $gate $members]
    if {$sum_x / $count < $middle} { lappend west $entry } else { lappend east $entry }
  }
  set units {}
  foreach entry [lsort -integer -decreasing -index 0 $west] {
    lappend units {*}[order_group [lindex $entry 2] 1]
  }
  foreach entry [lsort -integer -index 0 $east] {
    lappend units {*}[order_group [lindex $entry 2] 0]
  }
  set units [chain_ends_off_stages $units]
  set order {}
  foreach unit $units { lappend order {*}[lindex $unit 2] }
  return $order
}

# A chain's first and last flops sit on port paths (the scan pins), and the
# stage trim delays the clocks of whole association stages, so no chain
# begins or ends on a register of stage A3 or later. The nearest other unit
# is moved to each end.
proc is_stage_unit {unit} {
  foreach flop [lindex $unit 2] {
    set leaf [lindex [split [$flop getName] .] end]
    if {[regexp {^a(\d+)_} $leaf -> stage] && [scan $stage %d] >= 3} {
      return 1
    }
  }
  return 0
}

proc chain_ends_off_stages {units} {
  for {set index 0} {$index < [llength $units]} {incr index} {
    if {![is_stage_unit [lindex $units $index]]} {
      set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
      break
    }
  }
  for {set index [expr {[llength $units] - 1}]} {$index > 0} {incr index -1} {
    if {![is_stage_unit [lindex $units $index]]} {
      set units [linsert [lreplace $units $index $index] end [lindex $units $index]]
      break
    }
  }
  if {[is_stage_unit [lindex $units 0]] || [is_stage_unit [lindex $units end]]} {
    error "a scan chain has no flop outside the association stages for its ends"
  }
  return $units
}

set core_chains [expr {$scan_chains - 1}]
set sorted [lsort -integer -index 0 $units(clk)]
set count [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [order_strip [lrange $sorted $first $last]]
}
dict set chains $scan_config_chain [order_strip $units(cfg_clk)]

# STITCH
# The RTL drives the scan outputs low; those drivers are removed once the chains take the ports over.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dangling $input }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

# RESTITCH
# The chains of the first stitch are taken apart: every scan input is freed, the nets that only
# carried the chains are removed, and each chain's head (the net from its scan-in pin and port
# buffer) and tail (the pin that leads to its scan-out port) are kept for the new chain.
set heads [dict create]
set tails [dict create]
if {$scan_restitch} {
  set old_chains [dict create]
  set handle [open $report_dir/scan_chains.tsv]
  gets $handle header
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock instance
    dict lappend old_chains $chain $instance
  }
  close $handle
  dict for {chain names} $old_chains {
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    dict set heads $chain [[$first findITerm SI] getNet]
    # From the scan-out port back through the buffers and inverters that serve it alone (port
    # buffer, placement's rebuffering) to the net that also serves the last flop's other loads
    set scan_out [$block findBTerm "dft_scan_out\[$chain\]"]
    set load $scan_out
    set net [$scan_out getNet]
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      incr loads [llength [$net getBTerms]]
      if {$driver eq ""} { error "scan-out port of chain $chain has no driver" }
      if {$driver eq $last || $loads > 1} { break }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        error "scan-out port of chain $chain reaches [$driver getName], not its last flop"
      }
      set load [$driver findITerm A]
      set net [$load getNet]
    }
    if {$driver ne $last} {
      # The path must still lead back to the last flop
      set walk $driver
      while {$walk ne $last} {
        if {![regexp {^(BUF|INV)} [[$walk getMaster] getName]]} {
          error "scan-out port of chain $chain reaches [$walk getName], not its last flop"
        }
        set walk_net [[$walk findITerm A] getNet]
        set walk ""
        foreach iterm [$walk_net getITerms] {
          if {[$iterm isOutputSignal]} { set walk [$iterm getInst] }
        }
        if {$walk eq ""} { error "scan-out port of chain $chain has an undriven net" }
      }
    }
    dict set tails $chain $load
    foreach name $names {
      [[$block findInst $name] findITerm SI] disconnect
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_* [$net getName]] && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} { odb::dbNet_destroy $net }
    }
  }
}

set table [open $report_dir/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
dict for {chain order} $chains {
  if {[llength $order] == 0} { error "scan chain $chain has no flops" }
  set scan_in [$block findBTerm "dft_scan_in\[$chain\]"]
  set scan_out [$block findBTerm "dft_scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $chain are missing" }
  if {$scan_restitch} {
    set net [dict get $heads $chain]
  } else {
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "dft_scan_in\[$chain\]"]
      $scan_in connect $net
    }
  }
  set clock [expr {$chain == $scan_config_chain ? "cfg_clk" : "clk"}]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $table "$chain\t$position\t$clock\t[$flop getName]"
    incr position
  }
  if {$scan_restitch} {
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $net
  } else {
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_dangling $old }
    $scan_out connect $net
  }
  puts "scan chain $chain: $position flops on $clock"
}
close $table
