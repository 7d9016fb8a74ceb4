# PIN SIDES
# Surfel and scan inputs come from the point processor on the west, pair records leave east, and the
# register port, clocks, resets and test ports use the north edge. Side edges take the horizontal pin
# layers, the north edge the vertical ones.
proc port_names {patterns} {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} { error "no port matches $patterns" }
  lmap port $ports { get_full_name $port }
}

set_io_pin_constraint -region left:* -pin_names [port_names {surfel_* pixel_* map_ready}]
set_io_pin_constraint -region right:* -pin_names [port_names {pair_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {reg_* clk cfg_clk rst_n cfg_rst_n dft_*}]
