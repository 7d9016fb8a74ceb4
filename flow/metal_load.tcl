# Loads the spliced layout of a metal-only change, checks its routing against the rules and saves it
# as the database that the final stage reads
source flow/settings.tcl

set eco_def $::env(ECO_DEF)

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_def

# CHECK
# The router counts what breaks a rule on the whole layout and routes nothing
detailed_route -check_only -output_drc $report_dir/metal_eco_check_drc.rpt
write_db $pnr_dir/6_eco.odb
