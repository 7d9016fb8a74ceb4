source flow/settings.tcl

set views $build/views
file mkdir $views

# The kit's extraction rules hold one RC model, so one SPEF named for it serves every corner.
set spef_view $views/${design}_nominal_rc.spef

# The hand-off Liberty counts no driving cell at the clock port, because
# write_timing_model would add its delay to every arc. Each corner gets a
# session of its own, or the fast view takes the slow clock-to-output.
set view_sdc $pnr_dir/7_final_views.sdc

# LIBERTY SESSION OF ONE CORNER
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  load_views $corner
  read_db $pnr_dir/7_final.odb
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_view

  # The model holds the tree's own latency and none from outside the block.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

# CONSTRAINTS SESSION OF ONE MODE
# The port delays count from the mean clock arrival, so the mode's SDC is
# read against the routed tree and its parasitics and written out resolved.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  load_views ss
  read_db $pnr_dir/7_final.odb
  read_spef $spef_view
  set ::clock_tree_built 1
  read_sdc [set sdc_$mode]
  set_propagated_clock [all_clocks]
  write_sdc $views/$design.$mode.sdc
  exit
}

# LOAD
# Timing here is the functional mode as signed off, with scan held off.
load_views $corners
read_db $pnr_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layer_parasitics
run_hook final_start
connect_supplies

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
set block [ord::get_db_block]
set physical_only {}
foreach lib [[$block getDataBase] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $pnr_dir/7_final.odb
write_def $pnr_dir/7_final.def
write_verilog -remove_cells $physical_only $pnr_dir/7_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/7_final.spef
read_spef $pnr_dir/7_final.spef

# TIMING
puts "FINAL TIMING"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# HAND-OFF VIEWS
set view_corners [dict keys $corner_tags]
file copy -force $pnr_dir/7_final.v $views/$design.v
file copy -force $pnr_dir/7_final.spef $spef_view
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Corner-named copies of the one extraction and the single-mode SDC of
# earlier builds are removed, so that no stale view is handed off.
set stale [lmap corner $view_corners { string cat $views/${design}_$corner.spef }]
file delete -- {*}$stale $views/$design.sdc

set source [open $sdc_func]
set text [string map {"\\\n" " "} [read $source]]
close $source
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target

file mkdir $build/logs
foreach corner $view_corners {
  set ::env(VIEW_CORNER) $corner
  exec [info nameofexecutable] -exit -no_init -threads $threads \
    -log $build/logs/7_views_$corner.log [info script] > /dev/null
  unset ::env(VIEW_CORNER)
}
foreach mode {func shift} {
  set ::env(VIEW_MODE) $mode
  exec [info nameofexecutable] -exit -no_init -threads $threads \
    -log $build/logs/7_views_$mode.log [info script] > /dev/null
  unset ::env(VIEW_MODE)
}

# GDS AND PICTURE
# The SRAMs have no layout in the kit and stay black boxes in the GDS.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[string map {VT {}} $vt]_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py \
  --def $pnr_dir/7_final.def \
  --tech $klayout_tech \
  --lef $tech_lef {*}[concat {*}[lmap lef [concat $cell_lefs $macro_lefs] {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --gds $gds}]] \
  {*}[concat {*}[lmap name $macro_names {list --empty $name}]] \
  --top $design \
  --out $pnr_dir/7_final.gds \
  --picture $views/$design.png \
  >@ stdout 2>@ stderr
file copy -force $pnr_dir/7_final.gds $views/$design.gds
run_hook final_end
