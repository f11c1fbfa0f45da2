# Synthesis does not carry the case analysis on test_mode through the test clock mux, so it also times the
# ring flops on clk, where the 9 ns ring port budgets can never fit. In layout and sign-off test_mode = 0
# gives those flops ring_clk alone, so these paths do not exist there.
set_false_path -from [get_ports {ring_in_valid ring_in_write ring_in_done ring_in_hops* ring_in_addr* ring_in_data* ring_out_ready}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_hops* ring_out_addr* ring_out_data*}]
