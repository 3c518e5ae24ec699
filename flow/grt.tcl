# Global routing of cic
# Repair on its parasitics follows in a session of its own
# (backend_grt_repair.tcl): in this session every resized or added cell
# sends its nets through the router again, and repair_design had not
# finished after 30 minutes, against under 5 from the written database.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics

# Layers
# Clock nets stay on M4 and above, where the tree's wire model was set.
# M2 gives half its tracks to pin access. Only M2, M4 and M6 run east to
# west and they carry the overflow, so a denser placement may need less
# taken off them.
set_flow_routing

# Any overflow stops here, ahead of detailed routing. Without resistance
# awareness the router leaves long nets on M2 and M3, which read 300 ps
# worse at SS.
global_route -resistance_aware -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# The port budgets count from the clock's arrival when the constraints are
# read, so they are read again on the routes' parasitics.
estimate_parasitics -global_routing
read_flow_constraints
report_stage_timing 6_grt_before_repair
write_db $build/6_1_grt.odb
