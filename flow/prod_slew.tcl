# Slew of the production ECO after its own route: drivers of nets over the routed target take the fastest threshold in place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] prod_common.tcl]
read_db $build/8_final.odb
set block [ord::get_db_block]
set_flow_parasitics
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_final.spef
}
set ::clock_tree_built 1
read_flow_constraints

# A threshold swap keeps the cell's pins and outline, so the wires and the
# extraction of the ECO stage stay valid
set swapped [mend_routed_slew slow $::env(ECO_SLEW_ROUTED_MARGIN) [eco_kept_cells] [in_place_masters] \
  $::env(ECO_ROUTED_SWAP_HOLD_PS) $reports/eco_routed_slew.txt]
if {!$swapped} {
  exit
}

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
