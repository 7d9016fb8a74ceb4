source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# LIBRARIES
set_thread_count $threads
foreach lib $lib_files(ss) { read_liberty $lib }
set_dont_use [concat $dont_use $synth_dont_use]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_tie_cells -high $tie_high -low $tie_low

# DESIGN RULES
# Registers keep their names and never store their complement, so the sign-off RTL check can pair
# them. The RTL copies registers on purpose to hold the 32-load fanout limit, and those copies must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
# Modules stay apart in the names only, so that area and placement can be read per unit. The
# synchronizers and clock gates keep their borders too, so that no logic joins their stages or the
# reset bypass.
set_keep_hierarchy -all -across
set_keep_hierarchy sync_2ff reset_sync clock_gate

read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_func

# Synthesis spends spare time on area, which builds every association stage to just meet the clock.
# The stage margin of the settings keeps the compute stages near the slack of A0. Each stage is cut to
# about 500 ps of placed logic, so the margin can be met.
set stage_margin_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {(^|[./])a([0-9]+)_} [get_full_name $pin] -> lead stage] && $stage >= 4} {
    lappend stage_margin_pins $pin
  }
}
set_path_margin $stage_margin -to $stage_margin_pins

# Clock gates are instantiated on purpose, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/area_by_module.txt
report_cell_usage -flat > $out_dir/area.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$design.v
