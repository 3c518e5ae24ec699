# Routed signal and clock wire length by layer, from a final database (WIRE_DB)
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths {}
set decoder [odb::dbWireDecoder]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set last {}
  while {1} {
    set kind [$decoder next]
    if {$kind == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$kind in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
      continue
    }
    if {$kind == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] && [lindex $last 2] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last [list {*}$point $layer]
    } elseif {$kind == $::odb::dbWireDecoder_TECH_VIA || $kind == $::odb::dbWireDecoder_VIA} {
      set last [list {*}[$decoder getPoint] [[$decoder getLayer] getName]]
    }
  }
}

set total 0
foreach layer [lsort [dict keys $lengths]] {
  set total [expr {$total + [dict get $lengths $layer]}]
}
foreach layer [lsort [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  puts [format "WIRE %-3s %10.0f um %5.1f%%" $layer [expr {$length / double($dbu)}] [expr {100.0 * $length / $total}]]
}
puts [format "WIRE all %10.0f um" [expr {$total / double($dbu)}]]
