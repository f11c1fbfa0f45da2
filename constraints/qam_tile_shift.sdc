source /opt/signoff/sdc.tcl

# CLOCKS

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Hold test_mode high for the whole test.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# BAND PORTS
# The top's chains and test registers drive and read every port on clk at 100 MHz.
set band [at_mean_arrival clk]
set band_inputs [get_ports {scan_en scan_in* rst_n tile_en cfg_* cmd_* win0_* win1_* pat_*}]
set band_outputs [get_ports {scan_out* req_*}]
set_input_delay {*}$band -max 4000 $band_inputs
set_input_delay {*}$band -min 0 $band_inputs
set_output_delay {*}$band -max 4000 $band_outputs
set_output_delay {*}$band -min 0 $band_outputs
