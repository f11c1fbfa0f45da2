// Window pixels facing the issued patch row for every candidate lane, in two register stages.
module window_shifter #(
  parameter int CANDIDATES = 4
) (
  input  logic                             clk,
  input  logic [21:0][111:0]               rows,
  input  logic                             odd_valid,
  input  logic [4:0]                       odd_row,
  input  logic [111:0]                     odd_data,
  input  logic                             even_valid,
  input  logic [4:0]                       even_row,
  input  logic [111:0]                     even_data,
  input  logic [1:0]                       issue_level,
  input  logic [4:0]                       issue_band_base,
  input  logic [2:0]                       issue_band_rotation, // base mod 5
  input  logic [3:0]                       issue_shift_upper,   // first window column of lane 0
  input  logic [3:0]                       issue_shift_lower,   // the same for the next candidate row, less CANDIDATES
  input  logic [CANDIDATES-1:0]            issue_lane_row,      // lane is in the next candidate row
  output logic [CANDIDATES-1:0][15:0][7:0] lane_pixels
);

  localparam logic [1:0] LEVEL_L2 = 2'd0;
  localparam logic [1:0] LEVEL_L1 = 2'd1;
  localparam int BANKS = 5;
  localparam int L2_PIXELS = CANDIDATES + 3;
  localparam int L1_PIXELS = CANDIDATES + 7;
  localparam int L0_PIXELS = CANDIDATES + 15;

  logic [BANKS-1:0][111:0]          bank_rows;
  logic [BANKS-1:0][111:0]          band;
  logic [BANKS-1:0][111:0]          band_q;
  logic [1:0]                       level_q;
  logic [3:0]                       shift_upper_q;
  logic [3:0]                       shift_lower_q;
  logic [CANDIDATES-1:0]            lane_row_q;
  logic [3:0][8*L2_PIXELS-1:0]      upper_l2;
  logic [3:0][8*L2_PIXELS-1:0]      lower_l2;
  logic [1:0][6*L1_PIXELS-1:0]      upper_l1;
  logic [1:0][6*L1_PIXELS-1:0]      lower_l1;
  logic [4*L0_PIXELS-1:0]           upper_l0;
  logic [4*L0_PIXELS-1:0]           lower_l0;
  logic [CANDIDATES-1:0][15:0][7:0] pixels;

  // STAGE A: ROW BAND
  // Band row p is window row base + p. Window row r is kept in bank r mod 5, so
  // the five band rows come from five different banks. Each bank picks one of
  // its own rows, and a rotation by base mod 5 puts them in band order. A row
  // that is in the input register this cycle is taken from there while the
  // store is written.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [4:0] index;
      index = issue_band_base + 5'((bank + BANKS - int'(issue_band_rotation)) % BANKS);
      bank_rows[bank] = '0;
      for (int row = bank; row < 22; row += BANKS) begin
        if (index == 5'(row)) begin
          bank_rows[bank] = rows[row];
        end
      end
      if (index[0] && odd_valid && odd_row == index) begin
        bank_rows[bank] = odd_data;
      end
      if (!index[0] && even_valid && even_row == index) begin
        bank_rows[bank] = even_data;
      end
    end
    for (int port = 0; port < BANKS; port++) begin
      band[port] = bank_rows[(int'(issue_band_rotation) + port) % BANKS];
    end
  end

  always_ff @(posedge clk) begin
    band_q <= band;
    level_q <= issue_level;
    shift_upper_q <= issue_shift_upper;
    shift_lower_q <= issue_shift_lower;
    lane_row_q <= issue_lane_row;
  end

  // STAGE B: SHARED SHIFT AND LANE TAPS
  // The lanes of a group are consecutive candidates, so each candidate row of
  // the group needs one shift of the band. Lane k then reads pixels from k on.
  // The lower row is padded with CANDIDATES zero pixels at its start, so that
  // its shift never goes negative.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic [111:0]                upper;
      logic [112+8*CANDIDATES-1:0] lower;
      upper = band_q[row];
      lower = {band_q[row+1], (8*CANDIDATES)'(0)};
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (shift_upper_q[bit_index]) begin
          upper = upper >> (8 << bit_index);
        end
        if (shift_lower_q[bit_index]) begin
          lower = lower >> (8 << bit_index);
        end
      end
      upper_l2[row] = upper[8*L2_PIXELS-1:0];
      lower_l2[row] = lower[8*L2_PIXELS-1:0];
    end

    for (int row = 0; row < 2; row++) begin
      logic [84+6*CANDIDATES-1:0] upper;
      logic [84+6*CANDIDATES-1:0] lower;
      upper = {(6*CANDIDATES)'(0), band_q[row][83:0]};
      lower = {band_q[row+1][83:0], (6*CANDIDATES)'(0)};
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (shift_upper_q[bit_index]) begin
          upper = upper >> (6 << bit_index);
        end
        if (shift_lower_q[bit_index]) begin
          lower = lower >> (6 << bit_index);
        end
      end
      upper_l1[row] = upper[6*L1_PIXELS-1:0];
      lower_l1[row] = lower[6*L1_PIXELS-1:0];
    end

    begin
      logic [88+4*CANDIDATES-1:0] upper;
      logic [88+4*CANDIDATES-1:0] lower;
      upper = {(4*CANDIDATES)'(0), band_q[0][87:0]};
      lower = {band_q[1][87:0], (4*CANDIDATES)'(0)};
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (shift_upper_q[bit_index]) begin
          upper = upper >> (4 << bit_index);
        end
        if (shift_lower_q[bit_index]) begin
          lower = lower >> (4 << bit_index);
        end
      end
      upper_l0 = upper[4*L0_PIXELS-1:0];
      lower_l0 = lower[4*L0_PIXELS-1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      for (int slot = 0; slot < 16; slot++) begin
        case (level_q)
          LEVEL_L2: pixels[lane][slot] = lane_row_q[lane] ? lower_l2[slot/4][8*(lane+slot%4) +: 8] : upper_l2[slot/4][8*(lane+slot%4) +: 8];
          LEVEL_L1: pixels[lane][slot] = {2'b00, lane_row_q[lane] ? lower_l1[slot/8][6*(lane+slot%8) +: 6] : upper_l1[slot/8][6*(lane+slot%8) +: 6]};
          default:  pixels[lane][slot] = {4'b0000, lane_row_q[lane] ? lower_l0[4*(lane+slot) +: 4] : upper_l0[4*(lane+slot) +: 4]};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_pixels <= pixels;
  end

endmodule
