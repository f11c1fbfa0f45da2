kind = "block"
kit = "asap7"

# Twice the planned 16,000 instances of the top's own logic
cells = 32000

# Static drop of 3% at 1.25 times full load is 2.4% at the full-load workload.
# The levels' drops add, so the top takes 1.8% and the tile 0.6%.
[limits]
ir_drop_pct = 1.8

# Signal layers M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# PORTS
# The DMA is adjacent, and tready goes back to it, so both directions take the 400 ps budget.
[[timing.port]]
name = "s_axis_frame_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

# The denoiser sits across the die, and tready comes from it, so both directions take the 500 ps budget.
[[timing.port]]
name = "m_axis_merge_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
against = "mean"

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 9.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 9.0]
against = "mean"

# THROUGHPUT
# The sustained workload's run prints FIGURE input_stall_cycles N.
[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# OUTLINE
# RTL freeze: 421.74 um by 349.65 um, two rows of four tiles with 11.72 um channels and the SRAM band between them
[[goal]]
figure = "die_area_um2"
max = 147462
