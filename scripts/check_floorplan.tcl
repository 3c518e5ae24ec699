# Holds a placed cic database to the floorplan and scan targets
# Reads CHECK_DB and CHECK_CHAINS, and the flow's settings from flow/flow.mk.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline and utilization
# The core must be its outline's frozen size, so a derivative built in the
# other outline (of the same area) fails here.
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
check outline [expr {abs($width / $::env(CORE_WIDTH) - 1) <= 0.01 && abs($height / $::env(CORE_HEIGHT) - 1) <= 0.01 &&
    abs($ratio / $::env(ASPECT_RATIO) - 1) <= 0.01}] \
  [format "core %.2f x %.2f um (%.3f), %s outline %.2f x %.2f um (%.3f)" $width $height $ratio \
    $::env(OUTLINE) $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $::env(ASPECT_RATIO)]

# Feed points of sign-off's drop analysis, from the outline's own file
set outside {}
set points 0
set channel [open $::env(POWER_SOURCES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    incr points
    if {$x < [um [$die xMin]] || $x > [um [$die xMax]] || $y < [um [$die yMin]] || $y > [um [$die yMax]]} {
      lappend outside "$layer $x $y"
    }
  }
}
close $channel
check feed_points [expr {$points > 0 && [llength $outside] == 0}] \
  "[llength $outside] of $points points of $::env(POWER_SOURCES) outside the die [lrange $outside 0 2]"

set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ($width * $height)}]
check utilization [expr {abs($utilization - $::env(UTILIZATION)) <= 0.05}] \
  [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION)}]]

# Macros: each kind by master, ordered by instance name
proc macros_of {master_name} {
  set names {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$::block findInst $name]
  }
  return $found
}

set banks [macros_of fakeregfile_128x64]
set tables [macros_of fakeram_256x64]
set stores [macros_of fakeregfile_64x64]
set rows $::env(SKETCH_ROWS)
check macro_count [expr {$rows >= 3 && $rows <= 5 && [llength $banks] == 2 * $rows && [llength $tables] == 2 && [llength $stores] == 1}] \
  "[llength $banks] sketch banks for $rows rows, [llength $tables] table banks, [llength $stores] gradient store"

set wrong {}
foreach inst $banks expected [lrepeat [expr {[llength $banks] / 2}] MY R0] {
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
foreach inst [concat $tables $stores] expected {MY R0 MY} {
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "pin edges face their logic"}]

if {$::env(OUTLINE) eq "wide"} {
  # Band: one height, 18 um channels inside a row, rows back to back. A fifth
  # pair stands apart in the north strip, with its own channel.
  set band_rows [expr {min([llength $banks] / 2, $::env(BAND_ROWS))}]
  set band [lrange $banks 0 [expr {2 * $band_rows - 1}]]
  set north_pair [lrange $banks [expr {2 * $band_rows}] end]
  set problems {}
  for {set index 0} {$index < [llength $band]} {incr index} {
    set box [[lindex $band $index] getBBox]
    if {[$box yMin] != [[[lindex $band 0] getBBox] yMin]} {
      lappend problems "[[lindex $band $index] getName] off the band"
    }
    if {$index + 1 < [llength $band]} {
      set gap [um [expr {[[[lindex $band [expr {$index + 1}]] getBBox] xMin] - [$box xMax]}]]
      set expected [expr {$index % 2 == 0 ? $::env(SKETCH_CHANNEL) : 0}]
      if {abs($gap - $expected) > 0.1} {
        lappend problems [format "gap %.2f um after %s" $gap [[lindex $band $index] getName]]
      }
    }
  }
  if {[llength $north_pair]} {
    lassign $north_pair west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin] || abs($gap - $::env(SKETCH_CHANNEL)) > 0.1} {
      lappend problems [format "north pair %.2f um apart or not level" $gap]
    }
  }
  check sketch_band [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$band_rows facing pairs back to back, [llength $north_pair] banks in the north strip"}]

  set problems {}
  foreach inst [concat $tables $north_pair] {
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.1} {
      lappend problems "[$inst getName] not at the north edge"
    }
  }
  # The gradient store stands halfway between two bump rows
  foreach inst $stores {
    set middle [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    set offset [expr {fmod($middle - $::env(BUMP_Y0), $::env(BUMP_PITCH)) - $::env(BUMP_PITCH) / 2.0}]
    if {abs($offset) > 0.1} {
      lappend problems [format "%s %.2f um off the middle between bump rows" [$inst getName] $offset]
    }
  }
  set macro_summary "[expr {[llength $north_pair] ? "table pair and fifth row" : "table pair"}] flush north, gradient store between bump rows, strips clear"
  if {[[[lindex $tables 0] getBBox] xMin] < [[[lindex $stores 0] getBBox] xMax]} {
    lappend problems "table banks west of the gradient store"
  }
  if {[llength $north_pair]} {
    set west_gap [um [expr {[[[lindex $north_pair 0] getBBox] xMin] - [[[lindex $stores 0] getBBox] xMax]}]]
    set east_gap [um [expr {[[[lindex $tables 0] getBBox] xMin] - [[[lindex $north_pair 1] getBBox] xMax]}]]
    if {min($west_gap, $east_gap) < 2 * $::env(MACRO_HALO) - 0.1} {
      lappend problems [format "north pair not between the gradient store and the tables (%.2f and %.2f um)" $west_gap $east_gap]
    }
    set clearance [um [expr {[[[lindex $north_pair 0] getBBox] yMin] - [[[lindex $band 0] getBBox] yMax]}]]
    if {$clearance < $::env(BAND_CLEARANCE) - 0.1} {
      lappend problems [format "north pair %.2f um above the band" $clearance]
    }
  }
} else {
  # Tall outline: rows 0 to 3 in two tiers of two back-to-back pairs, the
  # fifth pair flush north, the table pair under the tiers at the east end
  # of the field, above the south strip
  set band_rows 4
  set band [lrange $banks 0 7]
  set north_pair [lrange $banks 8 end]
  set problems {}
  foreach first {0 4} {
    set tier [lrange $band $first [expr {$first + 3}]]
    for {set index 0} {$index < 4} {incr index} {
      set box [[lindex $tier $index] getBBox]
      if {[$box yMin] != [[[lindex $tier 0] getBBox] yMin]} {
        lappend problems "[[lindex $tier $index] getName] off its tier"
      }
      if {$index < 3} {
        set gap [um [expr {[[[lindex $tier [expr {$index + 1}]] getBBox] xMin] - [$box xMax]}]]
        set expected [expr {$index % 2 == 0 ? $::env(SKETCH_CHANNEL) : 0}]
        if {abs($gap - $expected) > 0.1} {
          lappend problems [format "gap %.2f um after %s" $gap [[lindex $tier $index] getName]]
        }
      }
    }
  }
  set tier_gap [um [expr {[[[lindex $band 0] getBBox] yMin] - [[[lindex $band 4] getBBox] yMax]}]]
  if {abs($tier_gap - $::env(TIER_GAP)) > 0.3} {
    lappend problems [format "tiers %.2f um apart" $tier_gap]
  }
  lassign $north_pair west east
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin] || abs($gap - $::env(SKETCH_CHANNEL)) > 0.1} {
    lappend problems [format "north pair %.2f um apart or not level" $gap]
  }
  check sketch_tiers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "two tiers of two facing pairs back to back, [llength $north_pair] banks in the north strip"}]

  set problems {}
  foreach inst $north_pair {
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.1} {
      lappend problems "[$inst getName] not at the north edge"
    }
  }
  set clearance [um [expr {[[[lindex $north_pair 0] getBBox] yMin] - [[[lindex $band 0] getBBox] yMax]}]]
  if {$clearance < $::env(TIER_GAP) - 0.3} {
    lappend problems [format "north pair %.2f um above the upper tier" $clearance]
  }
  foreach inst $stores {
    set middle [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    set offset [expr {fmod($middle - $::env(BUMP_Y0), $::env(BUMP_PITCH)) - $::env(BUMP_PITCH) / 2.0}]
    if {abs($offset) > 0.1} {
      lappend problems [format "%s %.2f um off the middle between bump rows" [$inst getName] $offset]
    }
    set centre [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
    set column [expr {fmod($centre - $::env(BUMP_X0) + $::env(BUMP_PITCH) / 2.0, $::env(BUMP_PITCH)) - $::env(BUMP_PITCH) / 2.0}]
    if {abs($column) > 0.5} {
      lappend problems [format "%s %.2f um beside its bump column" [$inst getName] $column]
    }
  }
  lassign $tables west east
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin] || abs($gap - $::env(TABLE_CHANNEL)) > 0.1} {
    lappend problems [format "table pair %.2f um apart or not level" $gap]
  }
  if {abs([um [expr {[$core xMax] - [[$east getBBox] xMax]}]] - $::env(PASS_STRIP) - $::env(MACRO_HALO)) > 0.1} {
    lappend problems "table pair not at the east end of the field"
  }
  set macro_summary "fifth row flush north, gradient store between bump rows, table pair under the tiers, strips clear"
  set above [um [expr {[[[lindex $band 4] getBBox] yMin] - [[$west getBBox] yMax]}]]
  set south [um [expr {[[$west getBBox] yMin] - [$core yMin]}]]
  if {$above < $::env(TIER_GAP) - 0.3 || $south < $::env(SOUTH_STRIP)} {
    lappend problems [format "table pair %.2f um under the lower tier, %.2f um above the south edge" $above $south]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [expr {[$box xMin] - [$core xMin]}]] < $::env(PASS_STRIP) - 0.1 || [um [expr {[$core xMax] - [$box xMax]}]] < $::env(PASS_STRIP) - 0.1} {
    lappend problems "[$inst getName] in a pass-through strip"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
}
check north_macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : $macro_summary}]

# Keep-outs: no cell inside a macro's halo
# After routing, fill and the macro clock branch's leaf buffers, which stand
# in front of the clock pins on purpose, are left out.
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match macro_clock_leaf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_HALO) um of a macro [lrange $intruders 0 4]"

# Threshold voltage: SLVT share of the standard cells, taps and fill aside
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
check slvt_share [expr {$slvt_share <= 35.0}] \
  [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d), at most 35%%" $slvt_share $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

# Pins: side by interface
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  return inside
}

set sides {
  desc_in* north depth* north clk north rst_n north
  desc_out* south cim* south pause* south scan* south
  pass_in* west ring_in* west ring_clk west ring_rst_n west
  pass_out* east ring_out* east
}
set misplaced {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    lappend misplaced "$name $side"
  }
  if {$name in {clk rst_n}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 5 * $dbu} {
      lappend misplaced "$name off the centre"
    }
  }
}
for {set bit 0} {$bit < 576} {incr bit} {
  set west [[lindex [[$block findBTerm pass_in\[$bit\]] getBPins] 0] getBBox]
  set east [[lindex [[$block findBTerm pass_out\[$bit\]] getBPins] 0] getBBox]
  if {[$west yMin] != [$east yMin]} {
    lappend misplaced "pass bit $bit at two heights"
  }
}
check pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge, pass-through bits aligned"}]

# Routing and supply layers (the stacks' own patches aside)
set low [[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
set high [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set problems {}
if {[$high getRoutingLevel] > 7 || [$low getRoutingLevel] < 1} {
  lappend problems "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni {M1 M2 M8 M9}} {
          lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    # Each wire's paths and vias, one layer at a time
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend problems "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
check layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "signals on M1 to M7, supply straps on M8 and M9"}]

# Scan chains
source [file join [file dirname [info script]] floorplan_scan.tcl]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
