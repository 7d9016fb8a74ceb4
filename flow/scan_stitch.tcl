# Sourced by the placement stage once the cells have a first location.

set block [ord::get_db_block]
file mkdir $report_dir

# CLOCK OF EACH FLOP
# A clock pin is traced back through clock gates and buffers to its port
proc clock_port_of {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port_of [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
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
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk cfg_clk}} { error "flop [$inst getName] is clocked from '$clock'" }
  foreach member $members {
    if {[clock_port_of [[$member findITerm CLK] getNet]] ne $clock} { error "synchronizer [$member getName] mixes clocks" }
  }
  lassign [$inst getLocation] x y
  lappend units($clock) [list $x $y $members]
}

# ORDER BY LOCATION
# The clk flops are cut into vertical strips of equal count, one per chain. Each chain runs down the
# west half of its strip and back up the east half, so it starts and ends near the north scan pins.
proc order_strip {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $strip $half end]]
  set units [chain_ends_off_stages [concat $down $up]]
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

set table [open $report_dir/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
dict for {chain order} $chains {
  if {[llength $order] == 0} { error "scan chain $chain has no flops" }
  set scan_in [$block findBTerm "dft_scan_in\[$chain\]"]
  set scan_out [$block findBTerm "dft_scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $chain are missing" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "dft_scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set clock [expr {$chain == $scan_config_chain ? "cfg_clk" : "clk"}]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $table "$chain\t$position\t$clock\t[$flop getName]"
    incr position
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} { remove_dangling $old }
  $scan_out connect $net
  puts "scan chain $chain: $position flops on $clock"
}
close $table
