// Top level of the Edgestack-QAM align-and-merge engine.
module qam_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // frame input
  input  logic [31:0] s_axis_frame_tdata,
  input  logic        s_axis_frame_tvalid,
  output logic        s_axis_frame_tready,
  input  logic        s_axis_frame_tlast,
  input  logic [1:0]  s_axis_frame_tuser,

  // merged output
  output logic [47:0] m_axis_merge_tdata,
  output logic        m_axis_merge_tvalid,
  input  logic        m_axis_merge_tready,
  output logic        m_axis_merge_tlast,
  output logic        m_axis_merge_tuser,

  // register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hops,
  input  logic [3:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hops,
  output logic [3:0]  ring_out_addr,
  output logic [15:0] ring_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic              rst_early_n;
  logic              rst_n_sync;
  logic              ring_clk_muxed;
  logic              ring_rst_early_n;
  logic              ring_rst_n_sync;
  logic              reset_pending;
  logic              clk_summer;
  logic              clk_fetch;
  logic              clk_frames;
  logic              clk_warp;
  logic              clk_vectors;
  logic              clk_sum;
  logic              sum_load;
  logic              summer_enable;
  logic              fetch_enable;
  logic              frames_enable;
  logic              warp_enable;
  logic              vectors_enable;
  logic              vector_busy;

  // ring and configuration
  logic              commit;
  logic [5:0]        staged_blocks;
  logic [2:0]        staged_radius_l2;
  logic [1:0]        staged_radius_l1;
  logic [1:0]        staged_radius_l0;
  logic [4:0]        status_clear;
  logic              commit_pending;
  logic [3:0]        status_flags;
  logic [15:0]       status_align_cycles;
  logic [3:0]        status_handoff_cycles;
  logic [5:0]        cfg_blocks;
  logic [2:0]        cfg_radius_l2;
  logic [1:0]        cfg_radius_l1;
  logic [1:0]        cfg_radius_l0;
  logic              cfg_loaded;
  logic [2:0]        status_set;
  logic [15:0]       align_cycles;
  logic              align_cycles_valid;
  logic [3:0]        handoff_cycles;
  logic              handoff_cycles_valid;

  // frame input to the align side
  logic [2:0]        ctx_radius_l2;
  logic [1:0]        ctx_radius_l1;
  logic [1:0]        ctx_radius_l0;
  logic              row_valid;
  logic [63:0]       row_data;
  logic [5:0]        row_y;
  logic              row_first;
  logic              row_last;
  logic [5:0]        row_block;
  logic              align_idle;
  logic              align_abort;
  logic              align_pass;

  // pyramid
  logic [5:0]        summer_ce;
  logic [5:0]        summer_we;
  logic [5:0][5:0]   summer_addr;
  logic [5:0][255:0] summer_wdata;
  logic [5:0]        fetch_ce;
  logic [5:0][5:0]   fetch_addr;
  logic              fetch_grant;
  logic [5:0][255:0] bank_rdata;
  logic              pyramid_done;
  logic [5:0]        pyramid_block;
  logic              summer_busy;

  // vector store
  logic              vs_req;
  logic              vs_we;
  logic [2:0]        vs_bank;
  logic [5:0]        vs_addr;
  logic [255:0]      vs_wdata;
  logic              vs_grant;
  logic [255:0]      vs_rdata;

  // align sequencing
  logic              cmd_start;
  logic [7:0]        tile_en;
  logic [7:0]        tile_rst_n;
  logic [2:0]        tile_radius_l2;
  logic [1:0]        tile_radius_l1;
  logic [1:0]        tile_radius_l0;
  logic              align_begin_block;
  logic [5:0]        align_block;
  logic              cur_buffer;
  logic [1:0]        buffer_busy;
  logic              sequencer_idle;
  logic              align_running;
  logic [7:0]        tile_done;
  logic              fetch_busy;
  logic              vec_valid;
  logic [5:0]        vec_block;
  logic [3:0]        vec_patch;
  logic [7:0]        vec_dx;
  logic [7:0]        vec_dy;
  logic              vectors_done;
  logic [5:0]        vectors_done_block;

  // tile ports
  logic [7:0]        tile_req_valid;
  logic [7:0][1:0]   tile_req_kind;
  logic [7:0]        tile_req_patch;
  logic [7:0][7:0]   tile_req_dx;
  logic [7:0][7:0]   tile_req_dy;
  logic [7:0][3:0]   tile_req_handoff;
  logic [7:0]        win0_valid;
  logic [4:0]        win0_row;
  logic [127:0]      win0_data;
  logic [7:0]        win1_valid;
  logic [4:0]        win1_row;
  logic [127:0]      win1_data;
  logic [7:0]        pat_valid;
  logic [2:0]        pat_beat;
  logic [127:0]      pat_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0]   tile_scan_out;    // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */

  // merge side
  logic              mrow_valid;
  logic [63:0]       mrow_data;
  logic [5:0]        mrow_y;
  logic              merge_begin;
  logic [5:0]        merge_blocks;
  logic              merge_skip;
  logic              merge_abort;
  logic              merge_can_begin;
  logic              frame_slot_free;
  logic              merge_idle;
  logic              burst_done;
  logic              alloc_buffer;
  logic [3:0]        frames_written;
  logic [3:0]        frames_finished;
  logic [3:0]        frame_read_enable;
  logic [3:0][6:0]   frame_read_address;
  logic [3:0][63:0]  frame_read_data;
  logic              interp_request;
  logic [9:0]        interp_frame;
  logic [1:0]        interp_patch_row;
  logic              interp_valid;
  logic [63:0]       interp_vectors;
  logic              acc_buffer;
  logic              acc_ce;
  logic              acc_we;
  logic [5:0]        acc_addr;
  logic [767:0]      acc_wdata;
  logic [767:0]      acc_rdata;
  logic              read_buffer;
  logic              read_ce;
  logic [5:0]        read_addr;
  logic [767:0]      read_rdata;

  // RESET SYNCHRONIZERS AND RING CLOCK
  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_early (rst_early_n),
    .rst_n_sync  (rst_n_sync)
  );

  // In test mode the ring flops shift on clk with the rest of the chains.
  clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (ring_clk_muxed)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk_muxed),
    .rst_n_async (ring_rst_n),
    .rst_n_early (ring_rst_early_n),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // CLOCK GATES
  // Every enable holds the gate open while a reset is pending, so that gated flops see it.
  assign summer_enable = align_pass | row_valid | summer_busy | fetch_busy | vs_req | align_abort | reset_pending;
  assign fetch_enable = align_running | fetch_busy | align_abort | reset_pending;
  assign frames_enable = ~merge_idle | merge_begin | mrow_valid | merge_abort | reset_pending;
  assign warp_enable = ~merge_idle | merge_begin | merge_abort | reset_pending;
  assign vectors_enable = vector_busy | align_begin_block | align_abort | vec_valid | merge_begin | merge_abort
                          | burst_done | interp_request | reset_pending;

  clock_gate u_gate_summer (
    .clk         (clk),
    .enable      (summer_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_summer)
  );

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch)
  );

  clock_gate u_gate_frames (
    .clk         (clk),
    .enable      (frames_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_frames)
  );

  clock_gate u_gate_warp (
    .clk         (clk),
    .enable      (warp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_warp)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  clock_gate u_gate_vectors (
    .clk         (clk),
    .enable      (vectors_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_vectors)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .clk                   (ring_clk_muxed),
    .rst_n                 (ring_rst_n_sync),
    .rst_early_n           (ring_rst_early_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_ready         (ring_in_ready),
    .ring_in_write         (ring_in_write),
    .ring_in_done          (ring_in_done),
    .ring_in_hops          (ring_in_hops),
    .ring_in_addr          (ring_in_addr),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_ready        (ring_out_ready),
    .ring_out_write        (ring_out_write),
    .ring_out_done         (ring_out_done),
    .ring_out_hops         (ring_out_hops),
    .ring_out_addr         (ring_out_addr),
    .ring_out_data         (ring_out_data),
    .commit                (commit),
    .staged_blocks         (staged_blocks),
    .staged_radius_l2      (staged_radius_l2),
    .staged_radius_l1      (staged_radius_l1),
    .staged_radius_l0      (staged_radius_l0),
    .status_clear          (status_clear),
    .commit_pending        (commit_pending),
    .status_flags          (status_flags),
    .status_align_cycles   (status_align_cycles),
    .status_handoff_cycles (status_handoff_cycles)
  );

  config_cdc u_config_cdc (
    .ring_clk              (ring_clk_muxed),
    .ring_rst_n            (ring_rst_n_sync),
    .ring_rst_early_n      (ring_rst_early_n),
    .ring_rst_pin_n        (ring_rst_n),
    .commit                (commit),
    .staged_blocks         (staged_blocks),
    .staged_radius_l2      (staged_radius_l2),
    .staged_radius_l1      (staged_radius_l1),
    .staged_radius_l0      (staged_radius_l0),
    .status_clear          (status_clear),
    .commit_pending        (commit_pending),
    .status_flags          (status_flags),
    .status_align_cycles   (status_align_cycles),
    .status_handoff_cycles (status_handoff_cycles),
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .cfg_blocks            (cfg_blocks),
    .cfg_radius_l2         (cfg_radius_l2),
    .cfg_radius_l1         (cfg_radius_l1),
    .cfg_radius_l0         (cfg_radius_l0),
    .cfg_loaded            (cfg_loaded),
    .status_set            (status_set),
    .align_cycles          (align_cycles),
    .align_cycles_valid    (align_cycles_valid),
    .handoff_cycles        (handoff_cycles),
    .handoff_cycles_valid  (handoff_cycles_valid)
  );

  // FRAME INPUT
  frame_rx u_frame_rx (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .rst_early_n         (rst_early_n),
    .s_axis_frame_tdata  (s_axis_frame_tdata),
    .s_axis_frame_tvalid (s_axis_frame_tvalid),
    .s_axis_frame_tready (s_axis_frame_tready),
    .s_axis_frame_tlast  (s_axis_frame_tlast),
    .s_axis_frame_tuser  (s_axis_frame_tuser),
    .cfg_blocks          (cfg_blocks),
    .cfg_radius_l2       (cfg_radius_l2),
    .cfg_radius_l1       (cfg_radius_l1),
    .cfg_radius_l0       (cfg_radius_l0),
    .cfg_loaded          (cfg_loaded),
    .status_set          (status_set),
    .ctx_radius_l2       (ctx_radius_l2),
    .ctx_radius_l1       (ctx_radius_l1),
    .ctx_radius_l0       (ctx_radius_l0),
    .row_valid           (row_valid),
    .row_data            (row_data),
    .row_y               (row_y),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_block           (row_block),
    .align_idle          (align_idle),
    .buffer_busy         (buffer_busy),
    .align_abort         (align_abort),
    .align_pass          (align_pass),
    .mrow_valid          (mrow_valid),
    .mrow_data           (mrow_data),
    .mrow_y              (mrow_y),
    .merge_begin         (merge_begin),
    .merge_blocks        (merge_blocks),
    .merge_skip          (merge_skip),
    .merge_abort         (merge_abort),
    .merge_can_begin     (merge_can_begin),
    .frame_slot_free     (frame_slot_free),
    .merge_idle          (merge_idle)
  );

  assign align_idle = sequencer_idle & ~summer_busy;

  // PYRAMID
  block_summer u_block_summer (
    .clk           (clk_summer),
    .rst_n         (rst_n_sync),
    .cancel        (align_abort),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_y         (row_y),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_block     (row_block),
    .summer_ce     (summer_ce),
    .summer_we     (summer_we),
    .summer_addr   (summer_addr),
    .summer_wdata  (summer_wdata),
    .bank_rdata    (bank_rdata),
    .pyramid_done  (pyramid_done),
    .pyramid_block (pyramid_block),
    .busy          (summer_busy)
  );

  pyramid_banks u_pyramid_banks (
    .clk          (clk_summer),
    .rst_n        (rst_n_sync),
    .summer_ce    (summer_ce),
    .summer_we    (summer_we),
    .summer_addr  (summer_addr),
    .summer_wdata (summer_wdata),
    .cur_buffer   (cur_buffer),
    .fetch_ce     (fetch_ce),
    .fetch_addr   (fetch_addr),
    .fetch_grant  (fetch_grant),
    .vs_req       (vs_req),
    .vs_we        (vs_we),
    .vs_bank      (vs_bank),
    .vs_addr      (vs_addr),
    .vs_wdata     (vs_wdata),
    .vs_grant     (vs_grant),
    .vs_rdata     (vs_rdata),
    .bank_rdata   (bank_rdata)
  );

  // ALIGN SEQUENCING AND WINDOW FETCH
  align_sequencer u_align_sequencer (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .cancel             (align_abort),
    .ctx_radius_l2      (ctx_radius_l2),
    .ctx_radius_l1      (ctx_radius_l1),
    .ctx_radius_l0      (ctx_radius_l0),
    .pyramid_done       (pyramid_done),
    .pyramid_block      (pyramid_block),
    .vectors_done       (vectors_done),
    .vectors_done_block (vectors_done_block),
    .tile_done          (tile_done),
    .cmd_start          (cmd_start),
    .tile_en            (tile_en),
    .tile_rst_n         (tile_rst_n),
    .tile_radius_l2     (tile_radius_l2),
    .tile_radius_l1     (tile_radius_l1),
    .tile_radius_l0     (tile_radius_l0),
    .align_begin_block  (align_begin_block),
    .align_block        (align_block),
    .cur_buffer         (cur_buffer),
    .buffer_busy        (buffer_busy),
    .idle               (sequencer_idle),
    .running            (align_running),
    .reset_pending      (reset_pending),
    .align_cycles       (align_cycles),
    .align_cycles_valid (align_cycles_valid)
  );

  window_fetch u_window_fetch (
    .clk                  (clk_fetch),
    .rst_n                (rst_n_sync),
    .cancel               (align_abort),
    .tile_rst_n           (tile_rst_n),
    .req_valid            (tile_req_valid),
    .req_kind             (tile_req_kind),
    .req_patch            (tile_req_patch),
    .req_dx               (tile_req_dx),
    .req_dy               (tile_req_dy),
    .req_handoff          (tile_req_handoff),
    .win0_valid           (win0_valid),
    .win0_row             (win0_row),
    .win0_data            (win0_data),
    .win1_valid           (win1_valid),
    .win1_row             (win1_row),
    .win1_data            (win1_data),
    .pat_valid            (pat_valid),
    .pat_beat             (pat_beat),
    .pat_data             (pat_data),
    .cur_buffer           (cur_buffer),
    .fetch_ce             (fetch_ce),
    .fetch_addr           (fetch_addr),
    .fetch_grant          (fetch_grant),
    .bank_rdata           (bank_rdata),
    .align_block          (align_block),
    .vec_valid            (vec_valid),
    .vec_block            (vec_block),
    .vec_patch            (vec_patch),
    .vec_dx               (vec_dx),
    .vec_dy               (vec_dy),
    .tile_done            (tile_done),
    .handoff_cycles       (handoff_cycles),
    .handoff_cycles_valid (handoff_cycles_valid),
    .busy                 (fetch_busy)
  );

  // TILES
  // Top chain k runs through chain k mod 2 of tile k div 2.
  qam_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .tile_en        (tile_en[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (tile_scan_out[0]),
    .cfg_patch_row  (2'd0),
    .cfg_patch_half (1'b0),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[0]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[0]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[0]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[0]),
    .req_kind       (tile_req_kind[0]),
    .req_patch      (tile_req_patch[0]),
    .req_dx         (tile_req_dx[0]),
    .req_dy         (tile_req_dy[0]),
    .req_handoff    (tile_req_handoff[0])
  );

  qam_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .tile_en        (tile_en[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (tile_scan_out[1]),
    .cfg_patch_row  (2'd0),
    .cfg_patch_half (1'b1),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[1]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[1]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[1]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[1]),
    .req_kind       (tile_req_kind[1]),
    .req_patch      (tile_req_patch[1]),
    .req_dx         (tile_req_dx[1]),
    .req_dy         (tile_req_dy[1]),
    .req_handoff    (tile_req_handoff[1])
  );

  qam_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .tile_en        (tile_en[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (tile_scan_out[2]),
    .cfg_patch_row  (2'd1),
    .cfg_patch_half (1'b0),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[2]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[2]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[2]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[2]),
    .req_kind       (tile_req_kind[2]),
    .req_patch      (tile_req_patch[2]),
    .req_dx         (tile_req_dx[2]),
    .req_dy         (tile_req_dy[2]),
    .req_handoff    (tile_req_handoff[2])
  );

  qam_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .tile_en        (tile_en[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (tile_scan_out[3]),
    .cfg_patch_row  (2'd1),
    .cfg_patch_half (1'b1),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[3]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[3]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[3]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[3]),
    .req_kind       (tile_req_kind[3]),
    .req_patch      (tile_req_patch[3]),
    .req_dx         (tile_req_dx[3]),
    .req_dy         (tile_req_dy[3]),
    .req_handoff    (tile_req_handoff[3])
  );

  qam_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .tile_en        (tile_en[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (tile_scan_out[4]),
    .cfg_patch_row  (2'd2),
    .cfg_patch_half (1'b0),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[4]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[4]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[4]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[4]),
    .req_kind       (tile_req_kind[4]),
    .req_patch      (tile_req_patch[4]),
    .req_dx         (tile_req_dx[4]),
    .req_dy         (tile_req_dy[4]),
    .req_handoff    (tile_req_handoff[4])
  );

  qam_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .tile_en        (tile_en[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (tile_scan_out[5]),
    .cfg_patch_row  (2'd2),
    .cfg_patch_half (1'b1),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[5]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[5]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[5]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[5]),
    .req_kind       (tile_req_kind[5]),
    .req_patch      (tile_req_patch[5]),
    .req_dx         (tile_req_dx[5]),
    .req_dy         (tile_req_dy[5]),
    .req_handoff    (tile_req_handoff[5])
  );

  qam_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .tile_en        (tile_en[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (tile_scan_out[6]),
    .cfg_patch_row  (2'd3),
    .cfg_patch_half (1'b0),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[6]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[6]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[6]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[6]),
    .req_kind       (tile_req_kind[6]),
    .req_patch      (tile_req_patch[6]),
    .req_dx         (tile_req_dx[6]),
    .req_dy         (tile_req_dy[6]),
    .req_handoff    (tile_req_handoff[6])
  );

  qam_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .tile_en        (tile_en[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (tile_scan_out[7]),
    .cfg_patch_row  (2'd3),
    .cfg_patch_half (1'b1),
    .cfg_radius_l2  (tile_radius_l2),
    .cfg_radius_l1  (tile_radius_l1),
    .cfg_radius_l0  (tile_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid[7]),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid[7]),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid[7]),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (tile_req_valid[7]),
    .req_kind       (tile_req_kind[7]),
    .req_patch      (tile_req_patch[7]),
    .req_dx         (tile_req_dx[7]),
    .req_dy         (tile_req_dy[7]),
    .req_handoff    (tile_req_handoff[7])
  );

  // VECTORS
  vector_unit u_vector_unit (
    .clk                (clk_vectors),
    .rst_n              (rst_n_sync),
    .align_begin_block  (align_begin_block),
    .align_abort        (align_abort),
    .vec_valid          (vec_valid),
    .vec_block          (vec_block),
    .vec_patch          (vec_patch),
    .vec_dx             (vec_dx),
    .vec_dy             (vec_dy),
    .vectors_done       (vectors_done),
    .vectors_done_block (vectors_done_block),
    .vs_req             (vs_req),
    .vs_we              (vs_we),
    .vs_bank            (vs_bank),
    .vs_addr            (vs_addr),
    .vs_wdata           (vs_wdata),
    .vs_grant           (vs_grant),
    .vs_rdata           (vs_rdata),
    .merge_begin        (merge_begin),
    .merge_blocks       (merge_blocks),
    .merge_abort        (merge_abort),
    .burst_done         (burst_done),
    .interp_request     (interp_request),
    .interp_frame       (interp_frame),
    .interp_patch_row   (interp_patch_row),
    .interp_valid       (interp_valid),
    .interp_vectors     (interp_vectors),
    .busy               (vector_busy)
  );

  // MERGE PATH
  frame_buffer u_frame_buffer (
    .clk             (clk_frames),
    .rst_n           (rst_n_sync),
    .merge_begin     (merge_begin),
    .merge_abort     (merge_abort),
    .mrow_valid      (mrow_valid),
    .mrow_data       (mrow_data),
    .mrow_y          (mrow_y),
    .frame_slot_free (frame_slot_free),
    .frames_written  (frames_written),
    .frames_finished (frames_finished),
    .read_enable     (frame_read_enable),
    .read_address    (frame_read_address),
    .read_data       (frame_read_data)
  );

  warp_accumulate #(.FRAMES_PER_GROUP(4)) u_warp_accumulate (
    .clk                (clk_warp),
    .clk_sum            (clk_sum),
    .rst_n              (rst_n_sync),
    .merge_begin        (merge_begin),
    .merge_blocks       (merge_blocks),
    .merge_abort        (merge_abort),
    .alloc_buffer       (alloc_buffer),
    .merge_idle         (merge_idle),
    .burst_done         (burst_done),
    .frames_written     (frames_written),
    .frames_finished    (frames_finished),
    .frame_read_enable  (frame_read_enable),
    .frame_read_address (frame_read_address),
    .frame_read_data    (frame_read_data),
    .interp_request     (interp_request),
    .interp_frame       (interp_frame),
    .interp_patch_row   (interp_patch_row),
    .interp_valid       (interp_valid),
    .interp_vectors     (interp_vectors),
    .acc_buffer         (acc_buffer),
    .acc_ce             (acc_ce),
    .acc_we             (acc_we),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .sum_load           (sum_load)
  );

  // The readout reads the accumulators whenever a buffer is full, so this group stays on the ungated clock.
  accumulator_banks u_accumulator_banks (
    .clk         (clk),
    .warp_buffer (acc_buffer),
    .warp_ce     (acc_ce),
    .warp_we     (acc_we),
    .warp_addr   (acc_addr),
    .warp_wdata  (acc_wdata),
    .warp_rdata  (acc_rdata),
    .read_buffer (read_buffer),
    .read_ce     (read_ce),
    .read_addr   (read_addr),
    .read_rdata  (read_rdata)
  );

  merge_readout u_merge_readout (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .rst_early_n         (rst_early_n),
    .merge_begin         (merge_begin),
    .merge_skip          (merge_skip),
    .merge_abort         (merge_abort),
    .burst_done          (burst_done),
    .merge_idle          (merge_idle),
    .merge_can_begin     (merge_can_begin),
    .alloc_buffer        (alloc_buffer),
    .read_buffer         (read_buffer),
    .read_ce             (read_ce),
    .read_addr           (read_addr),
    .read_rdata          (read_rdata),
    .m_axis_merge_tdata  (m_axis_merge_tdata),
    .m_axis_merge_tvalid (m_axis_merge_tvalid),
    .m_axis_merge_tready (m_axis_merge_tready),
    .m_axis_merge_tlast  (m_axis_merge_tlast),
    .m_axis_merge_tuser  (m_axis_merge_tuser)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
