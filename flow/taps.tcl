# Taps in the rows that the stock tapcell leaves bare
# tapcell skips short rows, as in narrow channels beside macros. Every point
# of each well must lie within TAP_REACH of a tap, so we add taps to any row
# or stretch that misses it.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0]]
set tap_width [$tap_master getWidth]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TAP_REACH) * $dbu)}]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [expr {$x + $tap_width / 2}]
  }
}

# Each well is shared with the next row, so a tap there covers it too
proc tap_centres {taps_by_row y x0 x1} {
  set centres {}
  if {[dict exists $taps_by_row $y]} {
    foreach centre [dict get $taps_by_row $y] {
      if {$centre >= $x0 && $centre <= $x1} {
        lappend centres $centre
      }
    }
  }
  return $centres
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  set height [$box dy]
  set site [[$row getSite] getWidth]
  set own [tap_centres $taps_by_row $row_y [expr {$row_x0 - $reach}] [expr {$row_x1 + $reach}]]
  foreach neighbour [list [expr {$row_y - $height}] [expr {$row_y + $height}]] {
    set centres [lsort -integer [concat $own [tap_centres $taps_by_row $neighbour [expr {$row_x0 - $reach}] [expr {$row_x1 + $reach}]]]]

    # Walk the row and add a tap wherever the next point out of reach lies
    set covered $row_x0
    foreach centre [concat $centres [expr {$row_x1 + 2 * $reach + 1}]] {
      while {$centre - $reach > $covered && $covered < $row_x1} {
        set x [expr {min($covered + $reach, $row_x1) - $tap_width / 2}]
        set x [expr {max($row_x0, min($row_x1 - $tap_width, $row_x0 + ($x - $row_x0) / $site * $site))}]
        set tap [odb::dbInst_create $block $tap_master TAP_ADDED_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $row_y
        $tap setPlacementStatus LOCKED
        incr added
        lappend own [expr {$x + $tap_width / 2}]
        dict lappend taps_by_row $row_y [expr {$x + $tap_width / 2}]
        set covered [expr {$x + $tap_width / 2 + $reach}]
      }
      set covered [expr {max($covered, $centre + $reach)}]
    }
  }
}
utl::info FLW 6 "$added taps added where tapcell left wells bare"
