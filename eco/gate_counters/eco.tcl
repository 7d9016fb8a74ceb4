source flow/settings.tcl
source flow/repair.tcl
source flow/stage_procs.tcl

# The release layout is read from its own build, and this ECO writes into
# the build folder that BUILD names.
set stage_name eco_gate_counters
set start_dir $::env(ECO_START_DIR)
set patch_file $::env(ECO_PATCH)
set chain_table $::env(ECO_CHAINS)
file mkdir $pnr_dir $report_dir

# LOAD
load_views $corners
read_db $start_dir/7_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/7_final.spef
run_hook ${stage_name}_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup counts at SS and hold at FF, which set the worst of each with both
# corners loaded.
proc report_timing_state {title} {
  puts "TIMING $title"
  puts [format "  setup %.1f ps, tns %.1f ps, hold functional %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  with_scan_enable_free {
    puts [format "  hold with the scan enable free %.1f ps" [worst_slack -min]]
  }
}

report_timing_state "BEFORE (release layout, its extraction)"

# NAMES
# Names with brackets are held escaped in the database.
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}


proc net_pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# START STATE
# The cells that stand now, fill aside, are locked whenever the new ones
# are placed.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_cells $inst
  }
}
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set places_before [net_pin_places $block]
global_route -start_incremental

# NEW CELLS
# Registers become their scan twins, as the floorplan stage swaps them.
set patch [open $patch_file]
set lines [split [read $patch] \n]
close $patch

set new_cells {}
set new_registers {}
set twins [dict create {*}$scan_twins]
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master
  regexp {^([A-Za-z0-9]+)_(ASAP7.*)$} $master -> base suffix
  if {[dict exists $twins $base]} {
    set master [dict get $twins $base]_$suffix
    lappend new_registers $name
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master for $name"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  dict set new_cells $name $inst
}
puts "$stage_name: [dict size $new_cells] cells created, [llength $new_registers] of them registers"

# CONNECTIONS
proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "the patch names net $name, which the layout lacks"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set gated_nets [dict create]
set clock_requests {}
set gate_enables {}
set reconnected 0
foreach line $lines {
  set kind [lindex $line 0]
  switch -- $kind {
    load - drive {
      lassign $line kind name pin net
      set inst [dict get $new_cells $name]
      # The scan enable reaches the clock gates through a tree of its own, so a
      # new gate joins it where the nearest gate does, once it has a place.
      if {$pin eq "SE" && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_enables $inst
        continue
      }
      [$inst findITerm $pin] connect [patch_net $net]
    }
    gated {
      lassign $line kind name pin
      set net [odb::dbNet_create $block "eco_gclk_[dict size $gated_nets]"]
      $net setSigType CLOCK
      [[dict get $new_cells $name] findITerm $pin] connect $net
      dict set gated_nets $name $net
    }
    clock {
      lappend clock_requests [lrange $line 1 end]
    }
    endpoint {
      lassign $line kind name pin net
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $net]
      incr reconnected
    }
    port {
      error "the patch changes output port [lindex $line 1], which this script does not rewire"
    }
  }
}
puts "$stage_name: $reconnected pins of the layout moved to new logic"

# FIRST PLACES
# Each new cell starts at the middle of the cells on its nets that already
# have a place, in the order of the patch, so a cone is placed from its
# fixed end outwards.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}

set unplaced [dict values $new_cells]
for {set round 0} {[llength $unplaced] > 0 && $round < 20} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# CLOCKS
# A clock pin takes the leaf net of the nearest register under the same
# clock gate, or of the nearest ungated clk register; a new clock gate takes
# the clock net of the nearest existing gate on clk; registers under a new
# gate take its output.
proc clock_source {iterm} {
  set gate [clock_root_gate $iterm]
  if {$gate ne ""} {
    return [$gate getName]
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver [lindex [$net getITerms] 0]]
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set start_flops {}
set start_gates {}
foreach inst $start_cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend start_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend start_gates $inst
  }
}
set source_cache [dict create]
# A leaf or scan enable net that already drives max_fanout pins takes no more
set max_fanout 32
proc has_room {net} {
  global max_fanout
  return [expr {[llength [$net getITerms]] - 1 < $max_fanout}]
}

proc cached_source {inst} {
  global source_cache
  if {![dict exists $source_cache $inst]} {
    dict set source_cache $inst [clock_source [$inst findITerm CLK]]
  }
  return [dict get $source_cache $inst]
}

# A new gate drives its registers through one buffer, as the tree builder
# gave the gate of the inlier count, so that they are clocked with it.
set gate_buffer_master BUFx16f_ASAP7_75t_L
dict for {name net} $gated_nets {
  set gate [dict get $new_cells $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer_master] "eco_clkbuf_[$net getName]"]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block "[$net getName]_leaf"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  dict set gated_nets $name $leaf
}

foreach request $clock_requests {
  lassign $request name pin source
  set inst [dict get $new_cells $name]
  if {[dict exists $gated_nets $source]} {
    [$inst findITerm $pin] connect [dict get $gated_nets $source]
    continue
  }
  if {[dict exists $new_cells $source]} {
    error "$name is clocked from the new cell $source, whose output is not a gated clock"
  }
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set want [expr {$source eq "clk" ? "clk" : [db_name $source]}]
  set best ""
  set best_distance 0
  foreach peer [expr {$is_gate ? $start_gates : $start_flops}] {
    if {[cached_source $peer] ne $want || ![has_room [[$peer findITerm CLK] getNet]]} {
      continue
    }
    set d [distance $inst $peer]
    if {$best eq "" || $d < $best_distance} {
      set best $peer
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no register or clock gate of the layout is clocked from $source for $name"
  }
  [$inst findITerm $pin] connect [[$best findITerm CLK] getNet]
  puts [format "%s: %s clocked from %s, as %s %.1f um away" $stage_name $name \
    [[[$best findITerm CLK] getNet] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

foreach inst $gate_enables {
  set best ""
  set best_distance 0
  foreach peer $start_gates {
    if {![has_room [[$peer findITerm SE] getNet]]} {
      continue
    }
    set d [distance $inst $peer]
    if {$best eq "" || $d < $best_distance} {
      set best $peer
      set best_distance $d
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# SCAN
# Each new register goes into the clk chain of its nearest scan flop, right
# behind that flop, and takes that flop's scan enable net.
set chains [dict create]
set handle [open $chain_table]
gets $handle header
while {[gets $handle row] >= 0} {
  lassign [split $row \t] chain position clock name
  dict lappend chains $chain $name
}
close $handle

set chain_of [dict create]
dict for {chain names} $chains {
  if {$chain == $scan_config_chain} {
    continue
  }
  foreach name $names {
    dict set chain_of $name $chain
  }
}

# The chains stay within a few flops of each other: a register goes only
# into a chain that is at most chain_slack flops longer than the shortest.
set chain_slack 8
set enable_groups [dict create]
foreach name $new_registers {
  set inst [dict get $new_cells $name]
  set lengths [dict create]
  dict for {chain names} $chains {
    if {$chain != $scan_config_chain} {
      dict set lengths $chain [llength $names]
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  set best_distance 0
  foreach peer $start_flops {
    if {![dict exists $chain_of [$peer getName]]} {
      continue
    }
    if {[dict get $lengths [dict get $chain_of [$peer getName]]] > $shortest + $chain_slack
        || ![has_room [[$peer findITerm SE] getNet]]} {
      continue
    }
    set d [distance $inst $peer]
    if {$best eq "" || $d < $best_distance} {
      set best $peer
      set best_distance $d
    }
  }
  set chain [dict get $chain_of [$best getName]]
  set names [dict get $chains $chain]
  set position [lsearch -exact $names [$best getName]]
  if {$position == [llength $names] - 1} {
    set position [expr {$position - 1}]
    set best [find_inst [lindex $names $position]]
  }
  set next [$block findInst [lindex $names [expr {$position + 1}]]]
  set next_input [$next findITerm SI]
  set shift_net [$next_input getNet]
  [$inst findITerm SI] connect $shift_net
  $next_input disconnect
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_[dict size $chain_of]"]
  }
  $next_input connect [$output getNet]
  dict lappend enable_groups [[$best findITerm SE] getNet] $inst
  dict set chains $chain [linsert $names [expr {$position + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $chain
}

# The new registers of each scan enable net hang on one buffer of their own,
# which the electrical repair may size, while the release's enable buffers
# keep their size.
set enable_buffer_master BUFx4f_ASAP7_75t_R
set group 0
dict for {source flops} $enable_groups {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer_master] "eco_scan_enable_buffer_$group"]
  set net [odb::dbNet_create $block "eco_scan_enable_$group"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm SE] connect $net
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  incr group
}
puts "$stage_name: $group scan enable buffers for [llength $new_registers] new registers"

set table [open $report_dir/scan_chains.tsv w]
puts $table $header
dict for {chain names} $chains {
  set clock [expr {$chain == $scan_config_chain ? "cfg_clk" : "clk"}]
  set position 0
  foreach name $names {
    puts $table "$chain\t$position\t$clock\t$name"
    incr position
  }
}
close $table
dict for {chain names} $chains {
  puts "$stage_name: chain $chain holds [llength $names] flops"
}
connect_supplies

# LEGAL PLACES
proc place_new_cells {} {
  global start_cells
  foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
check_placement -verbose
estimate_parasitics -placement
report_timing_state "EDITED, PLACED"
report_checks -path_delay min -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 10 -format end

# REPAIR
# The cells of the release layout keep their size and place; only the nets
# of new cells get buffers. Hold is repaired in the functional mode and with
# the scan enable free, each with the SRAM pins' margin.
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
labelled_repair $stage_name scan-free electrical {
  with_scan_enable_free { repair_design -slew_margin 10 -cap_margin 10 }
}
labelled_repair $stage_name functional setup {
  repair_timing -setup -setup_margin 0
}
labelled_repair $stage_name functional hold {
  with_sram_hold_margin {
    with_hold_delay_cells { repair_timing -hold -hold_margin 0 }
  }
}
labelled_repair $stage_name scan-free hold {
  with_scan_enable_free {
    with_sram_hold_margin {
      with_hold_delay_cells { repair_timing -hold -hold_margin 0 }
    }
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
place_new_cells
check_placement -verbose
connect_supplies

# WIRES OF THE TOUCHED NETS
set places_after [net_pin_places $block]
set rerouted {}
dict for {name pins} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "$stage_name: [llength $rerouted] nets routed again"
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
global_route -end_incremental -congestion_report_file $pnr_dir/6_eco_congestion.rpt

# DETAILED ROUTE
# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the ECO did not touch. The wires of every net on the cells that
# the message names are removed, and the route is run again.
set route_args [list \
  -output_drc $pnr_dir/6_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
    set inst [$block findInst [string trimright $word :.]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $word]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if {$freed == 0} {
    error "DRT-1231 names no cell of the design: $message"
  }
  puts "$stage_name: DRT-1231, wires of $freed nets removed, route again"
}

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose
puts "antenna violations: [check_antennas -report_file $pnr_dir/6_eco_antennas.rpt]"
report_design_area
run_hook ${stage_name}_end

# The list of new cells, for the picture and the record
set handle [open $report_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      puts $handle "[$inst getName]\t[$master getName]"
    }
  }
}
close $handle

write_db $pnr_dir/6_eco.odb
write_def $pnr_dir/6_eco.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/6_eco.spef
read_spef $pnr_dir/6_eco.spef
report_timing_state "AFTER (extracted)"
set eco_pins [get_pins -quiet [lmap name [dict keys $new_cells] { string cat [db_name $name] /* }]]
foreach corner {ss ff} {
  puts "WORST PATH THROUGH THE NEW LOGIC, $corner"
  report_checks -corner $corner -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -through $eco_pins -format full_clock_expanded
}
with_scan_enable_free {
  puts "WORST SCAN-FREE HOLD THROUGH THE NEW LOGIC, ff"
  report_checks -corner ff -path_delay min -through $eco_pins
}
