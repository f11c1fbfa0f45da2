source /opt/signoff/sdc.tcl

# CLOCKS

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Hold test_mode low, so that the clock mux gives the ring flops ring_clk and clk stays out of the ring domain.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# FRAME INPUT
set dma [at_mean_arrival clk]
set frame_inputs [get_ports {s_axis_frame_tdata* s_axis_frame_tvalid s_axis_frame_tlast s_axis_frame_tuser*}]
set_input_delay {*}$dma -max 400 $frame_inputs
set_input_delay {*}$dma -min 0 $frame_inputs
set_output_delay {*}$dma -max 400 [get_ports s_axis_frame_tready]
set_output_delay {*}$dma -min 0 [get_ports s_axis_frame_tready]

# MERGED OUTPUT
set denoiser [at_mean_arrival clk]
set merge_outputs [get_ports {m_axis_merge_tdata* m_axis_merge_tvalid m_axis_merge_tlast m_axis_merge_tuser}]
set_output_delay {*}$denoiser -max 500 $merge_outputs
set_output_delay {*}$denoiser -min 0 $merge_outputs
set_input_delay {*}$denoiser -max 500 [get_ports m_axis_merge_tready]
set_input_delay {*}$denoiser -min 0 [get_ports m_axis_merge_tready]

# REGISTER RING
# ring_in_ready goes back upstream and ring_out_ready comes from downstream, so each takes the 9 ns of its hop.
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_done ring_in_hops* ring_in_addr* ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_hops* ring_out_addr* ring_out_data*}]
set_input_delay {*}$ring -max 9000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 9000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PORTS
# The first and last flops of each chain are live functional flops, so the scan ports take the frame input's budget
# on the same south edge.
set chains [at_mean_arrival clk]
set_input_delay {*}$chains -max 400 [get_ports scan_in*]
set_input_delay {*}$chains -min 0 [get_ports scan_in*]
set_output_delay {*}$chains -max 400 [get_ports scan_out*]
set_output_delay {*}$chains -min 0 [get_ports scan_out*]

# RESETS
# rst_n is asynchronous and enters only the first stage of its synchronizer. Bound its wire to one clk period and leave
# hold to the synchronizer, which takes any phase.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check applies to an asynchronous reset at a synchronizer's first stage.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters only first synchronizer stages, the ring domain's and a second one on clk that
# holds off the clk side of both handshakes. Bound it like rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check applies to an asynchronous reset at a synchronizer's first stage.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The committed settings and the status clears reach clk only through four-phase handshakes, which hold their data
# from the request until the acknowledge falls. Bound each path to one clk period, without latency, so that the data
# settles before the request has passed its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing. The synchronizer takes any phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status snapshot and the acknowledges reach ring_clk through the same handshakes. The same one-period bound keeps
# the snapshot ahead of its synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing. The synchronizer takes any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
