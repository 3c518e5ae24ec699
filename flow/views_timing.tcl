# Liberty timing model of cic at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# Cells and macros of this corner alone. With several corners loaded, the
# model of each one gets the slow corner's clock-to-output.
foreach vt $::env(VT_LIST) {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${corner}_nldm] $group]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(VIEWS_DB)
read_spef $views/cic_$corner.spef

# Functional mode, with no driving cell on the clock ports, since
# write_timing_model would add its delay to every arc
set ::clock_tree_built 1
set ::sdc_timing_model 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_REVISION)_$corner -cell_name cic $views/cic_$corner.lib
