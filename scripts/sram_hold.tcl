source flow/settings.tcl

# HOLD INTO THE SRAM PINS
# The SRAM views are typical only and derated, so the paths into their
# input pins keep a hold margin of at least min_slack at FF, by the flow's
# final timing: the final netlist and extraction, the functional
# constraints with the scan enable free (as the flow repairs hold), one
# corner a session. The worst hold slack is given by pin class (address,
# write data, enables) with its path, and the pins under the margin are
# counted. Exit 1 on a missing input or a pin without a hold slack, 3 when
# a class is under the margin.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$pnr_dir/7_final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$pnr_dir/7_final.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_func}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$report_dir/sram_hold_$corner.txt"}]
set min_slack 10.0
# SPEF=none times the netlist without wires (the check's own bad case)
source scripts/final_timing.tcl
require_inputs [concat [list $netlist $sdc] [expr {$spef eq "none" ? {} : [list $spef]}]]
load_final_timing $corner $netlist $sdc $spef
if {[llength [get_ports -quiet dft_scan_en]]} {
  unset_case_analysis [get_ports dft_scan_en]
}

set classes {address addr_in "write data" wd_in enables {we_in ce_in}}
set lines {}
lappend lines [format "%-11s %5s %5s %9s %7s  %s" class pins tied "worst ps" "under" "worst pin and its start"]
set status 0
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} {
  puts "FAIL no SRAM in $netlist"
  exit 1
}
foreach {class names} $classes {
  set worst 1e30
  set worst_pin ""
  set count 0
  set under 0
  set tied 0
  foreach sram $srams {
    foreach name $names {
      foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {![string match "${name}*" $port]} {
          continue
        }
        set paths [find_timing_paths -to $pin -path_delay min]
        if {[llength $paths] == 0} {
          # A pin tied to a constant has no hold check; any other is a failure
          set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
          if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
            continue
          }
          puts "FAIL no hold path to [get_full_name $pin]"
          exit 1
        }
        set slack [get_property [lindex $paths 0] slack]
        incr count
        if {$slack < $min_slack} {
          incr under
        }
        if {$slack < $worst} {
          set worst $slack
          set worst_pin "[get_full_name $pin] from [get_full_name [get_property [lindex $paths 0] startpoint]]"
        }
      }
    }
  }
  if {$count == 0} {
    puts "FAIL no SRAM pin of class $class"
    exit 1
  }
  if {$worst < $min_slack} {
    set status 3
  }
  lappend lines [format "%-11s %5d %5d %9.1f %7d  %s" $class $count $tied $worst $under $worst_pin]
}
lappend lines "ps at $corner; margin $min_slack ps; netlist $netlist, parasitics $spef, constraints $sdc with the scan enable free"
if {$status} {
  lappend lines "FAIL hold into an SRAM pin under $min_slack ps"
}

write_table $table $lines
exit $status
