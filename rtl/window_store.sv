// Search window of the current level, one register row per window row.
module window_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               odd_valid,
  input  logic [4:0]         odd_row,
  input  logic [111:0]       odd_data,
  input  logic               even_valid,
  input  logic [4:0]         even_row,
  input  logic [111:0]       even_data,
  output logic [21:0][111:0] rows,
  output logic [21:0]        row_written,
  output logic [21:0]        row_ready     // written, or in the input register now
);

  localparam int ROWS = 22;
  localparam int WIDE_ROWS = 14;           // L2 and L1 windows, 112 and 84 bits a row
  localparam int NARROW_BITS = 88;         // L0 rows 14 to 21

  logic [21:0] arriving;

  // ROW WRITES
  // Search centres are even and the margins odd, so an even window row always
  // lies on an odd image row and arrives on bus 1, and an odd one on bus 0.
  // Each row has its own clock gate, because the library has no enable flop.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic write;
    logic row_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [111:0] source;
    /* verilator lint_on UNUSEDSIGNAL */

    if (row % 2 == 0) begin : g_even
      assign write = even_valid && even_row == 5'(row);
      assign source = even_data;
    end else begin : g_odd
      assign write = odd_valid && odd_row == 5'(row);
      assign source = odd_data;
    end

    assign arriving[row] = write;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    if (row < WIDE_ROWS) begin : g_wide
      logic [111:0] stored;
      always_ff @(posedge row_clk) begin
        stored <= source;
      end
      assign rows[row] = stored;
    end else begin : g_narrow
      logic [NARROW_BITS-1:0] stored;
      always_ff @(posedge row_clk) begin
        stored <= source[NARROW_BITS-1:0];
      end
      assign rows[row] = {(112-NARROW_BITS)'(0), stored};
    end
  end

  // ROW SCOREBOARD
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_written <= '0;
    end else begin
      row_written <= row_written | arriving;
    end
  end

  assign row_ready = row_written | arriving;

endmodule
