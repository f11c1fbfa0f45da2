// Window and patch service for the tiles.
module window_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cancel,

  // tile requests
  input  logic [7:0]        tile_rst_n,
  input  logic [7:0]        req_valid,
  input  logic [7:0][1:0]   req_kind,
  input  logic [7:0]        req_patch,
  input  logic [7:0][7:0]   req_dx,
  input  logic [7:0][7:0]   req_dy,
  input  logic [7:0][3:0]   req_handoff,

  // window and patch buses
  output logic [7:0]        win0_valid,
  output logic [4:0]        win0_row,
  output logic [127:0]      win0_data,
  output logic [7:0]        win1_valid,
  output logic [4:0]        win1_row,
  output logic [127:0]      win1_data,
  output logic [7:0]        pat_valid,
  output logic [2:0]        pat_beat,
  output logic [127:0]      pat_data,

  // pyramid banks
  input  logic              cur_buffer,     // 0 buffer A, 1 buffer B
  output logic [5:0]        fetch_ce,
  output logic [5:0][5:0]   fetch_addr,
  input  logic              fetch_grant,
  input  logic [5:0][255:0] bank_rdata,

  // final vectors
  input  logic [5:0]        align_block,
  output logic              vec_valid,
  output logic [5:0]        vec_block,
  output logic [3:0]        vec_patch,
  output logic [7:0]        vec_dx,
  output logic [7:0]        vec_dy,
  output logic [7:0]        tile_done,

  output logic [3:0]        handoff_cycles,
  output logic              handoff_cycles_valid,
  output logic              busy
);

  localparam logic [1:0] KIND_L2 = 2'd0;
  localparam logic [1:0] KIND_L1 = 2'd1;
  localparam logic [1:0] KIND_L0 = 2'd2;
  localparam logic [1:0] KIND_VECTOR = 2'd3;

  // REQUEST REGISTERS
  logic [7:0]      win_pending_q;
  logic [7:0][1:0] win_kind_q;
  logic [7:0]      win_patch_q;
  logic [7:0][7:0] win_dx_q;
  logic [7:0][7:0] win_dy_q;
  logic [7:0]      win_first_q;   // first cycle after capture
  logic [7:0]      clean_q;       // last window served without waiting
  logic [7:0]      vec_pending_q;
  logic [7:0]      vec_patch_q;
  logic [7:0][7:0] vec_dx_q;
  logic [7:0][7:0] vec_dy_q;
  logic [7:0]      handoff_valid_q;
  logic [7:0][3:0] handoff_q;
  logic [7:0]      req_taken;

  // arbitration
  logic [7:0][7:0] half_row;      // first odd image row of the window, halved
  logic [7:0]      above_q;       // tiles after the last winner
  logic [7:0]      upper_pending;
  logic [7:0]      grant_upper;
  logic [7:0]      grant_any;
  logic [7:0]      grant;
  logic [7:0]      win_l0;        // pending window is at L0
  logic            seen_upper;
  logic            seen_any;
  logic [2:0]      winner;
  logic            found;
  logic            start;

  // service registers, holding the next access of the window in progress
  logic            svc_active_q;
  logic [2:0]      svc_tile_q;
  logic [1:0]      svc_kind_q;
  logic [7:0]      svc_half0_q;
  logic [7:0]      svc_half1_q;
  logic [3:0]      svc_left_q;
  logic [2:0]      svc_beat_q;
  logic [5:0]      svc_ref_word_q;
  logic [4:0]      svc_row_q;
  logic [8:0]      svc_shift_q;
  logic [1:0]      svc_column_q;

  // access of this cycle
  logic            access;
  logic            go;
  logic [2:0]      acc_tile;
  logic [1:0]      acc_kind;
  logic [7:0]      next_half0;
  logic [7:0]      next_half1;
  logic [5:0]      next_ref_word;
  logic [3:0]      acc_left;
  logic [2:0]      acc_beat;
  logic [5:0]      acc_ref_word;
  logic [4:0]      acc_row;
  logic [8:0]      acc_shift;
  logic [1:0]      acc_column;
  logic            acc_in0;
  logic            acc_in1;
  logic            acc_patch;
  logic [5:0]      acc_addr0;
  logic [5:0]      acc_addr1;
  logic [7:0]      tile_in0;
  logic [7:0]      tile_in1;
  logic [7:0][5:0] tile_addr0;
  logic [7:0][5:0] tile_addr1;
  logic [2:0]      cur_bank0;
  logic [1:0]      start_column;
  logic [7:0][7:0] tile_x1;       // window's first column at L1 and L0
  logic [7:0][7:0] tile_x0;
  logic [7:0][8:0] tile_bits;
  logic [3:0]      start_left;
  logic [7:0][5:0] tile_ref_word;

  // data stage
  logic            d_valid_q;
  logic [2:0]      d_tile_q;
  logic [1:0]      d_kind_q;
  logic            d_in0_q;
  logic            d_in1_q;
  logic            d_patch_q;
  logic [2:0]      d_beat_q;
  logic [4:0]      d_row_q;
  logic [8:0]      d_shift0_q;     // one copy per bus for the cut
  logic [8:0]      d_shift1_q;
  logic [255:0]    row_mask;
  logic [111:0]    cut_mask;
  logic [1:0]      d_column_q;
  logic            d_buffer0_q;    // one copy per bus for the read-data select
  logic            d_buffer1_q;
  logic [255:0]    cur_rdata0;
  logic [255:0]    cur_rdata1;
  logic [127:0]    cut0;
  logic [127:0]    cut1;
  logic [127:0]    patch_beat;

  // vector forwarding
  logic            vec_found;
  logic [2:0]      vec_index;
  logic [3:0]      handoff_max;
  logic            handoff_any;

  // CAPTURE
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (req_valid[t] && req_kind[t] != KIND_VECTOR) begin
        win_kind_q[t] <= req_kind[t];
        win_patch_q[t] <= req_patch[t];
        win_dx_q[t] <= req_dx[t];
        win_dy_q[t] <= req_dy[t];
      end
      if (req_valid[t] && req_kind[t] == KIND_VECTOR) begin
        vec_patch_q[t] <= req_patch[t];
        vec_dx_q[t] <= req_dx[t];
        vec_dy_q[t] <= req_dy[t];
      end
      handoff_q[t] <= req_handoff[t];
    end
  end

  // Requests are refused while the tile's reset is low, from the cycle after a cancel to its release, so
  // that no window row or vector goes to a tile in reset.
  assign req_taken = req_valid & tile_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      win_pending_q <= 8'd0;
      win_first_q <= 8'd0;
      vec_pending_q <= 8'd0;
      clean_q <= 8'd0;
      handoff_valid_q <= 8'd0;
      tile_done <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        win_first_q[t] <= req_taken[t] && req_kind[t] != KIND_VECTOR;
        tile_done[t] <= req_taken[t] && req_kind[t] == KIND_VECTOR && req_patch[t];
        // Only the L0 request and the final vector follow a hand-off, and only a clean service counts.
        handoff_valid_q[t] <= req_taken[t] && (req_kind[t] == KIND_L0 || req_kind[t] == KIND_VECTOR)
                              && req_handoff[t] != 4'd0 && clean_q[t];
        if (req_taken[t] && req_kind[t] != KIND_VECTOR) begin
          win_pending_q[t] <= 1'b1;
        end else if (go && start && grant[t]) begin
          win_pending_q[t] <= 1'b0;
        end
        if (go && start && grant[t]) begin
          clean_q[t] <= win_first_q[t];
        end
        if (req_taken[t] && req_kind[t] == KIND_VECTOR) begin
          vec_pending_q[t] <= 1'b1;
        end else if (vec_found && vec_index == t[2:0]) begin
          vec_pending_q[t] <= 1'b0;
        end
      end
    end
  end

  // WINDOW ORIGINS
  // Window rows start at an odd image row at every level, so bus 1 carries window rows 0, 2, 4
  // and bus 0 rows 1, 3, 5. half_row is (y0 - 1) / 2 with y0 the window's first image row.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      case (win_kind_q[t])
        KIND_L2: half_row[t] = 8'(2 * (t / 2)) - 8'd3;
        KIND_L1: half_row[t] = 8'(4 * (t / 2)) + win_dy_q[t] - 8'd2;
        default: half_row[t] = 8'(8 * (t / 2)) + win_dy_q[t] - 8'd2;
      endcase
    end
  end

  // ROUND ROBIN
  // The grant is one-hot, and the tiles above the last winner come first. The first access is picked
  // from it by an AND-OR, which is the hand-off path into the SRAM address pins.
  assign upper_pending = win_pending_q & above_q;

  always_comb begin
    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int t = 0; t < 8; t++) begin
      grant_upper[t] = upper_pending[t] & ~seen_upper;
      grant_any[t] = win_pending_q[t] & ~seen_any;
      seen_upper = seen_upper | upper_pending[t];
      seen_any = seen_any | win_pending_q[t];
    end
  end

  assign grant = (|upper_pending) ? grant_upper : grant_any;
  assign found = |win_pending_q;
  assign start = ~svc_active_q & found;

  always_comb begin
    winner = 3'd0;
    for (int t = 0; t < 8; t++) begin
      if (grant[t]) begin
        winner = t[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= 8'hfe;
    end else if (go && start) begin
      for (int t = 0; t < 8; t++) begin
        above_q[t] <= |(grant & ~(8'hff << t));
      end
    end
  end

  // CUT SHIFT PER TILE
  // Worked out for every tile and level in parallel with the arbitration, so that only a mux follows the
  // winner. A window wholly left or right of the image cuts to zeros with a shift of 0. The cut shifts in
  // bits, with the row 112 bits up in the padded word for every level. The shift in bits is formed from
  // dx beside the range check of the first column, which is exact because 4, 6 and 8 times 256 are all
  // multiples of 512. An L2 window always starts inside the image.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_x1[t] = 8'(8 * (2 * (t % 2) + int'(win_patch_q[t]))) + {win_dx_q[t][6:0], 1'b0} + 8'd11;
      tile_x0[t] = 8'(16 * (2 * (t % 2) + int'(win_patch_q[t]))) + {win_dx_q[t][6:0], 1'b0} + 8'd19;
      case (win_kind_q[t])
        KIND_L2: begin
          tile_bits[t] = 9'(32 * (2 * (t % 2) + int'(win_patch_q[t])) + 72);
        end
        KIND_L1: begin
          tile_bits[t] = (tile_x1[t] > 8'd46) ? 9'd28
                       : 9'({win_dx_q[t][6:0], 3'd0}) + 9'({win_dx_q[t][6:0], 2'd0})
                         + 9'(48 * (2 * (t % 2) + int'(win_patch_q[t])) + 94);
        end
        default: begin
          tile_bits[t] = (tile_x0[t] > 8'd86) ? 9'd24
                       : 9'({win_dx_q[t][6:0], 3'd0}) + 9'(64 * (2 * (t % 2) + int'(win_patch_q[t])) + 100);
        end
      endcase
    end
  end

  // FIRST ACCESS OF A WINDOW
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      win_l0[t] = win_kind_q[t] == KIND_L0;
    end
  end

  assign start_column = {|(grant & 8'haa), |(grant & win_patch_q)};

  assign start_left = |(grant & win_l0) ? 4'd11 : 4'd7;

  // FIRST ROWS PER TILE
  // The first access of a window takes its addresses from here, so that the arbitration is followed by a
  // mux alone on the way to the SRAM address pins.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_in0[t] = in_image(win_kind_q[t], half_row[t] + 8'd1);
      tile_in1[t] = in_image(win_kind_q[t], half_row[t]);
      tile_addr0[t] = row_word(win_kind_q[t], 5'(half_row[t] + 8'd1));
      tile_addr1[t] = row_word(win_kind_q[t], half_row[t][4:0]);
      case (win_kind_q[t])
        KIND_L2: tile_ref_word[t] = 6'(48 + 2 * (t / 2));
        KIND_L1: tile_ref_word[t] = 6'(32 + 4 * (t / 2));
        default: tile_ref_word[t] = 6'(8 * (t / 2));
      endcase
    end
  end

  function automatic logic in_image(input logic [1:0] kind, input logic [7:0] half);
    case (kind)
      KIND_L2: return ~half[7] & (half < 8'd8);
      KIND_L1: return ~half[7] & (half < 8'd16);
      default: return ~half[7] & (half < 8'd32);
    endcase
  endfunction

  function automatic logic [5:0] row_word(input logic [1:0] kind, input logic [4:0] half);
    case (kind)
      KIND_L2: return {3'b110, half[2:0]};
      KIND_L1: return {2'b10, half[3:0]};
      default: return {1'b0, half[4:0]};
    endcase
  endfunction

  // ACCESS MUX
  always_comb begin
    if (svc_active_q) begin
      acc_tile = svc_tile_q;
      acc_kind = svc_kind_q;
      acc_in0 = in_image(svc_kind_q, svc_half0_q);
      acc_in1 = in_image(svc_kind_q, svc_half1_q);
      acc_addr0 = row_word(svc_kind_q, svc_half0_q[4:0]);
      acc_addr1 = row_word(svc_kind_q, svc_half1_q[4:0]);
      acc_left = svc_left_q;
      acc_beat = svc_beat_q;
      acc_ref_word = svc_ref_word_q;
      acc_row = svc_row_q;
      acc_shift = svc_shift_q;
      acc_column = svc_column_q;
    end else begin
      acc_tile = winner;
      acc_kind = 2'd0;
      for (int t = 0; t < 8; t++) begin
        acc_kind = acc_kind | (win_kind_q[t] & {2{grant[t]}});
      end
      acc_in0 = |(tile_in0 & grant);
      acc_in1 = |(tile_in1 & grant);
      acc_addr0 = 6'd0;
      acc_addr1 = 6'd0;
      for (int t = 0; t < 8; t++) begin
        acc_addr0 = acc_addr0 | (tile_addr0[t] & {6{grant[t]}});
        acc_addr1 = acc_addr1 | (tile_addr1[t] & {6{grant[t]}});
      end
      acc_left = start_left;
      acc_beat = 3'd0;
      acc_ref_word = 6'd0;
      for (int t = 0; t < 8; t++) begin
        acc_ref_word = acc_ref_word | (tile_ref_word[t] & {6{grant[t]}});
      end
      acc_row = 5'd0;
      acc_shift = 9'd0;
      for (int t = 0; t < 8; t++) begin
        acc_shift = acc_shift | (tile_bits[t] & {9{grant[t]}});
      end
      acc_column = start_column;
    end
  end

  // NEXT SERVICE ROWS
  // The first rows of a window are incremented per tile before the grant picks them, so that the service
  // registers see a mux after the arbitration and no adder.
  always_comb begin
    if (svc_active_q) begin
      next_half0 = svc_half0_q + 8'd1;
      next_half1 = svc_half1_q + 8'd1;
      next_ref_word = svc_ref_word_q + 6'd1;
    end else begin
      next_half0 = 8'd0;
      next_half1 = 8'd0;
      next_ref_word = 6'd0;
      for (int t = 0; t < 8; t++) begin
        next_half0 = next_half0 | ((half_row[t] + 8'd2) & {8{grant[t]}});
        next_half1 = next_half1 | ((half_row[t] + 8'd1) & {8{grant[t]}});
        next_ref_word = next_ref_word | ((tile_ref_word[t] + 6'd1) & {6{grant[t]}});
      end
    end
  end

  assign access = svc_active_q | start;
  assign go = access & fetch_grant;

  // The first access of every window carries a patch beat.
  always_comb begin
    case (svc_kind_q)
      KIND_L2: acc_patch = ~svc_active_q | (svc_left_q == 4'd7);
      default: acc_patch = ~svc_active_q | (svc_left_q > 4'd3);
    endcase
  end

  assign cur_bank0 = cur_buffer ? 3'd4 : 3'd2;

  always_comb begin
    fetch_ce = 6'd0;
    for (int b = 0; b < 6; b++) begin
      fetch_addr[b] = acc_ref_word;
    end
    fetch_ce[0] = access & acc_patch;
    fetch_ce[1] = access & acc_patch;
    fetch_ce[cur_bank0] = access & acc_in0;
    fetch_ce[cur_bank0 + 3'd1] = access & acc_in1;
    fetch_addr[cur_bank0] = acc_addr0;
    fetch_addr[cur_bank0 + 3'd1] = acc_addr1;
  end

  // SERVICE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      svc_active_q <= 1'b0;
    end else if (go) begin
      svc_active_q <= acc_left != 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      svc_tile_q <= acc_tile;
      svc_kind_q <= acc_kind;
      svc_half0_q <= next_half0;
      svc_half1_q <= next_half1;
      svc_left_q <= acc_left - 4'd1;
      svc_beat_q <= acc_beat + 3'd1;
      svc_ref_word_q <= next_ref_word;
      svc_row_q <= acc_row + 5'd2;
      svc_shift_q <= acc_shift;
      svc_column_q <= acc_column;
    end
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      d_tile_q <= acc_tile;
      d_kind_q <= acc_kind;
      d_in0_q <= acc_in0;
      d_in1_q <= acc_in1;
      d_patch_q <= acc_patch;
      d_beat_q <= acc_beat;
      d_row_q <= acc_row;
      d_shift0_q <= acc_shift;
      d_shift1_q <= acc_shift;
      d_column_q <= acc_column;
      d_buffer0_q <= cur_buffer;
      d_buffer1_q <= cur_buffer;
    end
  end

  assign cur_rdata0 = d_buffer0_q ? bank_rdata[4] : bank_rdata[2];
  assign cur_rdata1 = d_buffer1_q ? bank_rdata[5] : bank_rdata[3];

  // Pixel j of the cut is pixel j + shift of the row padded with zeros on each side, so pixels outside the
  // image come out as zeros. Bits of the word above the level's row are masked first.
  function automatic logic [111:0] cut_row(input logic [255:0] row, input logic [8:0] shift);
    logic [479:0] padded;
    padded = {112'd0, row, 112'd0};
    for (int k = 0; k < 9; k++) begin
      if (shift[k]) begin
        padded = padded >> (1 << k);
      end
    end
    return padded[111:0];
  endfunction

  always_comb begin
    case (d_kind_q)
      KIND_L2: begin
        row_mask = {128'd0, {128{1'b1}}};
        cut_mask = {112{1'b1}};
        patch_beat = {bank_rdata[1][128 + 32 * d_column_q +: 32], bank_rdata[0][128 + 32 * d_column_q +: 32],
                      bank_rdata[1][32 * d_column_q +: 32], bank_rdata[0][32 * d_column_q +: 32]};
      end
      KIND_L1: begin
        row_mask = {64'd0, {192{1'b1}}};
        cut_mask = {28'd0, {84{1'b1}}};
        patch_beat = {16'd0, bank_rdata[1][48 * d_column_q +: 48], 16'd0, bank_rdata[0][48 * d_column_q +: 48]};
      end
      default: begin
        row_mask = {256{1'b1}};
        cut_mask = {24'd0, {88{1'b1}}};
        patch_beat = {bank_rdata[1][64 * d_column_q +: 64], bank_rdata[0][64 * d_column_q +: 64]};
      end
    endcase
  end

  assign cut0 = {16'd0, cut_row(cur_rdata0 & row_mask, d_shift0_q) & cut_mask};
  assign cut1 = {16'd0, cut_row(cur_rdata1 & row_mask, d_shift1_q) & cut_mask};

  // BUS REGISTERS
  // These sit at the band centre and reach the far end of an outer tile in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      win0_valid <= 8'd0;
      win1_valid <= 8'd0;
      pat_valid <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        win0_valid[t] <= d_valid_q && d_tile_q == t[2:0];
        win1_valid[t] <= d_valid_q && d_tile_q == t[2:0];
        pat_valid[t] <= d_valid_q && d_patch_q && d_tile_q == t[2:0];
      end
    end
  end

  // The rows and data are reset too, so that no tile port is unknown after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win0_row <= 5'd0;
      win0_data <= 128'd0;
      win1_row <= 5'd0;
      win1_data <= 128'd0;
    end else if (d_valid_q) begin
      win0_row <= d_row_q + 5'd1;
      win0_data <= d_in0_q ? cut0 : 128'd0;
      win1_row <= d_row_q;
      win1_data <= d_in1_q ? cut1 : 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pat_beat <= 3'd0;
      pat_data <= 128'd0;
    end else if (d_valid_q && d_patch_q) begin
      pat_beat <= d_beat_q;
      pat_data <= patch_beat;
    end
  end

  // FINAL VECTORS
  always_comb begin
    vec_found = 1'b0;
    vec_index = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (vec_pending_q[t]) begin
        vec_found = 1'b1;
        vec_index = t[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= vec_found;
    end
  end

  always_ff @(posedge clk) begin
    if (vec_found) begin
      vec_block <= align_block;
      vec_patch <= {vec_index[2:1], vec_index[0], vec_patch_q[vec_index]};
      vec_dx <= vec_dx_q[vec_index];
      vec_dy <= vec_dy_q[vec_index];
    end
  end

  // HAND-OFF MAXIMUM
  always_comb begin
    handoff_any = 1'b0;
    handoff_max = 4'd0;
    for (int t = 0; t < 8; t++) begin
      if (handoff_valid_q[t]) begin
        handoff_any = 1'b1;
        if (handoff_q[t] > handoff_max) begin
          handoff_max = handoff_q[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      handoff_cycles_valid <= 1'b0;
      handoff_cycles <= 4'd0;
    end else begin
      handoff_cycles_valid <= handoff_any;
      handoff_cycles <= handoff_max;
    end
  end

  assign busy = (|win_pending_q) | svc_active_q | d_valid_q | (|win0_valid) | (|pat_valid) | (|vec_pending_q)
              | vec_valid | (|handoff_valid_q) | handoff_cycles_valid | (|tile_done);

endmodule
