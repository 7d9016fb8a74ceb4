# PLATFORM
set design saluzzo_icp
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set pnr_dir $build/pnr
set report_dir $build/reports

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# SPEED GRADE
# Empty for the 1.0 GHz releases; the 1.1 GHz grade (fast) takes its own constraints, release 1.2's
# pins and SLVT cells for the layout's repairs.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ni {"" fast}} { error "unknown speed grade '$grade'" }

# SPARE CELLS
# SPARES=1 builds the grade with spare cells and SPARES=0 the same flow without the spare step. Both
# take hold buffers back on the routed database where the ends behind them keep their margin, repeat
# the stage trim while the spread stays over its window (three rounds at most), and take back only
# the threshold twins on paths that then miss hold. The releases keep one round and take back all.
set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : ""}]
if {$spares ni {"" 0 1}} { error "SPARES is '$spares', not 0, 1 or empty" }
if {$spares ne "" && $grade ne "fast"} { error "the spare flow builds the 1.1 GHz grade alone" }
set hold_recovery [expr {$spares ne ""}]
set trim_rounds [expr {$spares ne "" ? 3 : 1}]
set twin_takeback [expr {$spares ne "" ? "path" : "all"}]

set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
if {$grade eq "fast"} { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
set macro_names {fakeram_256x128 fakeram7_2048x39}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# LIBRARIES BY CORNER
set corners {ss ff}              ;# loaded together where setup and hold are repaired
# LVT and RVT only at 1.0 GHz, which keeps the specification's 35% SLVT cap met by construction. The
# 1.1 GHz grade adds SLVT, which synthesis leaves out and the layout's repairs use where a path needs it.
set vt_flavours {RVT LVT}
if {$grade eq "fast"} { lappend vt_flavours SLVT }
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
  set lib_files($corner) {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      if {[llength $found] == 0} { error "no $group $vt $tag library under $platform_dir" }
      lappend lib_files($corner) [lindex $found 0]
    }
  }
  # The SRAM views come last: the first library sets the units, and the SRAMs' are in ns and pF
  foreach name $macro_names { lappend lib_files($corner) $platform_dir/lib/NLDM/$name.lib }
}

# CELLS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN and swap to SDFH after the floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQN*}
set synth_dont_use [expr {"SLVT" in $vt_flavours ? {*_ASAP7_75t_SL} : {}}]
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# Both flavours in use must fill, or the filler step stops on a row next to an L cell (DPL-0050)
set fill_cells {}
foreach flavour [lmap vt $vt_flavours { string map {VT {}} $vt }] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ASSOCIATION STAGE BALANCE
# Delaying the clocks of whole stages moves the mean clock arrival, from which the port budgets and the
# port skew window count: in run 11 it left 144 port registers over 50 ps early at SS. The stage clocks
# therefore stay as the tree builds them, and the trim stage uses threshold twins alone.
set stage_clock_delays 0

# CONSTRAINTS
set sdc_func [expr {$grade eq "" ? "constraints/$design.func.sdc" : "constraints/${design}_$grade.func.sdc"}]
set sdc_shift constraints/$design.shift.sdc

# SYNTHESIS
# The compute stages (A4 to A16) are synthesized with a margin that holds them near the slack of A0,
# for the stage balance target. A0 spends the fixed west input budget and about 80 ps of logic, so
# the margin is the clk period less both (520 ps at 1.0 GHz, 429 ps at 1.1 GHz).
proc sdc_number {pattern} {
  global sdc_func
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} { error "$sdc_func matches '$pattern' [expr {[llength $found] / 2}] times, not once" }
  return [lindex $found 1]
}
set clk_period [sdc_number {^create_clock -name clk -period ([0-9.]+) }]
set west_input_budget [sdc_number {^set_input_delay \{\*\}\$core -max ([0-9.]+) \$west_inputs$}]
set stage_margin [expr {$clk_period - $west_input_budget - 80}]

# PINS
# The grade keeps release 1.2's pins, from a pin assignment written once from its final DEF
set pin_assignment [expr {$grade eq "" ? "" : "flow/pin_assignment.tsv"}]

# LAYERS
set signal_layers M2-M7          ;# M1 carries only cell pins and rails
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# FLOORPLAN
# The core follows from the cell area (with scan flops) and the macros at 54% starting utilization
# and an east-west aspect of 1.25, unless the frozen outline is given here in um.
set core_utilization 0.54
set core_aspect 1.25
# Frozen at RTL freeze: 8,783.9 um2 of cells (scan flops counted) and 19,165.8 um2 of macros at 54%
# and 1.25, snapped to whole rows, sites and tracks
set core_width_frozen 256.608
set core_height_frozen 205.200
# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4/M5 tracks (0.048)
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t
# Bands and channels west to east in um; the east band takes the rest of the core width
set west_band 24.0
set channel_a 12.0
set channel_c 22.0
set channel_b 12.0
set east_band_min 40.0
# Index banks on the outside of each pair, surfel stacks in the middle, pins facing the channels
set index_orient {MY R0 MY R0}
set surfel_orient {MY R180 R0 MX}
# M4 tracks repeat every 0.048 um. A flipped 256x128 bank needs its origin 0.024 um off the grid, and
# the M4 obstructions of stacked or neighbouring banks need 0.072 um between them, so the upper banks
# sit 84.120 um above the lower ones and back-to-back macros keep a small gap.
set surfel_stack_pitch 84.120
set macro_gap 0.2
set m4_pitch 0.048
set macro_halo 2.0
set tap_distance 25

# POWER
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set pdn_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set pdn_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}

# SCAN
set scan_chains 8
set scan_config_chain 7          ;# the cfg_clk flops; chains 0 to 6 hold the clk flops

# PLACEMENT
set place_density 0.62
set place_seed 1

# PROCEDURES
# Every layout stage reads the same views, so they are loaded in one place.
proc load_views {corners} {
  global tech_lef cell_lefs macro_lefs lib_files threads
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    foreach lib $lib_files($corner) {
      if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
    }
  }
}

proc set_layer_parasitics {} {
  global rc_script
  source $rc_script
  # The platform gives M8 and M9 no resistance, which stops any power grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every stage that adds cells joins their supply pins again
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Sources a stage hook of the tool in use, where the make include names a folder for them.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} { return }
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $path]} {
    puts "hook: $path"
    uplevel #0 [list source $path]
  }
}
