# cic production revision, scan shift mode at 100 MHz on both clocks
source [file join [file dirname [info script]] cic_shift.sdc]

# First-lot correlation raised hold uncertainty and cut maximum transition for the production stepping
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
