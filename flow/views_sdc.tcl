# Constraints of one mode of cic as integration reads them, resolved on the final layout
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $views/cic_SS.spef
}

# The port budgets refer to the register nearest the mean clock arrival,
# which the written file names as a reference pin
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 3 $views/work/cic_$mode.sdc

# The macros' views are read once a corner, so each derate on them comes
# out twice
set source [open $views/work/cic_$mode.sdc]
set file [open $views/cic_$mode.sdc w]
puts $file "# $::env(VIEWS_REVISION), $mode mode, written by flow/views_sdc.tcl from $::env(VIEWS_SDC)"
while {[gets $source line] >= 0} {
  if {![info exists seen($line)]} {
    puts $file $line
  }
  if {[string match set_timing_derate* $line]} {
    set seen($line) 1
  }
}
close $source
close $file
