# Second detailed route of cic where routing the changed nets left markers,
# then the routed database and its extracted timing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] macro_stacks.tcl]
read_db $build/7_2_routed.odb
set block [ord::get_db_block]

proc route_markers {drc_report} {
  set markers 0
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

# Supply stacks that stand in the way of a marker
# The supply stacks over the macros, pdngen's and the copies that
# flow/macro_stacks.tcl sets along their bars, end on M6 in pads of 70 by
# 32 nm that sit 16 nm off the M6 track grid, so a wire on the track beside
# one stands 16 nm from it, under the 32 nm spacing. In run V the router
# left such a wire over the sketch's row-3 macro after 21 rounds of its
# second route, and six after the full reroute. Each supply bar of that
# macro has a stack at each M9 strap that crosses it, two or three, and the
# M8 straps meet the M9 straps in arrays of V8 cuts, so the stack whose M6
# pad a marker names loses its cuts and pads from V4 to V7, its bar keeps
# the others, and the second route takes the marker; its V8 cut and M8
# patch stay.
# Sign-off's drop analysis judges the grid without it. Returns the number
# of stacks cut back.
proc clear_marker_stacks {drc_report} {
  set block [ord::get_db_block]
  set reach [[[ord::get_db_tech] findLayer M6] getSpacing]
  set limit [ord::microns_to_dbu 0.3]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set channel [open $drc_report]
  set supply ""
  while {[gets $channel line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set supply ""
      foreach name {VDD VSS} {
        if {[string match "*net:$name *" "$sources "]} {
          set supply $name
        }
      }
    } elseif {$supply ne "" && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer M6} $line -> x0 y0 x1 y1]} {
      lappend markers [list $supply [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  close $channel
  set removed 0
  foreach marker $markers {
    lassign $marker name x0 y0 x1 y1
    set swire [lindex [[$block findNet $name] getSWires] 0]
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"
          || [$sbox getDX] > $limit || [$sbox getDY] > $limit
          || [$sbox xMax] < $x0 - $reach || [$sbox xMin] > $x1 + $reach
          || [$sbox yMax] < $y0 - $reach || [$sbox yMin] > $y1 + $reach} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach shape [macro_stack_shapes $swire $x $y] {
        odb::dbSBox_destroy $shape
      }
      utl::info FLW 97 "$name stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) removed"
      incr removed
      break
    }
  }
  return $removed
}

# Routing only the changed nets left 37 markers after the router's ninth
# round on run H's database, and a second route in a new session cleared
# them in 19 minutes without moving the timing (runs/route_repair.rst). In
# run J it left 539 in the message queue by the south edge, and a second
# route took them only to 465 in five rounds, so past ROUTE_CLEAN_MARKERS
# every signal wire goes and the router starts again on the stored guides.
# Ahead of the second route, each marker beside a supply stack's M6 pad
# takes that stack back to its V8 cut (clear_marker_stacks); whatever the
# second route leaves then sends every signal wire as well.
set markers [route_markers $reports/7_route_drc.rpt]
utl::info FLW 95 "$markers routing violations after routing the changed nets"
set report $reports/7_route_drc.rpt
set_flow_routing
if {$markers && $markers <= $::env(ROUTE_CLEAN_MARKERS)} {
  # Before the router's first call in this session: in run W a stack cut
  # back after the second route, in the same session, still drew its marker
  clear_marker_stacks $report
  set report $reports/7_route_clean_drc.rpt
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $report \
    -output_maze $build/logs/7_route_clean_maze.log -verbose 1
  set markers [route_markers $report]
}
if {$markers} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 96 "$markers routing violations left, wires of all $cleared signal nets cleared"
  set report $reports/7_route_full_drc.rpt
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $report \
    -output_maze $build/logs/7_route_full_maze.log -verbose 1
}
check_routed_design $report $reports/7_route_antennas.txt
write_db $build/7_route.odb

# Reports on a fresh extraction
set_flow_parasitics
extract_flow_parasitics $build/7_route.spef
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing 7_route
report_hold_buffers 7_route
report_hold_histogram $reports/7_route_hold.txt
