# Bad floorplan for check_floorplan: a cell moved into the channel halo of the fifth sketch row
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set west_bank [$block findInst [lindex [lsort -dictionary $banks] end-1]]
set box [$west_bank getBBox]
foreach inst [$block getInsts] {
  if {[string match u_sketch.g_row* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMax] + 540}] [expr {[$box yMin] + 2700}]
    break
  }
}
write_db $::env(BAD_DB)
