# Procedures that the tree, route, trim and ECO stages share for their repairs.

# CONSTRAINT VALUES
# A value that a stage needs from the functional constraints is read from
# them, so that it follows a change there: the clock uncertainty of a kind
# (setup or hold), which the constraints give once for all clocks.
proc constraint_uncertainty {kind} {
  return [sdc_number "^\\s*set_clock_uncertainty\\s+-$kind\\s+(\[0-9.\]+)\\s"]
}

# SETTINGS FOR ONE BLOCK
# A setting is changed, the block runs in the caller's frame, and the
# setting is restored, also when the block fails. A wrapper must call it by
# tailcall, or the block would run in the wrapper's own frame.
proc with_setting {change restore body} {
  eval $change
  catch {uplevel 1 $body} result options
  eval $restore
  return -options $options $result
}

# SCAN ENABLE FREE
# The functional mode holds the scan enable at 0, so its own nets are
# constant there: the timer leaves them out of the slew and capacitance
# counts, and the shift paths out of hold. Work that must see them runs in a
# block with the scan enable free.
proc with_scan_enable_free {body} {
  tailcall with_setting {unset_case_analysis [get_ports dft_scan_en]} \
    {set_case_analysis 0 [get_ports dft_scan_en]} $body
}

# HOLD MARGIN AT THE SRAM PINS
# The SRAM views are typical only and derated, so paths into their pins get
# sram_hold_margin more than the rest: while a block runs, the SRAM clock
# pins carry the constraints' hold uncertainty plus that margin, and the
# pins' own uncertainty is removed afterwards. The aim is 10 ps at FF by the
# final timing; the 2 ps over it cover the ECO's own new wires.
set sram_hold_margin 12
proc sram_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 8} {
    error "found [llength $pins] SRAM clock pins, not 8"
  }
  return $pins
}

proc with_sram_hold_margin {body} {
  global sram_hold_margin
  set pins [sram_clock_pins]
  set uncertainty [expr {[constraint_uncertainty hold] + $sram_hold_margin}]
  tailcall with_setting [list set_clock_uncertainty -hold $uncertainty $pins] \
    [list unset_clock_uncertainty -hold $pins] $body
}

# DELAY CELLS FOR HOLD
# The layout's cell list bars every *xp* cell, the kit's delay cells
# (HBnxp67) among them, so hold repair strings plain buffers of about
# 30 ps at SS each. While a hold repair runs, the regular-threshold delay
# cells are allowed, and barred again afterwards; they serve hold buffers
# alone.
# At 1.1 GHz they cost too much setup: a delay cell's SS delay is about 2.7 times its FF delay,
# against about 2 for a buffer, and A0's input paths carried 145 ps of them at SS for 54 ps at FF
# (run 20), so the grade's hold repairs use plain buffers alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {$grade ne ""} {
  set hold_delay_cells {}
}
proc with_hold_delay_cells {body} {
  global hold_delay_cells
  if {[llength $hold_delay_cells] == 0} {
    return [uplevel 1 $body]
  }
  set cells [get_lib_cells [lmap name $hold_delay_cells { string cat */ $name }]]
  if {[llength $cells] == 0} {
    error "no delay cells among the loaded libraries"
  }
  tailcall with_setting [list unset_dont_use $cells] [list set_dont_use $cells] $body
}

# LABELLED REPAIRS
# Every repair step is written to the log between a begin and an end line
# that name its stage, mode (functional, or scan-free with the scan enable
# free) and kind (electrical, setup, hold, or recovery of hold buffers). The end line gives the hold
# buffers that the step added (cells named holdN, counted in the database),
# split by where each ends: on a scan input or scan enable (scan shift) or
# elsewhere (functional). The hold buffer count of a build reads these lines
# alone.
proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# The scan input and scan enable pins that a cell's output reaches, directly or through a chain of
# buffers and delay cells
proc chain_scan_pins {inst} {
  set pins {}
  set queue [list $inst]
  set seen 0
  while {[llength $queue] > 0 && $seen < 64} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr seen
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set pin [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {[string match SDF* $master] && $pin in {SI SE}} {
          lappend pins $load
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $pins
}

# A hold buffer is a scan shift buffer when the chain of buffers that it
# starts ends on a scan input or scan enable pin.
proc hold_cell_is_shift {inst} {
  return [expr {[llength [chain_scan_pins $inst]] > 0}]
}

proc labelled_repair {stage mode kind body} {
  if {$mode ni {functional scan-free} || $kind ni {electrical setup hold recovery}} {
    error "repair label with mode '$mode' and kind '$kind'"
  }
  set before [hold_cells]
  puts "REPAIR BEGIN stage=$stage mode=$mode kind=$kind"
  uplevel 1 $body
  set block [ord::get_db_block]
  set added 0
  set shift 0
  set earlier [dict create]
  foreach name $before {
    dict set earlier $name 1
  }
  foreach name [hold_cells] {
    if {[dict exists $earlier $name]} {
      continue
    }
    incr added
    if {[hold_cell_is_shift [$block findInst $name]]} {
      incr shift
    }
  }
  set removed [expr {[llength $before] + $added - [llength [hold_cells]]}]
  puts "REPAIR END stage=$stage mode=$mode kind=$kind hold_buffers=$added functional=[expr {$added - $shift}] scan_shift=$shift removed=$removed"
}
