source flow/settings.tcl

set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set check_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/reports/check_views"}]
set netlist $views/$design.v
set spef $views/${design}_nominal_rc.spef
set abstract $views/$design.lef

# A view may differ from the routed design by 10 ps. Its tables are interpolated between
# characterized slews and loads, which costs a few ps, while a driving cell counted at the
# clock port (about 25 ps) or another corner's clock-to-output (over 100 ps) stays outside.
set tolerance 10.0

# Port paths and clock figures, as {port clock}
set input_ports {{pixel_first clk} {pixel_vertex[0] clk} {reg_addr[0] cfg_clk} {reg_req cfg_clk}}
set output_ports {{pair_data[0] clk} {map_ready clk} {reg_ack cfg_clk}}
set clock_ports {clk cfg_clk}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$status} { fail "$command: $result" }
  return $text
}

proc worst_slack {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { fail "no path for $arguments" }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { fail "no slack for $arguments" }
  return $slack
}

# SESSION OF ONE CORNER AND ONE SIDE
# The view side instantiates the block's Liberty in a one-cell wrapper and the
# routed side reads the flat netlist with its SPEF. Both get the functional
# SDC's clocks, mode, derates, drivers and loads. Port delays are the check's
# own and zero on the clock port, because the SDC counts them from a register
# clock pin inside the block that the wrapper does not have.
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) corner side
  foreach input [list $netlist $spef $abstract $views/${design}_$corner.lib $sdc_func] {
    if {![file exists $input]} { fail "missing input $input" }
  }
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $lib_files($corner) { read_liberty $lib }

  if {$side eq "view"} {
    read_lef $abstract
    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} { fail "the $corner view has no single cell $design" }

    # WRAPPER
    set directions [dict create]
    set widths [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        set name $base
        if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
          dict set widths $base $index
        }
      }
      dict set directions $name $direction
    }
    set wrapper $::env(WORK)/wrapper_$corner.v
    set out [open $wrapper w]
    puts $out "module view_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
      puts $out "  $direction $range$name;"
    }
    set connections [lmap name [dict keys $directions] { format "    .%s(%s)" $name $name }]
    puts $out "  $design u_block (\n[join $connections ",\n"]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design view_wrapper
  } else {
    read_verilog $netlist
    link_design $design
  }

  # CONSTRAINTS
  set source [open $sdc_func]
  set text [string map {"\\\n" " "} [read $source]]
  close $source
  set kept 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_driving_cell|set_load)\M} $line]} {
      uplevel #0 $line
      incr kept
    }
  }
  if {$kept == 0} { fail "no constraint taken from $sdc_func" }
  set_propagated_clock [all_clocks]
  foreach item $input_ports {
    lassign $item port clock
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach item $output_ports {
    lassign $item port clock
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  if {$side eq "routed"} {
    read_spef $spef
  }

  # FIGURES
  # Each figure is a time at the block's ports, in ps: the setup and hold
  # values of an input, the late and early clock-to-output of an output.
  set figures {}
  foreach item $input_ports {
    lassign $item port clock
    set period [get_property [get_clocks $clock] period]
    set from [list -from [get_ports $port] -to [get_clocks $clock]]
    lappend figures "$port setup" [expr {$period - [worst_slack [concat $from -path_delay max]]}]
    lappend figures "$port hold" [expr {-[worst_slack [concat $from -path_delay min]]}]
  }
  foreach item $output_ports {
    lassign $item port clock
    set period [get_property [get_clocks $clock] period]
    set to [list -from [get_clocks $clock] -to [get_ports $port]]
    lappend figures "$port clock to output, late" [expr {$period - [worst_slack [concat $to -path_delay max]]}]
    lappend figures "$port clock to output, early" [worst_slack [concat $to -path_delay min]]
  }

  # CLOCK PINS
  # The minimum period is the period less the worst slack within the clock,
  # the view's minimum_period arc or the routed design's worst internal path.
  # Pulse width is the worst slack of each half period over the clock's sinks.
  set pulse_text [capture {report_check_types -min_pulse_width -verbose -max_count 1000000}]
  set period_text [capture {report_check_types -min_period -verbose -max_count 1000000}]
  foreach clock $clock_ports {
    set period [get_property [get_clocks $clock] period]
    if {$side eq "view"} {
      set pattern "Pin: u_block/$clock\\s*\\n\\s*\[-\\d.\]+\\s+period\\s*\\n\\s*(-?\[\\d.\]+)\\s+min period"
      if {![regexp $pattern $period_text -> minimum]} {
        fail "no minimum period at the view's $clock pin"
      }
      lappend figures "$clock minimum period" [expr {abs($minimum)}]
    } else {
      set internal [list -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max]
      lappend figures "$clock minimum period" [expr {$period - [worst_slack $internal]}]
    }

    foreach half {high low} {
      set worst ""
      foreach entry [lrange [split [string map [list "Pin: " \x01] $pulse_text] \x01] 1 end] {
        if {![regexp "clock $clock \\((rise|fall) edge\\)" $entry -> edge]} { continue }
        if {![regexp {required pulse width \((high|low)\)} $entry -> kind]} {
          fail "unparsed pulse width entry: [lindex [split $entry \n] 0]"
        }
        if {$kind ne $half} { continue }
        if {![regexp {\n\s*(-?[\d.]+)\s+slack} $entry -> slack]} {
          fail "pulse width entry without slack: [lindex [split $entry \n] 0]"
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} { fail "no $half pulse width check on $clock" }
      lappend figures "$clock pulse width slack, $half" $worst
    }
  }

  # INSERTION
  # The earliest and latest rising arrival at a sink, taken last and without
  # the derates. A view holds the tree's nominal latency, which the derates
  # of the SoC's own timing then scale like every other arc of the block.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock $clock_ports {
    set text [capture [list report_clock_latency -clocks $clock -include_internal_latency]]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> early late]} {
      fail "no rising latency of $clock in:\n$text"
    }
    lappend figures "$clock insertion, early" $early "$clock insertion, late" $late
  }

  set out [open $::env(WORK)/${corner}_$side.txt w]
  foreach {name value} $figures {
    puts $out [format "%s\t%.2f" $name $value]
  }
  close $out
  exit 0
}

# EVERY CORNER, BOTH SIDES
# One corner to a session, as the views themselves were written.
file mkdir $work
set ::env(WORK) $work
set rows {}
set failures {}
foreach corner $check_corners {
  foreach side {view routed} {
    set ::env(CHECK_SESSION) [list $corner $side]
    set log $work/${corner}_$side.log
    file delete $work/${corner}_$side.txt
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] > $log 2>@1}]} {
      set reason [exec sh -c "grep -m1 '^FAIL\\|Error' $log || tail -1 $log"]
      fail "$corner $side session: $reason (see $log)"
    }
    unset ::env(CHECK_SESSION)
    set values($side) [dict create]
    set handle [open $work/${corner}_$side.txt]
    foreach line [split [string trim [read $handle]] \n] {
      if {![regexp {^([^\t]+)\t(-?[\d.]+)$} $line -> name value]} {
        close $handle
        fail "unparsed figure line '$line' of $corner $side"
      }
      dict set values($side) $name $value
    }
    close $handle
  }
  dict for {name view} $values(view) {
    if {![dict exists $values(routed) $name]} {
      fail "$corner $name has no routed figure"
    }
    set routed [dict get $values(routed) $name]
    set difference [expr {$view - $routed}]
    lappend rows [format "%-6s %-36s %10.1f %10.1f %8.1f" $corner $name $view $routed $difference]
    # A view that asks for more pulse width or a longer period than the
    # routed design needs is safe for the SoC, so those two figures fail
    # only on the other side.
    if {[string match "*pulse width slack*" $name]} {
      set excess [expr {$difference}]
    } elseif {[string match "*minimum period" $name]} {
      set excess [expr {-$difference}]
    } else {
      set excess [expr {abs($difference)}]
    }
    if {$excess > $tolerance} {
      lappend failures [format "%s %s: view %.1f ps, routed %.1f ps, differs by %.1f ps (tolerance %.0f ps)" \
        $corner $name $view $routed $difference $tolerance]
    }
  }
}

set report $work/check_views.txt
set out [open $report w]
foreach line [concat [list [format "%-6s %-36s %10s %10s %8s" corner figure view_ps routed_ps diff_ps]] $rows] {
  puts $out $line
  puts $line
}
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $failure"
}
close $out
if {[llength $failures] > 0} {
  exit 1
}
puts "views agree with the routed design within $tolerance ps, or are stricter on pulse width and period"
