source flow/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$pnr_dir/3_place.def"}]
set fanout_limit 32
if {![file exists $def_file]} {
  puts "FAIL missing placed design $def_file"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# REGISTER LOADS
# Clock gates drive clock nets and are no registers here.
set registers 0
set widest 0
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $fanout_limit} {
      lappend over [list $loads [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

puts "registers: $registers, most loads on one register output: $widest, limit $fanout_limit"
if {$registers == 0} {
  puts "FAIL no registers in $def_file"
  exit 1
}
if {[llength $over] > 0} {
  foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
    puts "FAIL [lindex $entry 1] drives [lindex $entry 0] loads"
  }
  puts "FAIL [llength $over] register outputs drive more than $fanout_limit loads"
  exit 1
}
puts "fanout check passed"
