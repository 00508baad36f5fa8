# CLOCKS
create_clock -name clk -period 7.52 [get_ports clk]
create_clock -name reg_clk -period 30.3 [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN AND TEST
# Scan is off in functional operation. The flow sets LBF_SCAN_FREE to leave scan_en free, so that the
# shift paths get hold repair from the same constraints.
if {![info exists ::env(LBF_SCAN_FREE)] || !$::env(LBF_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en changes with the clocks stopped or under the 50 ns shift clock, which the
  # shift mode times, so its setup against the 7.52 ns clock is no path of any mode. Repair chased
  # it at -2.9 ns through the 3,108 top flops and four partitions (run t5).
  set_false_path -setup -from [get_ports scan_en]
}
# test_mode stays at 0 in the flow too. Left free, it passes rst_n through the reset bypass to every
# reset pin and to reg_ack under the one-period reset bound, a path of no mode that the flow's setup
# repair chased at -8.6 ns.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regs [at_mean_arrival reg_clk]

# MEMORY PORT
set axi_in [get_ports m_axi_* -filter "direction == input"]
set axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 4.9 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 4.9 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# SAMPLES
set smp_in [get_ports {smp*_valid smp*_data[*]}]
set_input_delay {*}$core -max 3.0 $smp_in
set_input_delay {*}$core -min 0.0 $smp_in
set_output_delay {*}$core -max 3.0 [get_ports smp*_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp*_ready]

# FOCAL INDICES
set fidx_in [get_ports {fidx*_valid fidx*_delay[*]}]
set_input_delay {*}$core -max 3.4 $fidx_in
set_input_delay {*}$core -min 0.0 $fidx_in
set_output_delay {*}$core -max 3.4 [get_ports fidx*_ready]
set_output_delay {*}$core -min 0.0 [get_ports fidx*_ready]

# FOCAL SAMPLES
set_output_delay {*}$core -max 3.8 [get_ports fout_*]
set_output_delay {*}$core -min 0.0 [get_ports fout_*]

# SCAN PORTS
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 2.0 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# The lockup latches at the ends of the top's segments drive the partitions' scan inputs, which only
# the partitions' scan multiplexers read. With scan_en at 0 no partition register takes them: the
# partition's equiv and rtl checks compare its layout with the RTL, which never reads scan_in, under
# scan_en = 0 and a free scan_in, and pass. So these pins have no setup requirement at the
# functional clock; the shift mode times them at its own, and their hold stays checked here. The
# latches come with the flow's scan stitching: before it the pins are tied low and have no path.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  set_false_path -setup -to [get_pins u_group*/scan_in*]
}

# REGISTER PORT
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$regs -max 12.0 $reg_in
set_input_delay {*}$regs -min 0.0 $reg_in
set_output_delay {*}$regs -max 12.0 $reg_out
set_output_delay {*}$regs -min 0.0 $reg_out

# RESETS
# Both resets are asserted asynchronously and only reach the clear pins of their synchronizers, so they are
# bounded to one core period instead of timed against a clock edge.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER HANDSHAKE
# reg_clk is asynchronous to clk. Every path between them is a handshake level into a two-flop synchronizer or
# a word held stable by that handshake, so each is bounded to one core period and has no hold check.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
