kind = "block"
kit = "asap7"

# Twice the planned 21,000 instances
cells = 42000

# Static drop of 3% at 1.25 times full load is 2.4% at the full-load workload.
# The levels' drops add, so the tile takes 0.6% and the top 1.8%.
[limits]
ir_drop_pct = 0.6

# Signal layers M1 to M6
[routing]
top_layer = "M6"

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

# OUTLINE
# RTL freeze: an 82.89 um square, which 58% utilization of the scan netlist gives
[[goal]]
figure = "die_area_um2"
max = 6871
