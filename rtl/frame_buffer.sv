// Binary frame buffer of the merge pass, four two-port files of two frames each.
module frame_buffer (
  input  logic           clk,
  input  logic           rst_n,

  // merge rows from the frame receiver
  input  logic           merge_begin,
  input  logic           merge_abort,
  input  logic           mrow_valid,
  input  logic [63:0]    mrow_data,
  input  logic [5:0]     mrow_y,
  output logic           frame_slot_free,

  // frame accounting with the warp
  output logic [3:0]     frames_written,
  input  logic [3:0]     frames_finished,

  // read ports, one per file
  input  logic [3:0]     read_enable,
  input  logic [3:0][6:0] read_address,
  output logic [3:0][63:0] read_data
);

  logic           receiving;
  logic [3:0]     write_enable;
  logic [6:0]     write_address;
  logic [63:0]    write_data;
  logic [3:0]     frames_held;
  logic           accept;

  // ROW WRITE

  // Frames take consecutive positions across bursts, position p in file p mod 4 and slot (p div 4) mod 2.
  // A burst therefore starts where the last one ended, and the slot count stays exact for odd frame counts.
  assign accept = mrow_valid && receiving && !merge_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      write_enable <= '0;
      frames_written <= '0;
    end else begin
      if (merge_abort) begin
        receiving <= 1'b0;
      end else if (merge_begin) begin
        receiving <= 1'b1;
      end
      write_enable <= accept ? (4'b0001 << frames_written[1:0]) : 4'b0000;
      if (accept && (mrow_y == 6'd63)) begin
        frames_written <= frames_written + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= {frames_written[2], mrow_y};
      write_data <= mrow_data;
    end
  end

  // SLOT ACCOUNTING

  // The receiver checks this at a frame's first beat, when the last row of the frame before may not be
  // counted yet, so one frame of the eight is kept as margin.
  assign frames_held = frames_written - frames_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_slot_free <= 1'b1;
    end else begin
      frame_slot_free <= frames_held < 4'd7;
    end
  end

  // FILES

  for (genvar file = 0; file < 4; file++) begin : g_file
    regfile_128x64 u_file (
      .clk   (clk),
      .wen   (write_enable[file]),
      .waddr (write_address),
      .wdata (write_data),
      .ren   (read_enable[file]),
      .raddr (read_address[file]),
      .rdata (read_data[file])
    );
  end

endmodule
