# cic, scan shift mode at 100 MHz on both clocks
set mode shift
set clk_period 10000
set ring_period 10000
source [file join [file dirname [info script]] cic_common.sdc]
