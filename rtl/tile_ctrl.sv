// Patch and level sequencing, candidate groups and window requests of one tile.
module tile_ctrl #(
  parameter int CANDIDATES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [1:0]                    cfg_patch_row,
  input  logic                          cfg_patch_half,
  input  logic [2:0]                    cfg_radius_l2,
  input  logic [1:0]                    cfg_radius_l1,
  input  logic [1:0]                    cfg_radius_l0,
  input  logic [21:0]                   row_written,
  input  logic [21:0]                   row_ready,
  input  logic [7:0]                    beat_written,
  input  logic [7:0]                    beat_ready,
  input  logic [7:0]                    best_dx,
  input  logic [7:0]                    best_dy,
  output logic                          store_clear,
  output logic [1:0]                    issue_level,
  output logic [4:0]                    issue_band_base,
  output logic [2:0]                    issue_band_rotation,
  output logic [3:0]                    issue_patch_row,
  output logic [3:0]                    issue_shift_upper,
  output logic [3:0]                    issue_shift_lower,
  output logic [CANDIDATES-1:0]         issue_lane_row,
  output logic                          accumulate_valid,
  output logic                          accumulate_first,
  output logic                          select_valid,
  output logic                          select_restart,
  output logic [CANDIDATES-1:0]         select_lane_valid,
  output logic [CANDIDATES-1:0][7:0]    select_lane_dx,
  output logic [CANDIDATES-1:0][7:0]    select_lane_dy,
  output logic [CANDIDATES-1:0][5:0]    select_lane_cost,
  output logic                          best_clear,
  output logic                          req_valid,
  output logic [1:0]                    req_kind,
  output logic                          req_patch,
  output logic [3:0]                    req_handoff
);

  // Levels are numbered in search order, as req_kind numbers their windows.
  localparam logic [1:0] LEVEL_L2 = 2'd0;
  localparam logic [1:0] LEVEL_L1 = 2'd1;
  localparam logic [1:0] LEVEL_L0 = 2'd2;
  localparam logic [1:0] KIND_VECTOR = 2'd3;
  localparam logic [3:0] HANDOFF_MAX = 4'd15;

  typedef enum logic [2:0] {
    IDLE,      // waiting for cmd_start
    SEARCH,    // issuing candidate cycles of a level
    DRAIN,     // last cycle issued, waiting for its best-select
    HOLD,      // level done, window rows still arriving
    NEXT       // final vector of the first patch sent
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       first_row;     // first candidate-cycle of a group
    logic       last_row;      // last candidate-cycle of a group
    logic       level_first;
    logic       level_last;
    logic       first_group;
    logic [3:0] column;        // group start, from 0 at column -radius
    logic [3:0] row;
  } issue_t;

  state_t     state;
  logic [1:0] level;
  logic       patch_select;
  logic [3:0] group_column;
  logic [3:0] group_row;
  logic [3:0] patch_row;
  logic       first_group;
  logic [7:0] centre_left;     // search centre less the radius
  logic [7:0] centre_top;
  logic [4:0] row_base;        // window row of the group's first candidate row
  logic [2:0] row_rotation;    // row_base mod 5
  logic [4:0] band_base;       // window row of band row 0
  logic [2:0] band_rotation;   // band_base mod 5

  logic [2:0] radius;
  logic [4:0] span;            // 2 radius + 1 candidates a row, registered
  logic [2:0] margin;          // window margin less the radius, registered
  logic [3:0] last_patch_row;
  logic [2:0] candidate_rows;  // window rows of one candidate-cycle
  logic [21:0] rows_expected;
  logic [7:0] beats_expected;
  logic       window_complete;

  logic       two_rows;
  logic [4:0] group_end;
  logic       group_spans;
  logic [3:0] next_column;
  logic [4:0] next_row;
  logic [1:0] row_step;
  logic       level_done;
  logic [2:0] first_margin;
  logic [2:0] next_margin;
  logic [1:0] band_step;
  logic [21:0] rows_needed;
  logic [2:0] beat_needed;
  logic       fire;

  logic       send_first;
  logic       send_next;
  logic       send_vector;

  issue_t     issued;
  issue_t     stage_b;
  issue_t     stage_c;
  /* verilator lint_off UNUSEDSIGNAL */
  issue_t     stage_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       level_last_e;

  logic [3:0] handoff_count;
  logic [3:0] handoff_measured;

  logic [4:0]  patch_size;
  logic [1:0]  patch_column;
  logic [7:0]  low_x;
  logic [7:0]  high_x;
  logic [7:0]  low_y;
  logic [7:0]  high_y;
  logic [CANDIDATES-1:0]      lane_exists;
  logic [CANDIDATES-1:0][7:0] lane_dx_c;
  logic [CANDIDATES-1:0][7:0] lane_dy_c;
  logic [CANDIDATES-1:0]      lane_exists_d;
  logic [CANDIDATES-1:0][7:0] lane_dx_d;
  logic [CANDIDATES-1:0][7:0] lane_dy_d;
  logic [CANDIDATES-1:0]      lane_valid;
  logic [CANDIDATES-1:0][7:0] lane_dx;
  logic [CANDIDATES-1:0][7:0] lane_dy;
  logic [CANDIDATES-1:0][5:0] lane_cost;

  // LEVEL GEOMETRY
  always_comb begin
    case (level)
      LEVEL_L2: radius = cfg_radius_l2;
      LEVEL_L1: radius = {1'b0, cfg_radius_l1};
      default:  radius = {1'b0, cfg_radius_l0};
    endcase
    case (level)
      LEVEL_L2: begin
        last_patch_row = 4'd0;
        candidate_rows = 3'd4;
        rows_expected = 22'h003fff;
        beats_expected = 8'h01;
        patch_size = 5'd4;
      end
      LEVEL_L1: begin
        last_patch_row = 4'd3;
        candidate_rows = 3'd2;
        rows_expected = 22'h003fff;
        beats_expected = 8'h0f;
        patch_size = 5'd8;
      end
      default: begin
        last_patch_row = 4'd15;
        candidate_rows = 3'd1;
        rows_expected = 22'h3fffff;
        beats_expected = 8'hff;
        patch_size = 5'd16;
      end
    endcase
  end

  // Registered, because the group order depends on them. They change only at a
  // window request, several cycles before the level's first candidate-cycle.
  always_ff @(posedge clk) begin
    span <= {1'b0, radius, 1'b1};
    margin <= (level == LEVEL_L2 ? 3'd5 : 3'd3) - radius;
  end

  assign window_complete = (row_written & rows_expected) == rows_expected && (beat_written & beats_expected) == beats_expected;

  // GROUP ORDER
  // A group takes the next CANDIDATES candidates in raster order, over two
  // candidate rows at most. The first group of a level keeps to the first
  // candidate row, so that it needs only the rows of the first bus cycle.
  always_comb begin
    two_rows = !first_group && 5'(group_row) + 5'd1 < span;
    group_end = 5'(group_column) + 5'(CANDIDATES);
    group_spans = two_rows && group_end > span;
    next_column = 4'd0;
    if (two_rows && group_end >= span + span) begin
      next_row = 5'(group_row) + 5'd2;
    end else if (group_end >= span) begin
      next_row = 5'(group_row) + 5'd1;
      if (two_rows) begin
        next_column = 4'(group_end - span);
      end
    end else begin
      next_row = 5'(group_row);
      next_column = group_end[3:0];
    end
    level_done = next_row >= span;
    row_step = 2'(next_row - 5'(group_row));
  end

  // BAND BASE
  // Kept in registers with their residues mod 5, so that neither sits in front
  // of the band select.
  function automatic logic [2:0] add_mod5(input logic [2:0] value, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(value) + 4'(step);
    return sum >= 4'd5 ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  assign first_margin = 3'd5 - cfg_radius_l2;
  assign next_margin = 3'd3 - (level == LEVEL_L2 ? {1'b0, cfg_radius_l1} : {1'b0, cfg_radius_l0});
  assign band_step = level == LEVEL_L1 ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base <= '0;
      row_rotation <= '0;
      band_base <= '0;
      band_rotation <= '0;
    end else if (send_first) begin
      row_base <= 5'(first_margin);
      row_rotation <= add_mod5(first_margin, 3'd0);
      band_base <= 5'(first_margin);
      band_rotation <= add_mod5(first_margin, 3'd0);
    end else if (send_next) begin
      row_base <= 5'(next_margin);
      row_rotation <= next_margin;
      band_base <= 5'(next_margin);
      band_rotation <= next_margin;
    end else if (fire && patch_row == last_patch_row) begin
      row_base <= row_base + 5'(row_step);
      row_rotation <= add_mod5(row_rotation, 3'(row_step));
      band_base <= row_base + 5'(row_step);
      band_rotation <= add_mod5(row_rotation, 3'(row_step));
    end else if (fire) begin
      band_base <= band_base + 5'(band_step);
      band_rotation <= add_mod5(band_rotation, 3'(band_step));
    end
  end

  // ISSUE
  always_comb begin
    case (level)
      LEVEL_L2: beat_needed = 3'd0;
      LEVEL_L1: beat_needed = patch_row[2:0];
      default:  beat_needed = patch_row[3:1];
    endcase
    rows_needed = ((22'd1 << (candidate_rows + 3'(group_spans))) - 22'd1) << band_base;
    fire = state == SEARCH && (row_ready & rows_needed) == rows_needed && beat_ready[beat_needed];
  end

  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      issue_lane_row[lane] = 5'(group_column) + 5'(lane) >= span;
    end
  end

  assign issue_shift_upper = 4'(margin) + group_column;
  assign issue_shift_lower = 4'(5'(margin) + 5'(group_column) + 5'(CANDIDATES) - span);

  assign issue_level = level;
  assign issue_band_base = band_base;
  assign issue_band_rotation = band_rotation;
  assign issue_patch_row = patch_row;

  assign issued.valid = fire;
  assign issued.first_row = patch_row == 4'd0;
  assign issued.last_row = patch_row == last_patch_row;
  assign issued.level_first = first_group && patch_row == 4'd0;
  assign issued.level_last = patch_row == last_patch_row && level_done;
  assign issued.first_group = first_group;
  assign issued.column = group_column;
  assign issued.row = group_row;

  // REQUESTS
  assign send_first = (state == IDLE && start) || (state == NEXT && window_complete);
  assign send_next = level != LEVEL_L0 && window_complete && ((state == DRAIN && level_last_e) || state == HOLD);
  assign send_vector = level == LEVEL_L0 && state == DRAIN && level_last_e;
  assign store_clear = send_first || send_next;
  assign best_clear = send_first;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      level <= LEVEL_L2;
      patch_select <= 1'b0;
      group_column <= '0;
      group_row <= '0;
      patch_row <= '0;
      first_group <= 1'b0;
      req_valid <= 1'b0;
      req_kind <= '0;
      req_patch <= 1'b0;
      req_handoff <= '0;
    end else begin
      req_valid <= 1'b0;

      if (fire) begin
        if (patch_row == last_patch_row) begin
          patch_row <= '0;
          group_column <= next_column;
          group_row <= next_row[3:0];
          first_group <= 1'b0;
          if (level_done) begin
            state <= DRAIN;
          end
        end else begin
          patch_row <= patch_row + 4'd1;
        end
      end

      if (state == DRAIN && level_last_e && level != LEVEL_L0 && !window_complete) begin
        state <= HOLD;
      end

      if (send_first || send_next) begin
        state <= SEARCH;
        group_column <= '0;
        group_row <= '0;
        patch_row <= '0;
        first_group <= 1'b1;
        req_valid <= 1'b1;
      end

      if (send_first) begin
        level <= LEVEL_L2;
        patch_select <= state == NEXT;
        req_kind <= LEVEL_L2;
        req_patch <= state == NEXT;
        req_handoff <= '0;
      end

      // The L0 request carries the L2 to L1 hand-off, and the L1 request none.
      if (send_next) begin
        level <= level + 2'd1;
        req_kind <= level + 2'd1;
        req_patch <= patch_select;
        req_handoff <= level == LEVEL_L1 ? handoff_measured : 4'd0;
      end

      if (send_vector) begin
        state <= patch_select ? IDLE : NEXT;
        req_valid <= 1'b1;
        req_kind <= KIND_VECTOR;
        req_patch <= patch_select;
        req_handoff <= handoff_measured;
      end
    end
  end

  // SEARCH CENTRE
  // Loaded in the cycle after a window request, once the best vector of the
  // finished level stands in its register. It is zero for L2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_left <= '0;
      centre_top <= '0;
    end else if (req_valid && req_kind != KIND_VECTOR) begin
      centre_left <= (best_dx << 1) - 8'(radius);
      centre_top <= (best_dy << 1) - 8'(radius);
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_b <= '0;
      stage_c <= '0;
      stage_d <= '0;
      select_valid <= 1'b0;
      select_restart <= 1'b0;
      level_last_e <= 1'b0;
    end else begin
      stage_b <= issued;
      stage_c <= stage_b;
      stage_d <= stage_c;
      select_valid <= stage_d.valid && stage_d.last_row;
      select_restart <= stage_d.first_group;
      level_last_e <= stage_d.valid && stage_d.level_last;
    end
  end

  assign accumulate_valid = stage_d.valid;
  assign accumulate_first = stage_d.first_row;

  // HAND-OFF
  // Counted from the last SAD cycle of a level to the first SAD cycle of the
  // next, both in stage C.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_count <= '0;
      handoff_measured <= '0;
    end else begin
      if (stage_c.valid && stage_c.level_last) begin
        handoff_count <= 4'd1;
      end else if (handoff_count != 4'd0 && handoff_count != HANDOFF_MAX) begin
        handoff_count <= handoff_count + 4'd1;
      end
      if (stage_c.valid && stage_c.level_first && level != LEVEL_L2) begin
        handoff_measured <= handoff_count;
      end
    end
  end

  // LANE VECTORS
  assign patch_column = {cfg_patch_half, patch_select};

  always_comb begin
    low_x = -(8'(patch_size) * 8'(patch_column));
    high_x = 8'(patch_size) * 8'(2'd3 - patch_column);
    low_y = -(8'(patch_size) * 8'(cfg_patch_row));
    high_y = 8'(patch_size) * 8'(2'd3 - cfg_patch_row);
  end

  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      logic [4:0] position;
      logic [4:0] limit;
      logic       lower;
      logic [4:0] column;
      position = 5'(stage_c.column) + 5'(lane);
      limit = (stage_c.first_group || 5'(stage_c.row) + 5'd1 >= span) ? span : span + span;
      lower = position >= span;
      column = lower ? position - span : position;
      lane_exists[lane] = position < limit;
      lane_dx_c[lane] = centre_left + 8'(column);
      lane_dy_c[lane] = centre_top + 8'(stage_c.row) + 8'(lower);
    end
  end

  always_ff @(posedge clk) begin
    lane_exists_d <= lane_exists;
    lane_dx_d <= lane_dx_c;
    lane_dy_d <= lane_dy_c;
  end

  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      logic [7:0] dx;
      logic [7:0] dy;
      logic [7:0] magnitude_x;
      logic [7:0] magnitude_y;
      dx = lane_dx_d[lane];
      dy = lane_dy_d[lane];
      magnitude_x = dx[7] ? -dx : dx;
      magnitude_y = dy[7] ? -dy : dy;
      lane_dx[lane] = dx;
      lane_dy[lane] = dy;
      lane_cost[lane] = 6'(magnitude_x + magnitude_y);
      lane_valid[lane] = lane_exists_d[lane] && $signed(dx) >= $signed(low_x) && $signed(dx) <= $signed(high_x) && $signed(dy) >= $signed(low_y) && $signed(dy) <= $signed(high_y);
    end
  end

  always_ff @(posedge clk) begin
    select_lane_valid <= lane_valid;
    select_lane_dx <= lane_dx;
    select_lane_dy <= lane_dy;
    select_lane_cost <= lane_cost;
  end

endmodule
