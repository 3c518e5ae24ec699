# Detailed routing of cic
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
read_db $build/6_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 80 "6_grt.odb holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $reports/7_route_drc.rpt \
  -output_maze $build/logs/7_route_maze.log \
  -verbose 1

# Checks: markers left by the router, unrouted nets, antennas
set markers 0
set channel [open $reports/7_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
utl::info FLW 81 "$markers routing violations"
check_antennas -report_file $reports/7_route_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 82 "the design has unrouted nets"
}

if {$markers} {
  write_db $build/7_route_failed.odb
  utl::error FLW 83 "$markers routing violations, see $reports/7_route_drc.rpt"
}
write_db $build/7_route.odb
