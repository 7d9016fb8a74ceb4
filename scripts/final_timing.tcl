# Shared by the scripts that time the final netlist, one corner a session.

# A missing input fails the script; it is never taken as an empty result.
proc require_inputs {inputs} {
  foreach input $inputs {
    if {![file exists $input]} {
      puts "FAIL missing input $input"
      exit 1
    }
  }
}

# The netlist with propagated clocks at one corner. SPEF none times it
# without wires.
proc load_final_timing {corner netlist sdc spef} {
  global design
  load_views $corner
  read_verilog $netlist
  link_design $design
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne "none"} {
    read_spef $spef
  }
}

# A report's lines go to its table and to the log alike
proc write_table {path lines} {
  file mkdir [file dirname $path]
  set out [open $path w]
  foreach line $lines {
    puts $out $line
    puts $line
  }
  close $out
}
