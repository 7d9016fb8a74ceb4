source flow/settings.tcl

set corner $::env(CORNER)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$pnr_dir/7_final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$pnr_dir/7_final.spef"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$build/views/${design}_clock_arrivals_$corner.txt"}]
source scripts/final_timing.tcl
require_inputs [list $netlist $spef $sdc_func]

# ONE CORNER A SESSION
load_final_timing $corner $netlist $sdc_func $spef

# ARRIVALS AT THE REGISTERS AND SRAMS
# Early and late figures carry the 5% derates of the constraints. The mean
# is the one that the port budgets count from.
set lines {}
lappend lines [format "%-8s %-6s %-10s %6s %9s %9s %9s" clock corner sinks count early_min late_max mean]
foreach clock {clk cfg_clk} {
  foreach kind {registers srams} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
      if {($kind eq "srams") != $macro} {
        continue
      }
      set low [get_property $pin arrival_min_rise]
      set high [get_property $pin arrival_max_rise]
      if {$low eq "" || $high eq "" || abs($high) > 1e20} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
      }
      lappend early $low
      lappend late $high
    }
    if {[llength $early] == 0} {
      if {$kind eq "registers"} {
        puts "FAIL clock $clock reaches no register"
        exit 1
      }
      continue
    }
    set mean [expr {$kind eq "registers" ? [format %9.1f [mean_clock_arrival $clock]] : [format %9s -]}]
    lappend lines [format "%-8s %-6s %-10s %6d %9.1f %9.1f %s" $clock $corner $kind [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
  }
}
lappend lines "ps; netlist $netlist, parasitics $spef, constraints $sdc_func"

write_table $table $lines
