include = "signoff/qam_top.limits.toml"
design = "designs/qam_top.json"

[vars]
tile_views = "build/qam_tile/results/asap7/qam_tile/base"

[files]
synth = "build/qam_top/synth.v"
def = "build/qam_top/results/asap7/qam_top/base/6_final.def"
gds = "build/qam_top/results/asap7/qam_top/base/6_final.gds"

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
reason = "asynchronous reset pins, each into a three-stage synchronizer of its own domain"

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
