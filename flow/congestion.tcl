# Global route estimate of the placed design, for congestion only
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# The layer adjustments are those of the global route after the tree.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets are left out, since the tree is not built yet. The router
# otherwise runs as after the tree, so that any overflow here will be there.
global_route -allow_congestion -skip_large_fanout_nets 500 \
  -congestion_report_file $reports/4_place_congestion.rpt -verbose
