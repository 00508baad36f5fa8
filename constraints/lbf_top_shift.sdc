# CLOCKS
# The tester drives both clocks from one 20 MHz source while shifting, so they are timed together here.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT SETUP
# Shift mode: every scan flop takes its scan input, and test_mode routes the resets straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SCAN PORTS
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Functional pins keep their budgets on the slower shift clock, so no port is left unconstrained.
set data_in [get_ports {m_axi_* smp* fidx*} -filter "direction == input"]
set data_out [get_ports {m_axi_* smp* fidx* fout_*} -filter "direction == output"]
set_input_delay {*}$core -max 4.9 $data_in
set_input_delay {*}$core -min 0.0 $data_in
set_output_delay {*}$core -max 4.9 $data_out
set_output_delay {*}$core -min 0.0 $data_out
set regs [at_mean_arrival reg_clk]
set_input_delay {*}$regs -max 12.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$regs -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$regs -max 12.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$regs -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# FUNCTIONAL CROSSINGS
# scan_en holds every scan flop on its scan input (SCD) here, so the functional paths between reg_clk
# and clk, which end on the D pins of the register handshake and its synchronizers, carry nothing
# while shifting. They keep the functional mode's bound of one core period regardless of clock
# latency, and have no hold check: the two trees differ by about 3 ns of insertion, which the
# tester's common source would otherwise count. The one shift
# path across the two clocks, from the lockup latch after the reg_clk segment into the first core
# flop of chain 7, ends on a scan input and keeps both checks.
set core_d [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set regs_d [get_pins -of_objects [all_registers -clock reg_clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_d
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to $regs_d
set_false_path -hold -from [get_clocks reg_clk] -to $core_d
set_false_path -hold -from [get_clocks clk] -to $regs_d
