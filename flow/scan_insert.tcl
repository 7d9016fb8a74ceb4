source flow/settings.tcl
load_views ss
read_db $pnr_dir/2_3_pins.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name. Both have QN only,
# so the chains invert.
# The scan enable joins every SE pin now, and the scan inputs are stitched after a first placement.
set scan_enable [$block findNet dft_scan_en]
if {$scan_enable eq "NULL"} { error "the netlist has no dft_scan_en net" }

set swaps {}
foreach {plain scan} $scan_twins {
  foreach vt {R L} {
    dict set swaps ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
  }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    set flop_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $swaps $name] $flop_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }
puts "scan flops: $swapped"
connect_supplies

run_hook scan_insert_end
write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
