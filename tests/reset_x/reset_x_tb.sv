// Four-state reset run of the engine from an unknown start.
`timescale 1ns/1ps
module reset_x_tb;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [47:0] m_axis_merge_tdata;
  logic        m_axis_merge_tvalid;
  logic        m_axis_merge_tlast;
  logic        m_axis_merge_tuser;
  logic        s_axis_frame_tready;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_done;
  logic [3:0]  ring_out_hops;
  logic [3:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  logic        checking;                      // read by every tile's port checker
  logic        ring_checking;
  int          tile_checkers;                 // bumped by every tile's port checker
  int          unknown_count;
  int          check_count;

  // CLOCKS
  // The ring clock starts at an odd phase, since the domains are asynchronous.
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DESIGN, IDLE INPUTS
  qam_top u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .s_axis_frame_tdata  (32'd0),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (s_axis_frame_tready),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (2'd0),
    .m_axis_merge_tdata  (m_axis_merge_tdata),
    .m_axis_merge_tvalid (m_axis_merge_tvalid),
    .m_axis_merge_tready (1'b1),
    .m_axis_merge_tlast  (m_axis_merge_tlast),
    .m_axis_merge_tuser  (m_axis_merge_tuser),
    .ring_in_valid       (1'b0),
    .ring_in_ready       (ring_in_ready),
    .ring_in_write       (1'b0),
    .ring_in_done        (1'b0),
    .ring_in_hops        (4'd0),
    .ring_in_addr        (4'd0),
    .ring_in_data        (16'd0),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (1'b1),
    .ring_out_write      (ring_out_write),
    .ring_out_done       (ring_out_done),
    .ring_out_hops       (ring_out_hops),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  bind qam_tile tile_port_check u_port_check (.*);

  // TOP OUTPUTS
  // Every flop is reset and every output is a register, so data outputs are checked as well.
  always @(negedge clk) begin
    if (checking) begin
      check_count++;
      if ($isunknown(m_axis_merge_tdata)) begin
        unknown_count++;
        $display("X on m_axis_merge_tdata at %0t", $realtime);
      end
      if ($isunknown({s_axis_frame_tready, m_axis_merge_tvalid, m_axis_merge_tlast, m_axis_merge_tuser})) begin
        unknown_count++;
        $display("X on a frame or merge control output at %0t: tready tvalid tlast tuser %b %b %b %b", $realtime, s_axis_frame_tready, m_axis_merge_tvalid, m_axis_merge_tlast, m_axis_merge_tuser);
      end
      if ($isunknown(scan_out)) begin
        unknown_count++;
        $display("X on scan_out at %0t", $realtime);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown({ring_in_ready, ring_out_valid, ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data})) begin
      unknown_count++;
      $display("X on a ring output at %0t", $realtime);
    end
  end

  // RESET, THEN CHECK
  // rst_n is held low for the shortest reset allowed, four clk cycles, while
  // the ring domain is held for five of its own. Each domain is checked from
  // its release on, for 3 us, which covers the configuration load.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    checking = 1'b0;
    ring_checking = 1'b0;
    tile_checkers = 0;
    unknown_count = 0;
    check_count = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #4.2;
    rst_n = 1'b1;
    #4;
    checking = 1'b1;
    #92;
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    #3000;
    checking = 1'b0;
    ring_checking = 1'b0;

    if (tile_checkers != 8) begin
      $error("RESET_X FAIL: %0d tile port checkers bound, 8 expected", tile_checkers);
    end else if (unknown_count != 0) begin
      $error("RESET_X FAIL: %0d unknown values after reset", unknown_count);
    end else begin
      $display("RESET_X PASS: %0d clk cycles checked on the top and 8 tiles", check_count);
    end
    $finish;
  end

endmodule
