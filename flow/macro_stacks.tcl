# More cuts between the macros' supply bars and the M9 straps
#
# pdngen joins each M4 supply bar to an M9 strap that crosses it through one
# stack of single cuts (V4 to V8), so a bar reaches M9 in two places on a
# narrow macro. Over the macros named, copies of a bar's own stack without
# its V8 go along the bar at an even pitch, which the bar's M8 strap gathers.
# Every crossing of a macro's M8 strap with an M9 strap of its net, on every
# macro, gets an array of V8 cuts at the pitch that the deck's spacing rule
# allows.

proc macro_stack_shapes {swire x y} {
  set shapes {}
  set limit [ord::microns_to_dbu 0.3]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] via_x via_y
      set via [$sbox getBlockVia]
      set name [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
      if {$via_x == $x && $via_y == $y && ![string match via8_9_* $name]} {
        lappend shapes $sbox
      }
    } else {
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M5 M6 M7} && [$sbox getDX] <= $limit && [$sbox getDY] <= $limit
          && ([$sbox xMin] + [$sbox xMax]) / 2 == $x && ([$sbox yMin] + [$sbox yMax]) / 2 == $y} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

proc copy_sbox {swire sbox dx dy} {
  if {[$sbox isVia]} {
    lassign [$sbox getViaXY] x y
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] [$sbox getWireShapeType]
  } else {
    odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [expr {[$sbox yMin] + $dy}] \
      [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}] [$sbox getWireShapeType]
  }
}

# One V8 cut with its M8 patch, and an M9 patch of the enclosure that
# pdngen's via gives across the strap
proc macro_top_cut {block via} {
  set cut [$block findVia via8_9_cut]
  if {$cut ne "NULL"} {
    return $cut
  }
  set cut [odb::dbVia_create $block via8_9_cut]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    switch [$layer getName] {
      V8 - M8 {
        odb::dbBox_create $cut $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      M9 {
        set half [ord::microns_to_dbu 0.02]
        odb::dbBox_create $cut $layer -$half [$box yMin] $half [$box yMax]
      }
    }
  }
  return $cut
}

proc add_macro_stacks {cells pitch} {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $pitch]
  set clearance [ord::microns_to_dbu 0.5]
  set inset [ord::microns_to_dbu 0.3]
  set cut_pitch [ord::microns_to_dbu 0.114]
  set cut_half [ord::microns_to_dbu 0.02]
  set stacks 0
  set cuts 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set swire [lindex [[$block findNet $net_name] getSWires] 0]

      # Stacks, M8 straps and V8 cuts of this net over the macro
      set bars {}
      set straps {}
      set top_cuts {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          set via [$sbox getBlockVia]
          set name [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
          if {$name eq "VIA45"} {
            dict lappend bars $y $x
          } elseif {[string match via8_9_* $name]} {
            lappend top_cuts [list $sbox $via $x $y]
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M8" && [$sbox getDY] > $cut_pitch
                  && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
                  && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }

      # Stacks along each bar of the macros named
      if {[[$inst getMaster] getName] in $cells} {
        dict for {y xs} $bars {
          set strap {}
          foreach candidate $straps {
            lassign $candidate x0 y0 x1 y1
            if {$y0 < $y && $y1 > $y && $x0 <= [lindex $xs 0] && $x1 >= [lindex $xs 0]} {
              set strap $candidate
            }
          }
          if {$strap eq ""} {
            continue
          }
          lassign $strap x0 y0 x1 y1
          set template_x [lindex $xs 0]
          set template [macro_stack_shapes $swire $template_x $y]
          set first [expr {$template_x - (($template_x - $x0 - $inset) / $pitch) * $pitch}]
          for {set x $first} {$x <= $x1 - $inset} {incr x $pitch} {
            set free 1
            foreach taken $xs {
              if {abs($x - $taken) < $clearance} {
                set free 0
              }
            }
            if {!$free} {
              continue
            }
            foreach sbox $template {
              copy_sbox $swire $sbox [expr {$x - $template_x}] 0
            }
            incr stacks
          }
        }
      }

      # V8 arrays where the M9 straps cross the M8 straps
      # The cuts take a via of their own whose M9 patch stays inside the
      # strap, since pdngen's via spans the strap's width and would stick
      # out of it once moved along.
      foreach top $top_cuts {
        lassign $top sbox via x y
        set strap {}
        foreach candidate $straps {
          lassign $candidate x0 y0 x1 y1
          if {$y0 < $y && $y1 > $y && $x0 <= $x && $x1 >= $x} {
            set strap $candidate
          }
        }
        if {$strap eq "" || $via eq "NULL"} {
          continue
        }
        set cut [macro_top_cut $block $via]
        lassign $strap x0 y0 x1 y1
        set half_width 0
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "M9"} {
            set half_width [expr {([$via_box xMax] - [$via_box xMin]) / 2}]
          }
        }
        set left [expr {max($x - $half_width, $x0) + $cut_half}]
        set right [expr {min($x + $half_width, $x1) - $cut_half}]
        foreach row {-1 0 1} {
          set cut_y [expr {$y + $row * $cut_pitch}]
          if {$cut_y - $cut_half < $y0 || $cut_y + $cut_half > $y1} {
            continue
          }
          for {set column [expr {-(($x - $left) / $cut_pitch)}]} {$x + $column * $cut_pitch <= $right} {incr column} {
            if {$row == 0 && $column == 0} {
              continue
            }
            odb::dbSBox_create $swire $cut [expr {$x + $column * $cut_pitch}] $cut_y [$sbox getWireShapeType]
            incr cuts
          }
        }
      }
    }
  }
  utl::info FLW 15 "$stacks stacks along the macros' supply bars, $cuts V8 cuts at the M9 straps"
}
