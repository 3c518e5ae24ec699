# Parasitics of cic for the hand-off views
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

if {$::env(VIEWS_PARASITICS) eq "extract"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    utl::error FLW 120 "$::env(VIEWS_DB) has no routed nets to extract"
  }
  extract_flow_parasitics $views/cic_SS.spef
} else {
  # Estimate from the placement, for trial views of a database that is not
  # routed yet. One file is written for each of the flow's corners, and the
  # estimate is the same at both.
  set_flow_parasitics
  estimate_parasitics -placement -spef_file $views/cic.spef
  file rename -force $views/cic_slow.spef $views/cic_SS.spef
  file delete $views/cic_fast.spef
}

# The kit's extraction rules have a single corner, so the one extraction is
# handed over under each corner's name
foreach corner {TT FF} {
  file copy -force $views/cic_SS.spef $views/cic_$corner.spef
}
