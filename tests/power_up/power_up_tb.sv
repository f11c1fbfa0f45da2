`timescale 1ns/1ps

module power_up_tb;
  import qam_model_pkg::*;

  localparam bit [3:0] ADDRESS_BLOCKS = 4'h1;
  localparam bit [3:0] ADDRESS_RADIUS = 4'h2;
  localparam bit [3:0] ADDRESS_STATUS = 4'h3;
  localparam bit [15:0] DEFAULT_BLOCKS = 16'd4;
  localparam bit [15:0] DEFAULT_RADIUS = 16'h0335;
  localparam bit [15:0] STATUS_LOADED = 16'h0020;
  localparam int BURST_BEATS = 4 * FRAMES_PER_BLOCK * BEATS_PER_FRAME;
  localparam realtime RING_HALF_PERIOD = 10.0;

  // POWER-UP TIMING
  string kind;                          // stopped: ring_clk starts late, running: from power-up
  int reset_cycles;                     // rst_n low from power-up, in clk cycles
  realtime ring_delay;                  // from the release of rst_n to the start of a stopped ring_clk
  realtime ring_phase;                  // first edge of a running ring_clk
  realtime rst_release_time;
  realtime ring_start_time;
  realtime ring_release_time;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // In both kinds ring_rst_n rises five ring_clk cycles after ring_delay, which is when a stopped ring_clk starts.
  // A stopped ring_clk rests low.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clk = 1'b0;
    kind = "stopped";
    reset_cycles = 5;
    ring_delay = 1000.0;
    ring_phase = 3.3;
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("ring_delay_ns=%f", ring_delay));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    rst_release_time = real'(reset_cycles) + 0.3;
    ring_start_time = (kind == "running") ? ring_phase : rst_release_time + ring_delay;
    ring_release_time = rst_release_time + ring_delay + 10.0 * RING_HALF_PERIOD + 3.1;

    fork
      begin
        #(ring_start_time);
        forever begin
          ring_clk = 1'b1;
          #RING_HALF_PERIOD;
          ring_clk = 1'b0;
          #RING_HALF_PERIOD;
        end
      end
    join_none

    #(rst_release_time);
    rst_n = 1'b1;
    #(ring_release_time - rst_release_time);
    ring_rst_n = 1'b1;
  end

  // DESIGN
  logic [31:0] s_tdata;
  logic        s_tvalid;
  logic        s_tready;
  logic        s_tlast;
  logic [1:0]  s_tuser;
  logic [47:0] m_tdata;
  logic        m_tvalid;
  logic        m_tlast;
  logic        m_tuser;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [3:0]  ring_in_addr;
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
    .s_axis_frame_tdata  (s_tdata),
    .s_axis_frame_tvalid (s_tvalid),
    .s_axis_frame_tready (s_tready),
    .s_axis_frame_tlast  (s_tlast),
    .s_axis_frame_tuser  (s_tuser),
    .m_axis_merge_tdata  (m_tdata),
    .m_axis_merge_tvalid (m_tvalid),
    .m_axis_merge_tready (1'b1),
    .m_axis_merge_tlast  (m_tlast),
    .m_axis_merge_tuser  (m_tuser),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_write       (1'b0),
    .ring_in_done        (1'b0),
    .ring_in_hops        (4'd0),
    .ring_in_addr        (ring_in_addr),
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

  // INPUT STREAM
  // The DMA holds the first beat of a burst of the reset length from power-up on.
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  beat_t input_queue [$];
  qam_stream_model stream;
  longint cycle;
  longint last_progress;
  int clk_edges;
  int beats_taken;
  bit ready_seen;
  realtime ready_time;

  task automatic queue_burst(qam_scene scene);
    row_t rows [$];
    scene.make_frames(0, 4 * FRAMES_PER_BLOCK, rows);
    for (int pass = 0; pass < 2; pass++)
      for (int beat = 0; beat < BURST_BEATS; beat++) begin
        beat_t item;
        item.data = rows[beat / 2][(beat % 2) * 32 +: 32];
        item.last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
        item.user = {pass == 1, beat == 0};
        input_queue.push_back(item);
      end
  endtask

  // Flops hold their power-up state until the reset has acted, and a beat taken at E3 is lost at E4, so
  // handshakes and outputs are judged from E4 on.
  always @(posedge clk) begin
    cycle++;
    clk_edges++;
    if (clk_edges >= 4 && s_tvalid && s_tready === 1'b1) begin
      beat_t beat;
      beat = input_queue.pop_front();
      stream.take_beat(beat.data, beat.last, beat.user, 4, 5, 3, 3);
      beats_taken++;
      last_progress = cycle;
    end
    if (clk_edges >= 4 && s_tready === 1'b1 && !ready_seen) begin
      ready_seen = 1;
      ready_time = $realtime;
    end
  end

  always @(negedge clk) begin
    if (input_queue.size() > 0) begin
      s_tvalid <= 1'b1;
      s_tdata <= input_queue[0].data;
      s_tlast <= input_queue[0].last;
      s_tuser <= input_queue[0].user;
    end else begin
      s_tvalid <= 1'b0;
      s_tdata <= '0;
      s_tlast <= 1'b0;
      s_tuser <= 2'b00;
    end
  end

  // READY WHILE THE RING IS IN RESET
  // rst_n is low from power-up, so tready is low from E3 on.
  int ring_edges;
  int early_ready_cycles;

  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge clk) begin
    if (clk_edges >= 3 && ring_rst_n === 1'b0 && s_tready !== 1'b0) begin
      if (early_ready_cycles == 0)
        fail($sformatf("s_axis_frame_tready %b while ring_rst_n is low, %0.1f ns after rst_n rose, %0d ring_clk edges so far",
                       s_tready, $realtime - rst_release_time, ring_edges));
      early_ready_cycles++;
    end
  end

  // OUTPUT STREAM
  int output_beat;
  int tiles_out;
  int tile_mismatches;
  bit tile_nonzero;

  always @(posedge clk) begin
    if (ready_seen && m_tvalid === 1'b1) begin
      last_progress = cycle;
      if (output_beat == 0)
        tile_nonzero = 0;
      if (m_tdata != 48'd0)
        tile_nonzero = 1;
      if (stream.closed.size() == 0) begin
        if (output_beat == 0)
          fail("output tile with no burst closed by the model");
      end else begin
        bit [47:0] want;
        want = stream.closed[0].beat(output_beat);
        if (m_tdata !== want) begin
          if (tile_mismatches == 0)
            $display("at %0.1f ns: tile %0d (aborted %0d) beat %0d: tdata %h, expected %h", $realtime, tiles_out,
                     stream.closed[0].aborted, output_beat, m_tdata, want);
          tile_mismatches++;
        end
      end
      if (m_tuser !== (output_beat == 0) || m_tlast !== (output_beat == TILE_BEATS - 1))
        fail($sformatf("tile %0d beat %0d: tuser %b tlast %b", tiles_out, output_beat, m_tuser, m_tlast));
      output_beat++;
      if (output_beat == TILE_BEATS) begin
        if (tile_mismatches > 0)
          fail($sformatf("tile %0d: %0d of 1024 beats differ from the model at 4 blocks and radii 5, 3, 3",
                         tiles_out, tile_mismatches));
        if (!tile_nonzero)
          fail($sformatf("tile %0d is all zero", tiles_out));
        output_beat = 0;
        tile_mismatches = 0;
        tiles_out++;
        if (stream.closed.size() > 0)
          void'(stream.closed.pop_front());
      end
    end
  end

  always @(posedge clk)
    if (ready_seen && ($isunknown(s_tready) || $isunknown(m_tvalid)
                       || (m_tvalid && $isunknown({m_tdata, m_tlast, m_tuser}))))
      fail("unknown value on a stream port");

  // RING MASTER
  task automatic ring_read(bit [3:0] address, output logic [15:0] result);
    int wait_cycles;
    result = 'x;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_addr <= address;
    wait_cycles = 0;
    do begin
      @(posedge ring_clk);
      wait_cycles++;
    end while (ring_in_ready !== 1'b1 && wait_cycles < 200);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    if (wait_cycles >= 200) begin
      fail("ring_in_ready stayed low");
      return;
    end
    wait_cycles = 0;
    do begin
      @(posedge ring_clk);
      wait_cycles++;
    end while (ring_out_valid !== 1'b1 && wait_cycles < 200);
    if (wait_cycles >= 200) begin
      fail("no ring response");
      return;
    end
    result = ring_out_data;
    if (ring_out_write !== 1'b0 || ring_out_addr !== address || ring_out_done !== 1'b1)
      fail($sformatf("ring response write %b addr %h done %b to a read of %h", ring_out_write, ring_out_addr,
                     ring_out_done, address));
  endtask

  task automatic ring_expect(bit [3:0] address, bit [15:0] want, string name);
    logic [15:0] data;
    ring_read(address, data);
    $display("%s reads %h", name, data);
    if (data !== want)
      fail($sformatf("%s reads %h, expected %h", name, data, want));
  endtask

  // WATCHDOG
  initial begin
    #(1.0e5);
    fail("watchdog");
    finish();
  end

  // SEQUENCE
  initial begin
    qam_random random;
    qam_scene scene;
    errors = 0;
    cycle = 0;
    last_progress = 0;
    beats_taken = 0;
    ready_seen = 0;
    ready_time = 0.0;
    clk_edges = 0;
    ring_edges = 0;
    early_ready_cycles = 0;
    output_beat = 0;
    tiles_out = 0;
    tile_mismatches = 0;
    tile_nonzero = 0;
    ring_in_valid = 1'b0;
    ring_in_addr = 4'd0;
    stream = new();
    random = new(31);
    scene = new(random.next());
    scene.velocity_x = 9;
    scene.velocity_y = -6;
    scene.object_enable = 1;
    scene.object_velocity_x = -14;
    scene.object_velocity_y = 11;
    queue_burst(scene);
    s_tvalid = 1'b1;
    s_tdata = input_queue[0].data;
    s_tlast = input_queue[0].last;
    s_tuser = input_queue[0].user;
    #1.0;
    $display("kind %s, rst_n rises at %0.1f ns, ring_clk from %0.1f ns, ring_rst_n rises at %0.1f ns", kind,
             rst_release_time, ring_start_time, ring_release_time);

    wait (ring_rst_n === 1'b1);
    $display("ring_rst_n rose with %0d ring_clk edges seen, %0d beats taken before", ring_edges, beats_taken);
    if (early_ready_cycles > 0)
      fail($sformatf("tready was high in %0d clk cycles while ring_rst_n was low", early_ready_cycles));

    // Ten ring cycles for the reload and three for each synchronizer
    while (!ready_seen && $realtime < ring_release_time + 600.0)
      @(posedge clk);
    if (!ready_seen)
      fail("tready stayed low 600 ns after the release of ring_rst_n");
    else if (ready_time < ring_release_time)
      fail($sformatf("tready rose at %0.1f ns, before ring_rst_n", ready_time));
    else
      $display("tready rose %0.1f ns after ring_rst_n", ready_time - ring_release_time);

    // The burst, and registers at their reset values
    while ((input_queue.size() > 0 || stream.closed.size() > 0 || tiles_out == 0) && cycle - last_progress < 20000)
      @(posedge clk);
    if (tiles_out != 1 || input_queue.size() > 0)
      fail($sformatf("%0d tiles out and %0d beats left of the 4-block burst", tiles_out, input_queue.size()));
    repeat (2000) @(posedge clk);
    ring_expect(ADDRESS_BLOCKS, DEFAULT_BLOCKS, "BURST_BLOCKS");
    ring_expect(ADDRESS_RADIUS, DEFAULT_RADIUS, "SEARCH_RADIUS");
    ring_expect(ADDRESS_STATUS, STATUS_LOADED, "STATUS");
    finish();
  end

endmodule
