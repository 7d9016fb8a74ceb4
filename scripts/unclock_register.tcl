source flow/settings.tcl
load_views ss
read_db $pnr_dir/3_place.odb

# A copy of the placed layout with the clock pin of the first register that matches REGISTER (a
# glob) left open, for the placement check's bad case
set found ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(REGISTER) [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set found $inst
    break
  }
}
if {$found eq ""} {
  error "no register matches $::env(REGISTER) in $pnr_dir/3_place.odb"
}
puts "clock pin of [$found getName] left open"
[$found findITerm CLK] disconnect
file mkdir $::env(CASE_BUILD)/pnr
write_db $::env(CASE_BUILD)/pnr/3_place.odb
