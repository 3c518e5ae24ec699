# Bad floorplan for check_floorplan: one sketch bank turned to face away from its channel
read_db $::env(GOOD_DB)
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set bank [[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
write_db $::env(BAD_DB)
