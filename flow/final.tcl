# Fill, supplies and the final views of cic, then a timing report on extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_db $build/7_3_eco.odb
set block [ord::get_db_block]

# Fill
# Plain fillers only: decap cells put in after routing can break spacing
# to the wires above them. The filler placer matches each gap's implant to
# its neighbours' (DPL-0050 with the first flavour alone), so every
# flavour's fillers are offered.
set fillers {}
foreach vt $::env(VT_LIST) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Supplies of the cells added since the grid was built
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/8_final.odb
write_def $build/8_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/8_final.v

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
