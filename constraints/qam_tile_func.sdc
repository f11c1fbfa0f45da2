source /opt/signoff/sdc.tcl

# CLOCKS

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Hold test_mode low for functional timing.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every flop takes its functional input and the root clock gate follows tile_en.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# BAND PORTS
# Every port meets a register of the top's band in the next cycle, across up to 236 um of wire to the far end of an
# outer tile's port edge. The top's share (clock to output, that wire and 70 ps of skew) comes to about 260 ps and
# the tile's pin-to-register path to about 40 ps, so 600 ps for the top leaves both sides a similar margin. The
# first and last flops of each scan chain are live functional flops, so the scan ports take the same budget.
set band [at_mean_arrival clk]
set band_inputs [get_ports {rst_n tile_en cfg_* cmd_* win0_* win1_* pat_* scan_in*}]
set band_outputs [get_ports {req_* scan_out*}]
set_input_delay {*}$band -max 600 $band_inputs
set_input_delay {*}$band -min 0 $band_inputs
set_output_delay {*}$band -max 600 $band_outputs
set_output_delay {*}$band -min 0 $band_outputs
