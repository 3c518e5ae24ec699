# Power grid of cic: the kit's rails, straps on M8 and M9, stacks down
source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 stops short of the macros, so that their stacks pass
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Standard cells
# The rails run on M1 and M2, with straps on M8 and M9 above them. M9 reaches
# the rails through stacks at every crossing. pdngen builds no stack through
# a strap, and a stack on a rail below a strap of the same net is blocked
# too, so the M8 straps lie between two rails, clear of both, one in every
# gap with the nets alternating.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -pitch $::env(M8_PITCH) -offset 0.135 \
  -spacing [expr {$::env(M8_PITCH) / 2 - $::env(M8_WIDTH)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(M9_PITCH) \
  -offset [expr {$::env(M9_PITCH) / 4}] -spacing [expr {$::env(M9_PITCH) / 2 - $::env(M9_WIDTH)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
# The default via array between M8 and M9 breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# No M8 strap can meet the rails, which pdngen reports as channels to repair.
pdn::allow_repair_channels 1
pdngen -failed_via_report $reports/pdn_failed_vias.rpt

# Macros: their M4 supply pins join the M9 straps that cross them, once the
# blockages that kept M8 off them are gone. Their grids take no halo, since
# the halo of a bank would block the stacks of the bank that abuts it.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
pdngen -reset
define_pdn_grid -name core -existing
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1
pdngen -failed_via_report $reports/pdn_failed_macro_vias.rpt

# M8 over the macros
# M8 stays off the macros while pdngen runs, so that their stacks pass. Each
# supply pin bar then gets an M8 strap of its own net along it, which the
# bar's stacks join, so that a macro's current also spreads across the M9
# straps that cross it. Bars of the two nets alternate 0.384 um apart, so a
# 0.288 um strap keeps 96 nm to the next.
# A strap end that falls inside a stack's small M8 patch, or just short of
# one, leaves an edge under the deck's 40 nm minimum (M8.L.1), so the strap
# reaches to the far side of such a patch.
set strap_half [expr {[ord::microns_to_dbu $::env(MACRO_M8_WIDTH)] / 2}]
set inset [ord::microns_to_dbu 0.3]
set reach [ord::microns_to_dbu 0.1]
set patch_size [ord::microns_to_dbu 0.3]
set all_patches {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach patch [$swire getWires] {
      if {![$patch isVia] && [$patch getTechLayer] eq $m8
          && [$patch getDX] <= $patch_size && [$patch getDY] <= $patch_size} {
        dict lappend all_patches $net_name [list [$patch xMin] [$patch yMin] [$patch xMax] [$patch yMax]]
      }
    }
  }
}
set macro_straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set patches {VDD {} VSS {}}
  dict for {net_name list} $all_patches {
    foreach patch $list {
      lassign $patch patch_x0 patch_y0 patch_x1 patch_y1
      if {$patch_x1 >= [$box xMin] && $patch_x0 <= [$box xMax] && $patch_y1 >= [$box yMin] && $patch_y0 <= [$box yMax]} {
        dict lappend patches $net_name $patch
      }
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    utl::error FLW 14 "[$inst getName] stands in $orient, and only R0 and MY are handled"
  }
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$block findNet [dict get {POWER VDD GROUND VSS} $type]]
    set swire [lindex [$net getSWires] 0]
    foreach mpin [$mterm getMPins] {
      foreach bar [$mpin getGeometry] {
        if {[[$bar getTechLayer] getName] ne "M4"} {
          continue
        }
        set y [expr {[$box yMin] + ([$bar yMin] + [$bar yMax]) / 2}]
        if {$orient eq "MY"} {
          set x0 [expr {[$box xMax] - [$bar xMax]}]
          set x1 [expr {[$box xMax] - [$bar xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$bar xMin]}]
          set x1 [expr {[$box xMin] + [$bar xMax]}]
        }
        set x0 [expr {max($x0, [$box xMin] + $inset)}]
        set x1 [expr {min($x1, [$box xMax] - $inset)}]
        foreach patch [dict get $patches [$net getName]] {
          lassign $patch patch_x0 patch_y0 patch_x1 patch_y1
          if {$patch_y1 < $y - $strap_half || $patch_y0 > $y + $strap_half} {
            continue
          }
          if {$patch_x1 >= $x0 - $reach && $patch_x0 < $x0} {
            set x0 $patch_x0
          }
          if {$patch_x0 <= $x1 + $reach && $patch_x1 > $x1} {
            set x1 $patch_x1
          }
        }
        odb::dbSBox_create $swire $m8 $x0 [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
        incr macro_straps
      }
    }
  }
}
utl::info FLW 13 "$macro_straps M8 straps over the macros' supply pins"

source [file join [file dirname [info script]] macro_stacks.tcl]
add_macro_stacks $::env(MACRO_STACK_CELLS) $::env(MACRO_STACK_PITCH)

# Stack pads on M6
# Each stack has an M6 pad of 0.054 x 0.054 um, and its M5-M6 cut an M6
# enclosure of 0.046 x 0.054 um. Both count as wide metal (over 0.033 um),
# which needs 0.072 um to a signal wire instead of 0.032, so each stack
# closes three or four M6 tracks; over the sketch band M6 is the only layer
# that runs east to west, and the router left spacing markers there. Both
# become a minimum-width bar along the track, 0.070 x 0.032 um, which keeps
# the layer's minimum area of 0.0022 um2 and closes one or two tracks.
proc stack_pads_to_bars {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set half_length [expr {[ord::microns_to_dbu 0.070] / 2}]
  set half_width [expr {[ord::microns_to_dbu 0.032] / 2}]
  set pad_size [ord::microns_to_dbu 0.054]
  set cuts {}
  set pads {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL" && [string match via5_6_* [$via getName]]} {
            lappend cuts [list $swire $sbox $via]
          }
        } elseif {[$sbox getTechLayer] eq $m6 && [$sbox getDX] == $pad_size && [$sbox getDY] == $pad_size} {
          lappend pads [list $swire $sbox]
        }
      }
    }
  }
  set bars {}
  foreach cut $cuts {
    lassign $cut swire sbox via
    set name [$via getName]
    if {![dict exists $bars $name]} {
      set bar [odb::dbVia_create $block ${name}_bar]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m6} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          odb::dbBox_create $bar $layer -$half_length [expr {$y - $half_width}] $half_length [expr {$y + $half_width}]
        } else {
          odb::dbBox_create $bar $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      dict set bars $name $bar
    }
    set xy [$sbox getViaXY]
    odb::dbSBox_create $swire [dict get $bars $name] {*}$xy [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
  }
  foreach pad $pads {
    lassign $pad swire sbox
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    odb::dbSBox_create $swire $m6 [expr {$x - $half_length}] [expr {$y - $half_width}] \
      [expr {$x + $half_length}] [expr {$y + $half_width}] [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
  }
  utl::info FLW 11 "M6 bars in [llength $cuts] stack cuts and [llength $pads] stack pads"
  if {![llength $cuts] || ![llength $pads]} {
    utl::error FLW 12 "no stack cut or pad on M6 found: the grid's stacks have changed"
  }
}
stack_pads_to_bars

# M8 of the two nets keeps its spacing
# pdngen leaves a core strap that stops just short of a macro, and the
# macros' own straps above reach past their edges, so the two can meet.
proc m8_shapes {net} {
  set m8 [[ord::get_db_tech] findLayer M8]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m8} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      lassign [$sbox getViaXY] x y
      set via [$sbox getBlockVia]
      set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq $m8} {
          lappend shapes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
  return $shapes
}
set spacing [ord::microns_to_dbu 0.040]
set bin [ord::microns_to_dbu 0.270]
set vss_bins {}
foreach shape [m8_shapes [$block findNet VSS]] {
  lassign $shape x0 y0 x1 y1
  for {set row [expr {($y0 - $spacing) / $bin}]} {$row <= ($y1 + $spacing) / $bin} {incr row} {
    dict lappend vss_bins $row $shape
  }
}
set conflicts {}
foreach shape [m8_shapes [$block findNet VDD]] {
  lassign $shape x0 y0 x1 y1
  for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
    if {![dict exists $vss_bins $row]} {
      continue
    }
    foreach other [dict get $vss_bins $row] {
      lassign $other u0 v0 u1 v1
      if {$u0 < $x1 + $spacing && $u1 > $x0 - $spacing && $v0 < $y1 + $spacing && $v1 > $y0 - $spacing} {
        lappend conflicts [format "(%.3f %.3f)" [expr {max($x0, $u0) / 1e3}] [expr {max($y0, $v0) / 1e3}]]
      }
    }
  }
}
set conflicts [lsort -unique $conflicts]
if {[llength $conflicts]} {
  write_db $build/3_pdn_failed.odb
  utl::error FLW 17 "[llength $conflicts] places where M8 of VDD and VSS come within 40 nm, first at [lrange $conflicts 0 4] um"
}

# Every supply pin must reach the straps
write_db $build/3_pdn.odb
if {[catch {check_power_grid -net VDD; check_power_grid -net VSS} message]} {
  file rename -force $build/3_pdn.odb $build/3_pdn_failed.odb
  utl::error FLW 10 "power grid broken, kept as 3_pdn_failed.odb: $message"
}
