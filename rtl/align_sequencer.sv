// Block alignment sequencing for the eight tiles.
module align_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,

  // burst context
  input  logic [2:0]  ctx_radius_l2,
  input  logic [1:0]  ctx_radius_l1,
  input  logic [1:0]  ctx_radius_l0,

  input  logic        pyramid_done,
  input  logic [5:0]  pyramid_block,
  input  logic        vectors_done,
  input  logic [5:0]  vectors_done_block,
  input  logic [7:0]  tile_done,

  // tiles
  output logic        cmd_start,
  output logic [7:0]  tile_en,
  output logic [7:0]  tile_rst_n,
  output logic [2:0]  tile_radius_l2,
  output logic [1:0]  tile_radius_l1,
  output logic [1:0]  tile_radius_l0,

  // align state
  output logic        align_begin_block,
  output logic [5:0]  align_block,
  output logic        cur_buffer,      // 0 buffer A, 1 buffer B
  output logic [1:0]  buffer_busy,     // A, B
  output logic        idle,
  output logic        running,
  output logic        reset_pending,

  output logic [15:0] align_cycles,
  output logic        align_cycles_valid
);

  logic        pending_q;
  logic [5:0]  pending_block_q;
  logic        active_q;
  logic [1:0]  start_phase_q;
  logic [7:0]  tile_busy_q;
  logic [15:0] count_q;
  logic [1:0]  cancel_hold_q;
  logic [1:0]  release_hold_q;
  logic        start;
  logic        complete;

  // PENDING AND ACTIVE BLOCKS
  assign start = pending_q & ~active_q;
  assign complete = active_q & (start_phase_q == 2'd0) & vectors_done & (vectors_done_block == align_block);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      start_phase_q <= 2'd0;
      tile_busy_q <= 8'd0;
    end else begin
      if (pyramid_done && pyramid_block != 6'd0) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end

      if (start) begin
        active_q <= 1'b1;
      end else if (complete) begin
        active_q <= 1'b0;
      end

      // Open the tile clocks one cycle before the start pulse.
      if (start) begin
        start_phase_q <= 2'd2;
      end else if (start_phase_q != 2'd0) begin
        start_phase_q <= start_phase_q - 2'd1;
      end

      for (int t = 0; t < 8; t++) begin
        if (start) begin
          tile_busy_q[t] <= 1'b1;
        end else if (tile_done[t]) begin
          tile_busy_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_block_q <= 6'd0;
    end else if (pyramid_done) begin
      pending_block_q <= pyramid_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_block <= 6'd0;
      cur_buffer <= 1'b0;
      tile_radius_l2 <= 3'd5;
      tile_radius_l1 <= 2'd3;
      tile_radius_l0 <= 2'd3;
    end else if (start) begin
      align_block <= pending_block_q;
      cur_buffer <= ~pending_block_q[0];
      tile_radius_l2 <= ctx_radius_l2;
      tile_radius_l1 <= ctx_radius_l1;
      tile_radius_l0 <= ctx_radius_l0;
    end
  end

  // START PULSE AND ALIGN TIME
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      cmd_start <= 1'b0;
      align_begin_block <= 1'b0;
      align_cycles_valid <= 1'b0;
      align_cycles <= 16'd0;
      count_q <= 16'd0;
    end else begin
      cmd_start <= start_phase_q == 2'd1;
      align_begin_block <= start_phase_q == 2'd1;
      align_cycles_valid <= complete;
      align_cycles <= count_q;
      if (start_phase_q == 2'd1) begin
        count_q <= 16'd0;
      end else if (count_q != 16'hffff) begin
        count_q <= count_q + 16'd1;
      end
    end
  end

  // TILE RESETS
  // A cancel holds the tile resets low for three cycles. The window fetch refuses every tile request while
  // the resets are low, so no request or vector of the cancelled burst is served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_hold_q <= 2'd0;
      tile_rst_n <= 8'd0;
    end else begin
      if (cancel) begin
        cancel_hold_q <= 2'd2;
      end else if (cancel_hold_q != 2'd0) begin
        cancel_hold_q <= cancel_hold_q - 2'd1;
      end
      tile_rst_n <= (cancel || cancel_hold_q != 2'd0) ? 8'd0 : 8'hff;
    end
  end

  // Every gate stays open while a reset is pending and for two cycles after the tile resets release.
  always_ff @(posedge clk) begin
    if (!rst_n || !(&tile_rst_n)) begin
      release_hold_q <= 2'b11;
    end else begin
      release_hold_q <= {release_hold_q[0], 1'b0};
    end
  end

  assign reset_pending = ~rst_n | cancel | (cancel_hold_q != 2'd0) | ~(&tile_rst_n) | release_hold_q[1];

  always_ff @(posedge clk) begin
    tile_en <= {8{reset_pending}} | tile_busy_q;
  end

  // STATUS TO THE FRAME INPUT
  assign buffer_busy[0] = (pending_q & pending_block_q[0]) | (active_q & align_block[0]);
  assign buffer_busy[1] = (pending_q & ~pending_block_q[0]) | (active_q & ~align_block[0]);
  assign idle = ~pending_q & ~active_q;
  assign running = active_q;

endmodule
