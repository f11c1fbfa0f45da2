include = ["signoff/qam_top.limits.toml", "signoff/qam_top.bumps.toml"]
design = "designs/qam_top.json"

[vars]
tile_views = "build/qam_tile/results/asap7/qam_tile/base"
# The routed layout. The flow reads this level's extraction of its detailed route (5_2_route) before the
# threshold recovery.
layout = "build/qam_top/results/asap7/qam_top/base/6_final"

[files]
synth = "build/qam_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qam_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_top_shift.sdc"]

# PORT BUDGETS
# The two ready signals of the ring run against their hop's data, so each takes the ring's 9 ns.
[[timing.port]]
name = ["ring_in_ready"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["ring_out_ready"]
modes = ["func"]
input_ns = [0.0, 9.0]

# The first and last flops of each chain are live functional flops, so the scan ports take the frame input's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The tester drives and reads every data port on clk at 100 MHz.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The neighbours' repeaters drive and load every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a three-stage synchronizer of its own domain, and ring_rst_n also into a three-stage synchronizer on clk that holds off both handshakes while the ring domain is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets stay high in test, and the first synchronizer stages are scan flops whose scan mux the raw reset passes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.commit_request_q*", "u_config_cdc.status_request_q*", "u_config_cdc.commit_ack_q*",
        "u_config_cdc.status_ack_q*", "u_config_cdc.cfg_loaded*"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer_*", "u_config_cdc.clear_transfer_q*", "u_config_cdc.snapshot_q*"]
reason = "handshake data, held from the request until the acknowledge falls and loaded by the synchronized request or acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the muxed-D scan flops are swapped in and stitched after placement, so the RTL leaves scan_out low and scan_in unread"

# Each chain that leaves a tile passes a lockup latch, open while clk is low, ahead of the top's flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one where each top chain leaves its tile, so that a hop between the two clock trees holds for half a cycle"

# POWER AND DROP
# The drop limit holds at the full-load workload, so power and drop take the workload run's full-load
# window, not its average.
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "qam_tile"
lef = "$tile_views/qam_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/qam_tile_slow.lib", typical = "$tile_views/qam_tile_typ.lib", fast = "$tile_views/qam_tile_fast.lib" }

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "tile_ctrl"
text = ["if (two_rows && group_end >= span + span) begin"]
reason = "at CANDIDATES = 4 a group ends a second whole candidate row only at span 3 from column 2 on, and at span 3 the groups start at columns 0, 0 and 1"

[[coverage.exclude]]
module = "tile_ctrl"
text = ["if (state == DRAIN && level_last_e && level != LEVEL_L0 && !window_complete) begin"]
reason = "the top sends a window's rows two a cycle without a gap, and the last candidate-cycle of an L2 or L1 level needs row 8 or later, so rows 12 and 13 are in before that level ends four cycles later"


[[coverage.exclude]]
module = "merge_readout"
text = ["if (buffer_state[fill_buffer] == FILLING) begin"]
reason = "burst_done and merge_abort come only from a merge pass that has begun and not ended, and the buffer that it fills stays FILLING until one of them"

[[coverage.exclude]]
module = "vector_unit"
text = ["default: begin"]
reason = "the interpolation state has seven codes in three bits, and no input leads to the eighth"

[[coverage.exclude]]
module = "window_fetch"
text = ["tile_bits[t] = (tile_x1[t] > 8'd46) ? 9'd28", "tile_bits[t] = (tile_x0[t] > 8'd86) ? 9'd24"]
reason = "a window request carries a vector whose patch lies inside the image at the level before, so an L1 or L0 window reaches at most 3 pixels past an edge and always overlaps the image"

# EXTRA BENCH
# Aborts and resets placed so that tile requests fall in each cycle around the cancel, every output tile
# against the model.
[[extra_bench]]
top = "fetch_reset_top_tb"
files = ["tb/qam_model.sv", "tb/fetch_reset_top_tb.sv"]
plusargs = ["+test=abort", "+test=reset"]

# An align pass's first beat with tlast set, from idle and on the last beat of an align-pass and a merge-pass frame,
# every output tile against the model.
[[extra_bench]]
top = "framing_tb"
files = ["tb/qam_model.sv", "tests/framing/framing_tb.sv"]
plusargs = ["+test=idle", "+test=in_align", "+test=in_merge"]

# The clk edges at which ring_rst_n stops the clk side's transfers, against a reload after rst_n alone. The bench
# reads no plusarg of its own, so its one run is named after the period that it is given.
[[extra_bench]]
top = "ring_reset_edge_tb"
files = ["tests/power_up/ring_reset_edge_tb.sv"]
plusargs = ["+period_ns=1.0"]
