# Timing of a metal fix on its final netlist and extraction, one corner a session: setup at SS, hold
# at FF, in the functional mode and with the scan enable free; the worst path through each used
# spare; and the slack through each tapped net. LAYOUT_DIR names the layout, CORNER ss or ff,
# USED_SPARES the list of used spares (instance in the first column; empty on the layout before the
# fix), TAPPED the tapped nets.
source flow/settings.tcl
source flow/repair.tcl
source scripts/final_timing.tcl

set corner $::env(CORNER)
set layout_dir $::env(LAYOUT_DIR)
set table $::env(TABLE)
set used_spares $::env(USED_SPARES)
require_inputs [concat [list $layout_dir/7_final.v $layout_dir/7_final.spef $sdc_func] $used_spares]
load_final_timing $corner $layout_dir/7_final.v $sdc_func $layout_dir/7_final.spef

set check [expr {$corner eq "ss" ? "max" : "min"}]
set lines [list "# $check slack at $corner (ps), netlist $layout_dir/7_final.v, parasitics $layout_dir/7_final.spef"]
lappend lines [format "worst functional\t%.1f" [worst_slack -$check]]
with_scan_enable_free {
  lappend lines [format "worst scan enable free\t%.1f" [worst_slack -$check]]
}

# PATHS THROUGH THE SPARES
# One block with the scan enable free serves every spare, since each change of case analysis times
# the whole design again
set spare_lines {}
if {$used_spares ne ""} {
  set source [open $used_spares]
  set spare_lines [split [read $source] \n]
  close $source
}
proc worse {worst paths} {
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
with_scan_enable_free {
  foreach line $spare_lines {
    set instance [lindex [split $line \t] 0]
    if {$instance eq "" || [string match "#*" $instance] || $instance eq "instance"} {
      continue
    }
    set pins [get_pins -quiet $instance/*]
    if {[llength $pins] == 0} {
      puts "FAIL no pins of $instance"
      exit 1
    }
    set worst ""
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        set worst [worse $worst [find_timing_paths -through $pin -path_delay $check]]
      }
    }
    if {[string match "*flop*" $instance]} {
      foreach input {D SI} {
        set worst [worse $worst [find_timing_paths -to [get_pins $instance/$input] -path_delay $check]]
      }
    }
    if {$worst eq ""} {
      puts "FAIL no timed path through $instance"
      exit 1
    }
    lappend lines [format "spare %s\t%.1f\t%s -> %s" $instance {*}$worst]
  }
}

# TAPPED NETS
# In the functional mode, and with the scan enable free for the scan enable's own nets. A path is
# read inside the block that found it, since a change of case analysis drops the paths.
foreach net $::env(TAPPED) {
  set found ""
  set paths [find_timing_paths -through [get_nets $net] -path_delay $check]
  if {[llength $paths] > 0} {
    set found [format "%.1f\tfunctional" [get_property [lindex $paths 0] slack]]
  } else {
    with_scan_enable_free {
      set paths [find_timing_paths -through [get_nets $net] -path_delay $check]
      if {[llength $paths] > 0} {
        set found [format "%.1f\tscan enable free" [get_property [lindex $paths 0] slack]]
      }
    }
  }
  if {$found eq ""} {
    puts "FAIL no timed path through $net"
    exit 1
  }
  lappend lines "net $net\t$found"
}

write_table $table $lines
