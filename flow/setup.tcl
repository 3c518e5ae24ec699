# Kit views, corners and parasitics for the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Corners: SS for setup, FF for hold. The macros have one typical view,
# which stands in for both.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells kept out of synthesis and repair
proc set_flow_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Layer parasitics: the kit's estimates, with M8 and M9 from the extraction rules
# The resizer plans its buffers, and estimates nets that have no route, with
# the signal wire values. In place of the kit's average (32 ohm and 0.173 fF
# a micron) they take what extraction gave the nets over the slew limit
# (32 ohm and 0.20 fF a routed micron), with 10% more resistance for routes
# longer than the Steiner tree, so that repair_design buffers those nets.
proc set_flow_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -signal -resistance 3.5e-2 -capacitance 2.0e-1
  set_wire_rc -clock -layer M5
}

# Functional constraints with scan_en left free, so that the shift paths
# are timed and get hold repair. scan_en's own setup is timed at 10 ns in
# the shift mode, so the flow drops only that check against the core clock.
# Its hold check, from the same minimum input delay to the same clock pins,
# is the shift mode's, and is repaired here.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
