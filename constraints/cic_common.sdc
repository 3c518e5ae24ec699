# Constraints of cic shared by the modes (ps, fF), after the mode's settings

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take twice the derate,
# on their delays and on their setup and hold checks. OpenSTA applies
# -cell_delay to delay arcs only, and a check's late factor to setup and its
# early factor to hold, so both check factors are 1.10.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Electrical
set_max_transition 120 [current_design]
# The hand-off timing models are written without drivers, because
# write_timing_model would count them into every arc.
# The specification's limits give every port this driver, the clock ports
# among them, and sign-off's sdc check holds the constraints to it (run M
# failed it with the clock ports left to a 30 ps transition).
if {![info exists ::sdc_timing_model] || !$::sdc_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {cim_valid cim_data[*] pause_xoff[*]}]

# Scan enable is left free in the shift mode, so that its paths to every SE
# and clock-gate test-enable pin are timed there against its budget.
if {$mode eq "func"} {
  # Held low in the functional mode. The implementation flow lifts this so
  # that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$mode eq "func"} {
  set tm_input 380
  set tm_output 420
  set frame_generator 500
  set pass_through 470
} else {
  set tm_input [expr {0.4 * $clk_period}]
  set tm_output $tm_input
  set frame_generator $tm_input
  set pass_through $tm_input
}
set ring_budget [expr {0.4 * $ring_period}]
set scan_budget [expr {0.4 * $clk_period}]

# Traffic manager, north and south
set tm_inputs [get_ports {desc_in_valid desc_in_data[*] depth_valid depth_data[*]}]
set tm_outputs [get_ports {desc_in_ready depth_ready desc_out_valid desc_out_data[*]}]
set_input_delay {*}$core -max $tm_input $tm_inputs
set_input_delay {*}$core -min 0 $tm_inputs
set_output_delay {*}$core -max $tm_output $tm_outputs
set_output_delay {*}$core -min 0 $tm_outputs

# Frame generator, across the die
set_input_delay {*}$core -max $frame_generator [get_ports cim_ready]
set_input_delay {*}$core -min 0 [get_ports cim_ready]
set_output_delay {*}$core -max $frame_generator [get_ports {cim_valid cim_data[*] pause_xoff[*]}]
set_output_delay {*}$core -min 0 [get_ports {cim_valid cim_data[*] pause_xoff[*]}]

# Neighbour's packet bus
set_input_delay {*}$core -max $pass_through [get_ports {pass_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core -max $pass_through [get_ports {pass_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pass_out[*]}]

# Configuration ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan enable, against both clocks, since it reaches scan flops of both
# domains and the crossings' bound would leave the ring side's hold untimed
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max $ring_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# Scan chains: chain 15 holds the ring domain's flops, the others the core's
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
set reset_delay [expr {$mode eq "func" ? 0 : 0.4 * $clk_period}]
set_input_delay {*}$core -max $reset_delay [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $reset_delay [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pin and enter through a synchronizer.
# Bound the wire to its first stage by one core period instead of the clock's
# edge, and leave its hold to the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings
# clk and ring_clk are asynchronous. Every path between them ends on a
# synchronizer or on data held stable by a synchronized handshake, so it is
# bounded by one core period, and hold is left to the handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
