{
  "top": "qam_top",
  "files": [
    "rtl/accumulator_banks.sv",
    "rtl/align_sequencer.sv",
    "rtl/best_select.sv",
    "rtl/block_summer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_cdc.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_rx.sv",
    "rtl/merge_readout.sv",
    "rtl/patch_store.sv",
    "rtl/pyramid_banks.sv",
    "rtl/qam_tile.sv",
    "rtl/qam_top.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sad_array.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_ctrl.sv",
    "rtl/vector_unit.sv",
    "rtl/warp_accumulate.sv",
    "rtl/window_fetch.sv",
    "rtl/window_shifter.sv",
    "rtl/window_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qam_tb",
    "files": [
      "tb/qam_model.sv",
      "tb/qam_tb.sv"
    ],
    "inc": [],
    "data": [],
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
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "qam_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qam_top/config.mk",
    "sdc": [
      "constraints/qam_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
