source flow/settings.tcl
load_views ss
read_db $pnr_dir/2_2_pdn.odb

if {$pin_assignment eq ""} {
  # The cells are not placed yet, so this first pass only fixes the sides. Placement places them again.
  source flow/pin_constraints.tcl
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
} else {
  # RELEASE 1.2 PINS
  # Every port takes the layer and box that it has in release 1.2, fixed, so the SoC's top level
  # takes either grade unchanged. Placement then leaves the pins alone.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $pin_assignment]
  set assigned {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match port\t* $line]} {
      continue
    }
    lassign [split $line \t] port direction edge layer x0 y0 x1 y1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "the pin assignment names $port, which the netlist lacks" }
    if {[$bterm getIoType] ne $direction} { error "$port is [$bterm getIoType] in the netlist, $direction in the pin assignment" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    lappend assigned $port
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $assigned} {
      error "the pin assignment has no pin for [$bterm getName]"
    }
  }
  puts "pins: [llength $assigned] ports placed from $pin_assignment"
}

run_hook pins_end
write_db $pnr_dir/2_3_pins.odb
