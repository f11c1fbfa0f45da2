`timescale 1ns/1ps

module ring_reset_edge_tb;

  localparam int RING_RATIO = 20;               // clk cycles in a ring_clk cycle
  localparam int TRIAL_EDGES = 1000;            // a multiple of RING_RATIO, so every trial starts on the same phase
  localparam int POWER_UP_EDGES = 100;
  localparam int PULSE_EDGE = 400;
  localparam int PULSE_EDGES = 6;
  localparam int RING_RESET_EDGES = 5 * RING_RATIO;
  localparam int RELOAD_EDGES = 10 * RING_RATIO;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // DESIGN
  logic        s_tready;
  logic [47:0] m_tdata;
  logic        m_tvalid;
  logic        m_tlast;
  logic        m_tuser;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_done;
  logic [3:0]  ring_out_hops;
  logic [3:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  qam_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .s_axis_frame_tdata  (32'd0),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (s_tready),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (2'b00),
    .m_axis_merge_tdata  (m_tdata),
    .m_axis_merge_tvalid (m_tvalid),
    .m_axis_merge_tready (1'b1),
    .m_axis_merge_tlast  (m_tlast),
    .m_axis_merge_tuser  (m_tuser),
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
    .scan_in             (16'b0),
    .scan_out            (scan_out)
  );

  // RESULTS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // EDGE COUNTS
  // Edges are counted on the rising edge and read on the falling edge, so that the sequence below never
  // races the counters.
  int clk_edges;
  int ring_edges;

  always @(posedge clk)
    clk_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // TRIAL
  // Both domains are reset together and released, and rst_n is then pulsed alone at PULSE_EDGE. Edges are
  // numbered from the trial's start, and ready[n] holds tready as edge n left it. A negative ring_fall_edge
  // leaves ring_rst_n high after the power-up release.
  logic ready [TRIAL_EDGES + 1];
  int ring_count [TRIAL_EDGES + 1];
  bit ring_low [TRIAL_EDGES + 1];

  task automatic run_trial(int ring_fall_edge);
    int start;
    start = clk_edges;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= TRIAL_EDGES; edge_number++) begin
      @(negedge clk);
      if (clk_edges != start + edge_number)
        fail($sformatf("clk edge count %0d, expected %0d", clk_edges, start + edge_number));
      ready[edge_number] = s_tready;
      ring_count[edge_number] = ring_edges;
      ring_low[edge_number] = (ring_rst_n == 1'b0);
      if (edge_number == POWER_UP_EDGES) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (edge_number == PULSE_EDGE)
        rst_n = 1'b0;
      if (edge_number == PULSE_EDGE + PULSE_EDGES)
        rst_n = 1'b1;
      if (edge_number == ring_fall_edge)
        ring_rst_n = 1'b0;
      if (edge_number == ring_fall_edge + RING_RESET_EDGES)
        ring_rst_n = 1'b1;
    end
  endtask

  // The first edge from which tready stays high to the end of the trial
  function automatic int rise_edge();
    int rise;
    rise = 0;
    for (int edge_number = PULSE_EDGE + 3; edge_number <= TRIAL_EDGES; edge_number++)
      if (ready[edge_number] !== 1'b1)
        rise = 0;
      else if (rise == 0)
        rise = edge_number;
    return rise;
  endfunction

  // Edges are reported from R1, the first rising clk edge after rst_n rises.
  function automatic string edge_name(int edge_number);
    int offset;
    offset = edge_number - (PULSE_EDGE + PULSE_EDGES + 1);
    return (offset < 0) ? $sformatf("R1-%0d", -offset) : $sformatf("R1+%0d", offset);
  endfunction

  // tready is still high at E2 and low from E3 until it rises for good.
  task automatic check_pulse(string trial, int rise);
    int first_high;
    if (ready[PULSE_EDGE] !== 1'b1)
      fail($sformatf("%s: tready %b before the rst_n pulse, no configuration loaded at power-up", trial,
                     ready[PULSE_EDGE]));
    if (ready[PULSE_EDGE + 2] !== 1'b1)
      fail($sformatf("%s: tready %b at E2, expected 1", trial, ready[PULSE_EDGE + 2]));
    first_high = 0;
    for (int edge_number = PULSE_EDGE + 3; edge_number <= TRIAL_EDGES && first_high == 0; edge_number++)
      if (ready[edge_number] !== 1'b0)
        first_high = edge_number;
    if (first_high == 0)
      fail($sformatf("%s: tready stayed low after the rst_n pulse", trial));
    else if (first_high != rise)
      fail($sformatf("%s: tready %b at %s, but high for good only from %s", trial, ready[first_high],
                     edge_name(first_high), edge_name(rise)));
  endtask

  // SEQUENCE
  initial begin
    int reference_rise;
    int load_edge;
    int rise;
    int ring_fall_edge;
    int ring_rise_edge;
    int ring_ready_edge;
    errors = 0;
    clk_edges = 0;
    ring_edges = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));

    // ring_clk runs at a twentieth of clk and leads every twentieth rising clk edge by a quarter cycle. The
    // resets change only on falling clk edges, so no input moves on an edge of either clock.
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns / 4.0);
        forever #(period_ns * RING_RATIO / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(4 * TRIAL_EDGES * period_ns);
        fail("watchdog");
        finish();
      end
    join_none
    #(period_ns / 8.0);

    // Reference
    run_trial(-1);
    reference_rise = rise_edge();
    check_pulse("reference", reference_rise);
    if (reference_rise == 0) begin
      fail("reference: no tready rise to measure");
      finish();
    end
    load_edge = reference_rise - 1;
    $display("reference: settings taken at L = %s, tready rises at T = %s", edge_name(load_edge),
             edge_name(reference_rise));
    if (load_edge < PULSE_EDGE + PULSE_EDGES + 3 || load_edge > PULSE_EDGE + PULSE_EDGES + 3 + RELOAD_EDGES)
      fail("reference: settings not taken between R3 and 10 ring_clk cycles after it");

    // Trial A, F3 on L
    ring_fall_edge = load_edge - 3;
    run_trial(ring_fall_edge);
    rise = rise_edge();
    check_pulse("trial A", rise);
    $display("trial A: ring_rst_n falls after %s, so F3 = L, tready rises at %s", edge_name(ring_fall_edge),
             edge_name(rise));
    if (rise != reference_rise)
      fail($sformatf("trial A: tready rises at %s, expected T = %s, since a transfer can still be taken at F3",
                     edge_name(rise), edge_name(reference_rise)));
    else if (!ring_low[rise])
      fail("trial A: ring_rst_n had risen by T");

    // Trial B, F3 one edge before L
    ring_fall_edge = load_edge - 4;
    ring_rise_edge = ring_fall_edge + RING_RESET_EDGES;
    run_trial(ring_fall_edge);
    rise = rise_edge();
    check_pulse("trial B", rise);
    ring_ready_edge = 0;
    for (int edge_number = ring_rise_edge + 1; edge_number <= TRIAL_EDGES && ring_ready_edge == 0; edge_number++)
      if (ring_count[edge_number] - ring_count[ring_rise_edge] >= 3)
        ring_ready_edge = edge_number;
    $display("trial B: ring_rst_n falls after %s, so F3 = L - 1, and rises after %s, tready rises at %s",
             edge_name(ring_fall_edge), edge_name(ring_rise_edge), edge_name(rise));
    if (rise != 0 && rise <= ring_rise_edge)
      fail($sformatf("trial B: tready rises at %s while ring_rst_n is low, a transfer was taken after F3",
                     edge_name(rise)));
    else if (rise != 0 && rise < ring_rise_edge + 5)
      fail($sformatf("trial B: tready rises at %s, before the fourth clk edge after ring_rst_n rose can take a transfer",
                     edge_name(rise)));
    else if (rise == 0 || rise - 1 > ring_ready_edge + RELOAD_EDGES)
      fail($sformatf("trial B: no reload within 10 ring_clk cycles of the ring's third edge after ring_rst_n, at %s",
                     edge_name(ring_ready_edge)));
    else
      $display("trial B: settings taken %0d clk cycles after the ring's third edge after ring_rst_n",
               rise - 1 - ring_ready_edge);
    finish();
  end

endmodule
