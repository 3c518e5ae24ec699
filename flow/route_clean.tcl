# Second detailed route of cic where routing the changed nets left markers,
# then the routed database and its extracted timing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_db $build/7_2_routed.odb
set block [ord::get_db_block]

# Routing only the changed nets left 37 markers after the router's ninth
# round on run H's database, and a second route in a new session cleared
# them in 19 minutes without moving the timing (runs/route_repair.rst).
set markers 0
set channel [open $reports/7_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
utl::info FLW 95 "$markers routing violations after routing the changed nets"
set report $reports/7_route_drc.rpt
if {$markers} {
  set_flow_routing
  set report $reports/7_route_clean_drc.rpt
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $report \
    -output_maze $build/logs/7_route_clean_maze.log -verbose 1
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
