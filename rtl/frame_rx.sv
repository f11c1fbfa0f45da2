// Frame input port with pass tracking and framing checks.
module frame_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  // frame input port
  input  logic [31:0] s_axis_frame_tdata,
  input  logic        s_axis_frame_tvalid,
  output logic        s_axis_frame_tready,
  input  logic        s_axis_frame_tlast,
  input  logic [1:0]  s_axis_frame_tuser,

  // committed configuration
  input  logic [5:0]  cfg_blocks,
  input  logic [2:0]  cfg_radius_l2,
  input  logic [1:0]  cfg_radius_l1,
  input  logic [1:0]  cfg_radius_l0,
  input  logic        cfg_loaded,
  output logic [2:0]  status_set,     // aborted, merge dropped, frame error

  // burst context
  output logic [2:0]  ctx_radius_l2,
  output logic [1:0]  ctx_radius_l1,
  output logic [1:0]  ctx_radius_l0,

  // align side
  output logic        row_valid,
  output logic [63:0] row_data,
  output logic [5:0]  row_y,
  output logic        row_first,
  output logic        row_last,
  output logic [5:0]  row_block,
  input  logic        align_idle,
  input  logic [1:0]  buffer_busy,    // A, B
  output logic        align_abort,
  output logic        align_pass,

  // merge side
  output logic        mrow_valid,
  output logic [63:0] mrow_data,
  output logic [5:0]  mrow_y,
  output logic        merge_begin,
  output logic [5:0]  merge_blocks,
  output logic        merge_skip,
  output logic        merge_abort,
  input  logic        merge_can_begin,
  input  logic        frame_slot_free,
  input  logic        merge_idle
);

  localparam logic [2:0] IDLE       = 3'd0;  // expecting the first beat of an align pass
  localparam logic [2:0] DROP       = 3'd1;  // after an error, up to the next align pass
  localparam logic [2:0] ALIGN      = 3'd2;
  localparam logic [2:0] WAIT_MERGE = 3'd3;
  localparam logic [2:0] MERGE      = 3'd4;

  // PORT AND SKID REGISTERS
  logic        tready_q;
  logic        accept;
  logic        port_valid_q;
  logic [31:0] port_data_q;
  logic        port_last_q;
  logic [1:0]  port_user_q;
  logic        skid_valid_q;
  logic        skid_open_q;   // a beat accepted now moves the port beat to the skid register
  logic        tready_next;
  logic        port_valid_next;
  logic        skid_valid_next;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic [1:0]  skid_user_q;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic [1:0]  head_user;
  logic        take;

  // pass state
  logic [2:0]  mode_q;
  logic [6:0]  beat_q;
  logic [3:0]  frame_q;       // frame within the block
  logic [5:0]  block_q;
  logic [9:0]  merge_frame_q;
  logic [9:0]  frames_q;      // frames in the burst
  logic [5:0]  ctx_blocks;
  logic [31:0] low_half_q;
  logic [3:0]  abort_timer_q;
  logic        abort_merge_q;
  logic [1:0]  skip_owed_q;
  logic [2:0]  holdoff_q;
  logic        row_out_q;
  logic        merge_row_q;

  // decisions
  logic        first_align;
  logic        first_merge;
  logic        expect_last;
  logic        aborting;
  logic        pass_end;
  logic        block_end;
  logic        head_ok;
  logic        stall;
  logic        error;
  logic        start_burst;
  logic        start_error;   // align first beat with tlast set
  logic        start_merge;
  logic        data_beat;
  logic        issue_skip;
  logic        beat_odd;
  logic [2:0]  next_mode;
  logic        set_error;
  logic        set_dropped;
  logic        set_aborted;
  logic        do_align_abort;
  logic        do_merge_abort;
  logic        owe_skip;

  assign accept = s_axis_frame_tvalid & tready_q;

  // The handshake input only enables these loads, and the beat goes straight into the port register. The
  // skid register takes the port beat whenever a beat arrives while the skid is empty, even if the port
  // beat is taken in the same cycle, since skid_valid_q alone says whether it holds a beat. Its load enable
  // is then tvalid and one register, which holds ready, port valid and skid empty for this cycle.
  always_ff @(posedge clk) begin
    if (accept) begin
      port_data_q <= s_axis_frame_tdata;
      port_last_q <= s_axis_frame_tlast;
      port_user_q <= s_axis_frame_tuser;
    end
    if (s_axis_frame_tvalid && skid_open_q) begin
      skid_data_q <= port_data_q;
      skid_last_q <= port_last_q;
      skid_user_q <= port_user_q;
    end
  end

  assign port_valid_next = accept | (port_valid_q & ~(take & ~skid_valid_q));
  assign skid_valid_next = (accept & port_valid_q & ~skid_valid_q & ~take) | (skid_valid_q & ~take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Ready assumes a beat is taken this cycle, so the skid register never overflows.
  assign tready_next = cfg_loaded & rst_n & (~port_valid_q | take);

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      tready_q <= 1'b0;
      skid_open_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      skid_open_q <= tready_next & port_valid_next & ~skid_valid_next;
    end
  end

  assign s_axis_frame_tready = tready_q;

  assign head_valid = skid_valid_q | port_valid_q;
  assign head_data = skid_valid_q ? skid_data_q : port_data_q;
  assign head_last = skid_valid_q ? skid_last_q : port_last_q;
  assign head_user = skid_valid_q ? skid_user_q : port_user_q;

  // BEAT CHECKS
  assign first_align = head_user == 2'b01;
  assign first_merge = head_user == 2'b11;
  assign expect_last = beat_q == 7'd127;
  assign aborting = (abort_timer_q != 4'd0) | abort_merge_q;
  assign block_end = expect_last & (frame_q == 4'd14);
  assign pass_end = (mode_q == ALIGN) ? (block_end & (block_q == ctx_blocks - 6'd1))
                                      : (expect_last & (merge_frame_q == frames_q - 10'd1));
  assign issue_skip = (skip_owed_q != 2'd0) & merge_can_begin & (holdoff_q == 3'd0);

  always_comb begin
    head_ok = 1'b0;
    stall = 1'b0;
    error = 1'b0;
    start_burst = 1'b0;
    start_error = 1'b0;
    start_merge = 1'b0;
    set_dropped = 1'b0;
    next_mode = mode_q;
    case (mode_q)
      ALIGN: begin
        head_ok = (head_user == 2'b00) & (head_last == expect_last);
        stall = (beat_q == 7'd0) & (frame_q == 4'd0) & (block_q != 6'd0) & (block_q[0] ? buffer_busy[0] : buffer_busy[1]);
      end
      MERGE: begin
        head_ok = (head_user == 2'b10) & (head_last == expect_last);
        stall = (beat_q == 7'd0) & ~frame_slot_free;
      end
      WAIT_MERGE: begin
        head_ok = first_merge & ~head_last;
        start_merge = head_ok;
        stall = ~merge_can_begin | (skip_owed_q != 2'd0) | (holdoff_q != 3'd0) | ~frame_slot_free;
      end
      default: begin
      end
    endcase

    // A first beat of an align pass ends the burst in progress and waits as the head until the abort is over.
    // One with tlast set starts its burst and aborts it at once, so the burst still gets its zero tile.
    if (first_align) begin
      if (mode_q == IDLE || mode_q == DROP) begin
        stall = ~align_idle | (skip_owed_q == 2'd3);
        start_burst = ~head_last;
        start_error = head_last & ~stall;
      end else begin
        error = 1'b1;
        stall = 1'b1;
      end
    end else if (mode_q == IDLE || mode_q == DROP) begin
      error = (mode_q == IDLE);
      set_dropped = first_merge;
    end else if (!head_ok) begin
      error = 1'b1;
      stall = 1'b0;
      set_dropped = first_merge;
    end

    if (error || start_error) begin
      next_mode = DROP;
    end else if (start_burst) begin
      next_mode = ALIGN;
    end else if (start_merge) begin
      next_mode = MERGE;
    end else if (pass_end && (mode_q == ALIGN)) begin
      next_mode = WAIT_MERGE;
    end else if (pass_end && (mode_q == MERGE)) begin
      next_mode = IDLE;
    end
  end

  assign take = head_valid & ~aborting & cfg_loaded & ~(stall & ~error) & ~(error & first_align);
  assign data_beat = take & ~error & (start_burst | start_merge | (mode_q == ALIGN) | (mode_q == MERGE));
  assign beat_odd = beat_q[0] & ~start_burst & ~start_merge;

  // An error in a burst aborts it. Before its merge pass the merge side owes it a zero tile. A burst aborted on
  // its first beat has started nothing on the align side, which is left alone.
  assign set_error = head_valid & ~aborting & cfg_loaded & (error | start_error);
  assign set_aborted = set_error & (start_error | ((mode_q != IDLE) & (mode_q != DROP)));
  assign do_align_abort = set_aborted & ~start_error;
  assign do_merge_abort = set_aborted & (mode_q == MERGE);
  assign owe_skip = set_aborted & (mode_q != MERGE);

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= IDLE;
    end else if (set_error) begin
      mode_q <= DROP;
    end else if (take) begin
      mode_q <= next_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 7'd0;
      frame_q <= 4'd0;
      block_q <= 6'd0;
      merge_frame_q <= 10'd0;
    end else if (data_beat && (start_burst || start_merge)) begin
      beat_q <= 7'd1;
      frame_q <= 4'd0;
      block_q <= 6'd0;
      merge_frame_q <= 10'd0;
    end else if (data_beat) begin
      beat_q <= beat_q + 7'd1;
      if (expect_last) begin
        frame_q <= (frame_q == 4'd14) ? 4'd0 : frame_q + 4'd1;
        merge_frame_q <= merge_frame_q + 10'd1;
      end
      if (block_end) begin
        block_q <= block_q + 6'd1;
      end
    end
  end

  // BURST CONTEXT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_blocks <= 6'd1;
      ctx_radius_l2 <= 3'd5;
      ctx_radius_l1 <= 2'd3;
      ctx_radius_l0 <= 2'd3;
      frames_q <= 10'd15;
    end else if (take && start_burst) begin
      ctx_blocks <= cfg_blocks;
      ctx_radius_l2 <= cfg_radius_l2;
      ctx_radius_l1 <= cfg_radius_l1;
      ctx_radius_l0 <= cfg_radius_l0;
      frames_q <= {cfg_blocks, 4'd0} - {4'd0, cfg_blocks};
    end
  end

  // ROW ASSEMBLY
  always_ff @(posedge clk) begin
    if (data_beat && !beat_odd) begin
      low_half_q <= head_data;
    end
    if (data_beat && beat_odd) begin
      row_data <= {head_data, low_half_q};
      row_y <= beat_q[6:1];
      row_first <= frame_q == 4'd0;
      row_last <= block_end;
      row_block <= block_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_q <= 1'b0;
      merge_row_q <= 1'b0;
    end else begin
      row_out_q <= data_beat & beat_odd & (mode_q == ALIGN);
      merge_row_q <= data_beat & beat_odd & (mode_q == MERGE);
    end
  end

  assign row_valid = row_out_q;
  assign mrow_valid = merge_row_q;
  assign mrow_data = row_data;
  assign mrow_y = row_y;
  assign align_pass = (mode_q == ALIGN);

  // ABORT, SKIPS AND MERGE BEGIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_timer_q <= 4'd0;
      abort_merge_q <= 1'b0;
      skip_owed_q <= 2'd0;
      holdoff_q <= 3'd0;
      align_abort <= 1'b0;
      merge_abort <= 1'b0;
      merge_skip <= 1'b0;
      merge_begin <= 1'b0;
      merge_blocks <= 6'd0;
      status_set <= 3'd0;
    end else begin
      align_abort <= do_align_abort;
      merge_abort <= do_merge_abort;
      merge_skip <= issue_skip;
      merge_begin <= take & start_merge;
      merge_blocks <= ctx_blocks;
      status_set <= {set_aborted, (set_dropped & take), set_error};

      if (set_aborted) begin
        abort_timer_q <= 4'd6;
      end else if (abort_timer_q != 4'd0) begin
        abort_timer_q <= abort_timer_q - 4'd1;
      end

      // The merge side needs the pulse registered before its idle flag means anything.
      if (do_merge_abort) begin
        abort_merge_q <= 1'b1;
      end else if (abort_timer_q == 4'd0 && merge_idle) begin
        abort_merge_q <= 1'b0;
      end

      if (issue_skip || (take && start_merge)) begin
        holdoff_q <= 3'd4;
      end else if (holdoff_q != 3'd0) begin
        holdoff_q <= holdoff_q - 3'd1;
      end

      case ({owe_skip, issue_skip})
        2'b10: skip_owed_q <= skip_owed_q + 2'd1;
        2'b01: skip_owed_q <= skip_owed_q - 2'd1;
        default: skip_owed_q <= skip_owed_q;
      endcase
    end
  end

endmodule
