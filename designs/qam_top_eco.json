{
  "top": "qam_top",
  "files": [
    "build/eco/rtl/accumulator_banks.sv",
    "build/eco/rtl/align_sequencer.sv",
    "build/eco/rtl/best_select.sv",
    "build/eco/rtl/block_summer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/config_cdc.sv",
    "build/eco/rtl/frame_buffer.sv",
    "build/eco/rtl/frame_rx.sv",
    "build/eco/rtl/merge_readout.sv",
    "build/eco/rtl/patch_store.sv",
    "build/eco/rtl/pyramid_banks.sv",
    "build/eco/rtl/qam_tile.sv",
    "build/eco/rtl/qam_top.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/sad_array.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/tile_ctrl.sv",
    "build/eco/rtl/vector_unit.sv",
    "build/eco/rtl/warp_accumulate.sv",
    "build/eco/rtl/window_fetch.sv",
    "build/eco/rtl/window_shifter.sv",
    "build/eco/rtl/window_store.sv"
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
