# Bad views for views_check: the fast model is the slow one, and the functional SDC has the base's hold uncertainty
file mkdir $::env(BAD_VIEWS)
foreach view [glob -tails -directory $::env(GOOD_VIEWS) cic*] {
  file delete $::env(BAD_VIEWS)/$view
  file link -symbolic $::env(BAD_VIEWS)/$view [file normalize $::env(GOOD_VIEWS)/$view]
}
file delete $::env(BAD_VIEWS)/cic_FF.lib $::env(BAD_VIEWS)/cic_func.sdc
file copy $::env(GOOD_VIEWS)/cic_SS.lib $::env(BAD_VIEWS)/cic_FF.lib
set source [open $::env(GOOD_VIEWS)/cic_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_clock_uncertainty -hold \S+} $text {set_clock_uncertainty -hold 5.000} text
set file [open $::env(BAD_VIEWS)/cic_func.sdc w]
puts -nonewline $file $text
close $file
