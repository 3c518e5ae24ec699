# Fill, supplies and the final views of cic, then a timing report on extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_db $build/7_3_eco.odb
set block [ord::get_db_block]

write_final_views $build

# Extracted timing
extract_flow_parasitics $build/8_final.spef
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing 8_final
report_hold_buffers 8_final
report_hold_histogram $reports/8_final_hold.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1 \
  > $reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 1 \
  >> $reports/8_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt
report_design_area > $reports/8_final_area.txt
