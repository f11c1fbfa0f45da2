{
  "top": "qam_tile",
  "files": [
    "rtl/qam_tile.sv",
    "rtl/tile_ctrl.sv",
    "rtl/window_store.sv",
    "rtl/patch_store.sv",
    "rtl/window_shifter.sv",
    "rtl/sad_array.sv",
    "rtl/best_select.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qam_tb",
    "files": [
      "rtl/accumulator_banks.sv",
      "rtl/align_sequencer.sv",
      "rtl/block_summer.sv",
      "rtl/clock_mux.sv",
      "rtl/config_cdc.sv",
      "rtl/frame_buffer.sv",
      "rtl/frame_rx.sv",
      "rtl/merge_readout.sv",
      "rtl/pyramid_banks.sv",
      "rtl/qam_top.sv",
      "rtl/regfile_128x64.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_node.sv",
      "rtl/sram_64x256.sv",
      "rtl/sync_cell.sv",
      "rtl/vector_unit.sv",
      "rtl/warp_accumulate.sv",
      "rtl/window_fetch.sv",
      "tb/qam_model.sv",
      "tb/qam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=merge_only",
      "+test=idle",
      "+test=backpressure",
      "+test=bursts",
      "+test=edge",
      "+test=malformed",
      "+test=reset_l0",
      "+test=reset_random",
      "+test=ring_reset",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qam_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qam_tile/config.mk",
    "sdc": [
      "constraints/qam_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
