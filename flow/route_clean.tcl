# Second detailed route of cic where routing the changed nets left markers,
# then the routed database and its extracted timing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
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

# Routing only the changed nets left 37 markers after the router's ninth
# round on run H's database, and a second route in a new session cleared
# them in 19 minutes without moving the timing (runs/route_repair.rst). In
# run J it left 539 in the message queue by the south edge, and a second
# route took them only to 465 in five rounds, so past ROUTE_CLEAN_MARKERS,
# or where the second route leaves any, every signal wire goes and the
# router starts again on the stored guides.
set markers [route_markers $reports/7_route_drc.rpt]
utl::info FLW 95 "$markers routing violations after routing the changed nets"
set report $reports/7_route_drc.rpt
set_flow_routing
if {$markers && $markers <= $::env(ROUTE_CLEAN_MARKERS)} {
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
