# cic tall derivative, functional mode, on the production stepping's values from the start
source [file join [file dirname [info script]] cic_eco_func.sdc]
