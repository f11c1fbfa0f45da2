include = "signoff/qam_tile.limits.toml"
design = "designs/qam_tile.json"

# The routed layout. The flow reads this level's extraction of its detailed route (5_2_route) before the
# threshold recovery.
[vars]
layout = "build/qam_tile/results/asap7/qam_tile/base/6_final"

[files]
synth = "build/qam_tile/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qam_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_tile_shift.sdc"]

# PORT BUDGETS
# The top's band keeps 600 ps of each cycle for its register, up to 236 um of wire and the skew between the levels.
[[timing.port]]
name = ["rst_n", "tile_en", "cfg_*", "cmd_*", "win0_*", "win1_*", "pat_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["req_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# The top's chains and test controls reach the tile on clk at 100 MHz.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's repeaters drive and load every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["test_mode",
         "win0_data[112]", "win0_data[113]", "win0_data[114]", "win0_data[115]", "win0_data[116]", "win0_data[117]",
         "win0_data[118]", "win0_data[119]", "win0_data[120]", "win0_data[121]", "win0_data[122]", "win0_data[123]",
         "win0_data[124]", "win0_data[125]", "win0_data[126]", "win0_data[127]", "win1_data[112]", "win1_data[113]",
         "win1_data[114]", "win1_data[115]", "win1_data[116]", "win1_data[117]", "win1_data[118]", "win1_data[119]",
         "win1_data[120]", "win1_data[121]", "win1_data[122]", "win1_data[123]", "win1_data[124]", "win1_data[125]",
         "win1_data[126]", "win1_data[127]"]
reason = "a window row holds 112 bits at most (14 pixels of 8 bits at L2), while the window buses keep the 128 bits of a pyramid row, and the tile's flops need scan_en alone in test"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the muxed-D scan flops are swapped in and stitched after placement, so the RTL leaves scan_out low and scan_in unread"

# POWER AND DROP
# The drop limit holds at the full-load workload, so power and drop take the workload run's full-load
# window, not its average.
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# MEMORIES OF THE TOP'S BENCH
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# TILE PORT SEQUENCES
# A second bench of the top: aborts and resets in each level of both patches, the smallest and largest
# radii from one burst to the next, and the hand-off at each radius.
[[extra_bench]]
top = "qam_sequences_tb"
files = ["rtl/accumulator_banks.sv", "rtl/align_sequencer.sv", "rtl/block_summer.sv", "rtl/clock_mux.sv",
         "rtl/config_cdc.sv", "rtl/frame_buffer.sv", "rtl/frame_rx.sv", "rtl/merge_readout.sv",
         "rtl/pyramid_banks.sv", "rtl/qam_top.sv", "rtl/regfile_128x64.sv", "rtl/reset_sync.sv",
         "rtl/ring_node.sv", "rtl/sram_64x256.sv", "rtl/sync_cell.sv", "rtl/vector_unit.sv",
         "rtl/warp_accumulate.sv", "rtl/window_fetch.sv", "tb/qam_model.sv", "tb/qam_sequences_tb.sv"]
plusargs = ["+test=abort_search", "+test=reset_search", "+test=radius_extremes", "+test=handoff_table"]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "tile_ctrl"
text = ["if (two_rows && group_end >= span + span) begin"]
reason = "at CANDIDATES = 4 a group ends a second whole candidate row only at span 3 from column 2 on, and at span 3 the groups start at columns 0, 0 and 1"

[[coverage.exclude]]
module = "tile_ctrl"
text = ["if (state == DRAIN && level_last_e && level != LEVEL_L0 && !window_complete) begin"]
reason = "the top sends a window's rows two a cycle without a gap, and the last candidate-cycle of an L2 or L1 level needs row 8 or later, so rows 12 and 13 are in before that level ends four cycles later"
