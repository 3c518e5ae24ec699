# cic tall derivative, scan shift mode at 100 MHz on both clocks, on the production stepping's values
source [file join [file dirname [info script]] cic_eco_shift.sdc]
