# CLOCK
set period 7.52
if {[info exists ::env(PERIOD)]} { set period $::env(PERIOD) }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. Ports that face the top's west or
# east pins carry the top's budget plus the top's wire. Ports that only meet top logic get half
# of the period after 0.75 ns of wire. The samples of the east partitions cross the die from the
# west pins, 1.75 ns of repaired wire in the placed top (run t2), so the sample ports carry the
# top's 3.0 ns plus 1.9 ns. The focal indices and focal points have their first and last
# registers at the pins, and carry the top's 3.4 and 3.8 ns plus 2.2 and 2.0 ns of wire: their
# top paths missed by 1.28 ns (indices into the east partitions, run t10) and 0.69 ns (points
# from the west partitions, run t8eco) with 1.2 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set samples_in [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -max 4.9 $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in
set_output_delay {*}$outside -max 4.9 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]

set_input_delay {*}$outside -max 5.6 [get_ports {fidx_delay[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {fidx_delay[*]}]

set focal_out [get_ports {fout_valid fout_data[*]}]
set_output_delay {*}$outside -max 5.8 $focal_out
set_output_delay {*}$outside -min 0.0 $focal_out

# The hit flag goes to the AND of the four groups in the top and returns as fidx_adv in the
# same cycle: 1.54 ns here to the pin, 1.65 ns in the top, 4.09 ns for the advance enables. The
# split follows measured legs: the routed top t12eco timed the whole loop at +0.705 ns at slow,
# while the partition's leg to the pin missed its 1.29 ns by 0.204 ns on f12eco.
set_output_delay {*}$outside -max 5.75 [get_ports fidx_hit]
set_output_delay {*}$outside -min 0.0 [get_ports fidx_hit]
set_input_delay {*}$outside -max 3.2 [get_ports fidx_adv]
set_input_delay {*}$outside -min 0.0 [get_ports fidx_adv]

set top_in [get_ports {fidx_take freq_ready rret_valid rret_chan[*] rret_half rret_block[*]
  rret_data[*] wbst_ready wdone_valid cfg_enable cfg_samples_m1[*] cfg_points_m1[*]}]
set_input_delay {*}$outside -max 4.0 $top_in
set_input_delay {*}$outside -min 0.0 $top_in

set top_out [get_ports {freq_valid freq_buf freq_block[*] freq_mask[*] freq_deadline[*]
  rret_ready wbst_valid wbst_last wbst_buf wbst_block[*] wbst_chan[*] wbst_data[*]
  sts_wr_acq[*] sts_rd_acq[*] sts_smp_wait}]
set_output_delay {*}$outside -max 4.0 $top_out
set_output_delay {*}$outside -min 0.0 $top_out

# The reset comes from the top's synchronizer and fans out to every register here.
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# TEST
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
