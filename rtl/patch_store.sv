// Reference patch of the current level and the patch row of each issued cycle.
module patch_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             beat_valid,
  input  logic [2:0]       beat_index,
  input  logic [127:0]     beat_data,
  input  logic [1:0]       issue_level,
  input  logic [3:0]       issue_patch_row,
  output logic [7:0]       beat_written,
  output logic [7:0]       beat_ready,
  output logic [15:0][7:0] patch_pixels      // facing the lane pixels, 8-bit slots
);

  localparam logic [1:0] LEVEL_L2 = 2'd0;
  localparam logic [1:0] LEVEL_L1 = 2'd1;

  logic [7:0][127:0] beats;
  logic [7:0]        arriving;
  logic [2:0]        wanted;
  logic [127:0]      selected;
  logic [127:0]      selected_q;
  logic [1:0]        level_q;
  logic              odd_row_q;
  logic [15:0][7:0]  slots;

  // BEAT WRITES
  always_comb begin
    arriving = '0;
    if (beat_valid) begin
      arriving[beat_index] = 1'b1;
    end
  end

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic beat_clk;
    logic [127:0] stored;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (arriving[beat]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= beat_data;
    end

    assign beats[beat] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beat_written <= '0;
    end else begin
      beat_written <= beat_written | arriving;
    end
  end

  assign beat_ready = beat_written | arriving;

  // STAGE A: BEAT SELECT
  // A beat still in the input register is taken from there, so that the first
  // cycle of a level does not wait for the store.
  always_comb begin
    case (issue_level)
      LEVEL_L2: wanted = 3'd0;
      LEVEL_L1: wanted = issue_patch_row[2:0];
      default:  wanted = issue_patch_row[3:1];
    endcase
    if (beat_valid && beat_index == wanted) begin
      selected = beat_data;
    end else begin
      selected = beats[wanted];
    end
  end

  always_ff @(posedge clk) begin
    selected_q <= selected;
    level_q <= issue_level;
    odd_row_q <= issue_patch_row[0];
  end

  // STAGE B: PIXEL SLOTS
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      case (level_q)
        LEVEL_L2: slots[slot] = selected_q[8*slot +: 8];
        LEVEL_L1: slots[slot] = {2'b00, selected_q[64*(slot/8) + 6*(slot%8) +: 6]};
        default:  slots[slot] = {4'b0000, selected_q[64*odd_row_q + 4*slot +: 4]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    patch_pixels <= slots;
  end

endmodule
