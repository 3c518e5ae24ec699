# cic, functional mode
set mode func
set clk_period 941
set ring_period 4000
source [file join [file dirname [info script]] cic_common.sdc]
