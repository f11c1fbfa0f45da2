// Pyramid SRAMs and their port arbitration.
module pyramid_banks (
  input  logic              clk,
  input  logic              rst_n,

  // summer, one access per bank
  input  logic [5:0]        summer_ce,
  input  logic [5:0]        summer_we,
  input  logic [5:0][5:0]   summer_addr,
  input  logic [5:0][255:0] summer_wdata,

  // window fetch, reads only
  input  logic              cur_buffer,     // 0 buffer A, 1 buffer B
  input  logic [5:0]        fetch_ce,
  input  logic [5:0][5:0]   fetch_addr,
  output logic              fetch_grant,

  // vector store port
  input  logic              vs_req,
  input  logic              vs_we,
  input  logic [2:0]        vs_bank,
  input  logic [5:0]        vs_addr,
  input  logic [255:0]      vs_wdata,
  output logic              vs_grant,
  output logic [255:0]      vs_rdata,

  output logic [5:0][255:0] bank_rdata
);

  logic [5:0]        bank_ce;
  logic [5:0]        bank_we;
  logic [5:0][5:0]   bank_addr;
  logic [5:0][255:0] bank_wdata;
  logic [5:0]        vs_select;
  logic [5:0]        fetch_banks;
  logic [2:0]        vs_read_bank_q;

  // FETCH AND VECTOR GRANTS
  // The fetch moves all its banks together, so it loses the whole cycle when the summer holds any bank
  // that it may read (both reference banks and the buffer being aligned). The grant therefore comes from
  // registers and not from the fetch's own enables. Its reads of the banks that it does get still go
  // ahead and are dropped. The summer fills another buffer while a block is aligned, so in normal
  // operation the fetch is never refused.
  assign fetch_banks = cur_buffer ? 6'b110011 : 6'b001111;
  assign fetch_grant = ~|(fetch_banks & summer_ce);
  assign vs_select = vs_req ? (6'b000001 << vs_bank) : 6'b000000;
  assign vs_grant = vs_req & ~|(vs_select & (summer_ce | fetch_ce));

  // BANK MUX
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      if (summer_ce[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = summer_we[b];
        bank_addr[b] = summer_addr[b];
        bank_wdata[b] = summer_wdata[b];
      end else if (fetch_ce[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b0;
        bank_addr[b] = fetch_addr[b];
        bank_wdata[b] = vs_wdata;
      end else begin
        bank_ce[b] = vs_select[b] & vs_grant;
        bank_we[b] = vs_we;
        bank_addr[b] = vs_addr;
        bank_wdata[b] = vs_wdata;
      end
    end
  end

  // SRAMS
  // ref bank 0, ref bank 1, A bank 0, A bank 1, B bank 0, B bank 1
  for (genvar b = 0; b < 6; b++) begin : g_bank
    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // VECTOR READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_read_bank_q <= 3'd0;
    end else if (vs_grant && !vs_we) begin
      vs_read_bank_q <= vs_bank;
    end
  end

  always_comb begin
    case (vs_read_bank_q)
      3'd1: vs_rdata = bank_rdata[1];
      3'd2: vs_rdata = bank_rdata[2];
      3'd3: vs_rdata = bank_rdata[3];
      3'd4: vs_rdata = bank_rdata[4];
      3'd5: vs_rdata = bank_rdata[5];
      default: vs_rdata = bank_rdata[0];
    endcase
  end

endmodule
