// Simulation model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic         read;
  logic         write;

  assign read = ce_in & ~we_in;
  assign write = ce_in & we_in;

  // Read data is registered and holds until the next read. A write leaves it
  // unchanged. An unknown enable makes the read data unknown.
  always_ff @(posedge clk) begin
    if (write) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= read ? memory[addr_in] : rd_out;
  end

endmodule
