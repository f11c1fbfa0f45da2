source /opt/signoff/sdc.tcl

# CLOCKS

# clk
# The tester shifts and captures at 100 MHz on clk. The ring flops take clk through their clock mux in test mode,
# so ring_clk is not defined here.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Hold test_mode high for the whole test, so that the clock mux gives the ring flops clk.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% each way in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# TESTER PORTS
# Every data port, the ring's included, is driven and read by the tester on clk.
set tester [at_mean_arrival clk]
set tester_inputs [get_ports {scan_en scan_in* s_axis_frame_tdata* s_axis_frame_tvalid s_axis_frame_tlast s_axis_frame_tuser*
    m_axis_merge_tready ring_in_valid ring_in_write ring_in_done ring_in_hops* ring_in_addr* ring_in_data* ring_out_ready}]
set tester_outputs [get_ports {scan_out* s_axis_frame_tready m_axis_merge_tdata* m_axis_merge_tvalid m_axis_merge_tlast
    m_axis_merge_tuser ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_hops* ring_out_addr* ring_out_data*}]
set_input_delay {*}$tester -max 4000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 4000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs

# RESETS
# rst_n stays asynchronous in test and enters only the first stage of its synchronizer. Bound its wire as in the
# functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check applies to an asynchronous reset at a synchronizer's first stage.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters only first synchronizer stages, the ring domain's, which runs on clk here, and the one on clk that
# holds off the handshakes. Bound it like rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check applies to an asynchronous reset at a synchronizer's first stage.
set_false_path -hold -from [get_ports ring_rst_n]
