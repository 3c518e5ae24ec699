# Headroom of a routed cic for the production revision, at one corner and mode:
# endpoints with hold slack under 5 ps, the hold buffers that would mend them,
# and pins over 90 ps of transition. Nothing is written back to the database.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HEADROOM_CORNER)
set mode $::env(HEADROOM_MODE)
set_thread_count $::env(THREADS)

# Views of this corner alone, as sign-off reads them
foreach vt {L R SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HEADROOM_DB)
read_spef $::env(HEADROOM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/cic_$mode.sdc

# Hold under 5 ps, which the production's 10 ps of uncertainty turns into misses
set short 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < 1e29 && $slack < 5} {
    incr short
  }
}

# Transition over the base and the production limits
set over_base [sta::max_slew_violation_count]
set_max_transition 90 [current_design]
set over [sta::max_slew_violation_count]

puts [format "HEADROOM %s %s endpoints_hold_under_5ps %d pins_over_120ps %d pins_over_90ps %d" $mode $corner $short $over_base $over]

# Buffers that would mend the short endpoints, in this session only
if {$corner eq "FF" && $short} {
  source $platform/setRC.tcl
  set before [llength [get_cells -quiet hold*]]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  set added [expr {[llength [get_cells -quiet hold*]] - $before}]
  puts [format "HEADROOM %s %s hold_buffers_to_mend %d" $mode $corner $added]
}
