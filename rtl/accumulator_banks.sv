// Accumulator SRAMs, buffers X and Y of three banks each.
module accumulator_banks (
  input  logic         clk,

  // warp port
  input  logic         warp_buffer,
  input  logic         warp_ce,
  input  logic         warp_we,
  input  logic [5:0]   warp_addr,
  input  logic [767:0] warp_wdata,
  output logic [767:0] warp_rdata,

  // readout port
  input  logic         read_buffer,
  input  logic         read_ce,
  input  logic [5:0]   read_addr,
  output logic [767:0] read_rdata
);

  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][5:0]    bank_addr;
  logic [1:0][767:0]  bank_rdata;
  logic [23:0]        warp_select;     // one copy per 32 bits of the row
  logic [11:0]        read_select;     // one copy per 64 bits of the row

  // PORT SELECT

  // The readout reads only a finished buffer, so the warp and the readout never meet on one buffer.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (warp_ce && (warp_buffer == 1'(buffer))) begin
        bank_ce[buffer] = 1'b1;
        bank_we[buffer] = warp_we;
        bank_addr[buffer] = warp_addr;
      end else begin
        bank_ce[buffer] = read_ce && (read_buffer == 1'(buffer));
        bank_we[buffer] = 1'b0;
        bank_addr[buffer] = read_addr;
      end
    end
  end

  // READ DATA SELECT

  // Each output mux has 768 select loads and sits between the SRAM output and the sum or beat registers,
  // so its select is copied into one register per 32 bits (warp) or 64 bits (readout) to start that path
  // early. Synthesis keeps every register under its own name, so the copies are not merged back into one
  // net. The copies lag the buffer inputs by a cycle, which is never seen: the warp changes buffer only at
  // a burst start, and the readout reads its first row in the cycle after it changes buffer.
  always_ff @(posedge clk) begin
    warp_select <= {24{warp_buffer}};
    read_select <= {12{read_buffer}};
  end

  for (genvar slice = 0; slice < 24; slice++) begin : g_warp_select
    assign warp_rdata[32 * slice +: 32] = bank_rdata[warp_select[slice]][32 * slice +: 32];
  end

  for (genvar slice = 0; slice < 12; slice++) begin : g_read_select
    assign read_rdata[64 * slice +: 64] = bank_rdata[read_select[slice]][64 * slice +: 64];
  end

  // BANKS

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      sram_64x256 u_sram (
        .clk   (clk),
        .ce    (bank_ce[buffer]),
        .we    (bank_we[buffer]),
        .addr  (bank_addr[buffer]),
        .wdata (warp_wdata[256 * bank +: 256]),
        .rdata (bank_rdata[buffer][256 * bank +: 256])
      );
    end
  end

endmodule
