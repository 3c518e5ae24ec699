# Bad ECO for eco_hold: delay cells added until they pass 8.5% of the standard-cell area,
# half named as the resizer names hold buffers and half otherwise
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set hold 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cells [expr {$cells + [area $master]}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold [expr {$hold + [area $master]}]
  }
}
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set added 0
while {$hold < 0.085 * $cells} {
  set name [expr {$added % 2 ? "eco_delay_$added" : "hold[expr {900000 + $added}]"}]
  odb::dbInst_create $block $delay $name
  set hold [expr {$hold + [area $delay]}]
  set cells [expr {$cells + [area $delay]}]
  incr added
}
puts "$added delay cells added"
write_db $::env(BAD_DB)
