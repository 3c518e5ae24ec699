# Bad floorplan for check_floorplan: the fifth sketch row lowered 3 um from the north edge
read_db $::env(GOOD_DB)
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
foreach name [lrange [lsort -dictionary $banks] end-1 end] {
  set bank [[ord::get_db_block] findInst $name]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation $x [expr {$y - 3000}]
  $bank setPlacementStatus FIRM
}
write_db $::env(BAD_DB)
