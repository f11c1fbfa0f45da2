`timescale 1ns/1ps

module fetch_reset_top_tb;
  import qam_model_pkg::*;

  localparam bit [3:0] ADDRESS_CONTROL = 4'h0;
  localparam bit [3:0] ADDRESS_BLOCKS = 4'h1;
  localparam bit [3:0] ADDRESS_RADIUS = 4'h2;
  localparam bit [3:0] ADDRESS_STATUS = 4'h3;
  localparam bit [15:0] DEFAULT_RADIUS = 16'h0335;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam int BLOCK_BEATS = FRAMES_PER_BLOCK * BEATS_PER_FRAME;
  localparam int BLOCKS = 2;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd phase keeps ring edges off clk edges.
  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [31:0] s_tdata;
  logic        s_tvalid;
  logic        s_tready;
  logic        s_tlast;
  logic [1:0]  s_tuser;
  logic [47:0] m_tdata;
  logic        m_tvalid;
  logic        m_tready;
  logic        m_tlast;
  logic        m_tuser;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic        ring_in_write;
  logic        ring_in_done;
  logic [3:0]  ring_in_hops;
  logic [3:0]  ring_in_addr;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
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
    .m_axis_merge_tready (m_tready),
    .m_axis_merge_tlast  (m_tlast),
    .m_axis_merge_tuser  (m_tuser),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_write       (ring_in_write),
    .ring_in_done        (ring_in_done),
    .ring_in_hops        (ring_in_hops),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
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
  string test;
  qam_random random;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $error("at %0.1f ns: %s", $realtime, message);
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
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  beat_t input_queue [$];
  bit presenting;
  qam_stream_model stream;
  bit loaded_seen;
  longint cycle;
  longint last_progress;
  longint pass_start_cycle;             // cycle of the current pass's first beat
  int pass_beats;
  bit pass_merge;
  int align_passes;

  always @(posedge clk) begin
    cycle++;
    if (s_tvalid && s_tready && rst_n) begin
      beat_t beat;
      beat = input_queue.pop_front();
      stream.take_beat(beat.data, beat.last, beat.user, BLOCKS, 5, 3, 3);
      presenting = 0;
      last_progress = cycle;
      if (beat.user == 2'b01)
        align_passes++;
      if (beat.user[0])
        pass_start_cycle = cycle;
      pass_beats = beat.user[0] ? 1 : pass_beats + 1;
      pass_merge = beat.user[1];
    end else if (s_tvalid && s_tready) begin
      // A beat taken in the three edges before the reset acts is lost with the datapath.
      void'(input_queue.pop_front());
      presenting = 0;
    end
    if (s_tready === 1'b1 && rst_n)
      loaded_seen = 1;
  end

  always @(negedge clk) begin
    if (!presenting) begin
      if (input_queue.size() > 0) begin
        s_tvalid <= 1'b1;
        s_tdata <= input_queue[0].data;
        s_tlast <= input_queue[0].last;
        s_tuser <= input_queue[0].user;
        presenting = 1;
      end else begin
        s_tvalid <= 1'b0;
        s_tdata <= '0;
        s_tlast <= 1'b0;
        s_tuser <= 2'b00;
      end
    end
  end

  // A merge pass with an early tlast at error_beat, which ends the pass there.
  task automatic queue_burst(qam_scene scene, int merge_error_beat);
    row_t rows [$];
    scene.make_frames(0, FRAMES_PER_BLOCK * BLOCKS, rows);
    for (int pass = 0; pass < 2; pass++) begin
      for (int beat = 0; beat < BLOCKS * BLOCK_BEATS; beat++) begin
        beat_t item;
        item.data = rows[beat / 2][(beat % 2) * 32 +: 32];
        item.last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
        item.user = {pass == 1, beat == 0};
        if (pass == 1 && beat == merge_error_beat)
          item.last = 1;
        input_queue.push_back(item);
        if (pass == 1 && beat == merge_error_beat)
          break;
      end
    end
  endtask

  function automatic qam_scene moving_scene();
    qam_scene scene;
    scene = new(random.next());
    scene.velocity_x = random.range(-20, 20);
    scene.velocity_y = random.range(-20, 20);
    scene.object_enable = 1;
    scene.object_x = random.range(0, 40);
    scene.object_y = random.range(0, 40);
    scene.object_velocity_x = random.range(-24, 24);
    scene.object_velocity_y = random.range(-24, 24);
    return scene;
  endfunction

  // OUTPUT STREAM
  int output_beat;
  int tiles_out;
  int zero_tiles_out;

  // Outputs are judged from the first load after reset, since a netlist starts from any state.
  always @(posedge clk) begin
    if (loaded_seen && m_tvalid && m_tready) begin
      last_progress = cycle;
      if (stream.closed.size() == 0) begin
        fail("output beat with no tile expected");
      end else begin
        qam_burst burst;
        bit [47:0] want;
        burst = stream.closed[0];
        want = burst.beat(output_beat);
        if (m_tdata !== want)
          fail($sformatf("tile %0d (aborted %0d) beat %0d: tdata %h, expected %h", tiles_out, burst.aborted,
                         output_beat, m_tdata, want));
        if (m_tuser !== (output_beat == 0))
          fail($sformatf("tile %0d beat %0d: tuser %b", tiles_out, output_beat, m_tuser));
        if (m_tlast !== (output_beat == TILE_BEATS - 1))
          fail($sformatf("tile %0d beat %0d: tlast %b", tiles_out, output_beat, m_tlast));
        output_beat++;
        if (output_beat == TILE_BEATS) begin
          output_beat = 0;
          tiles_out++;
          if (burst.aborted)
            zero_tiles_out++;
          void'(stream.closed.pop_front());
        end
      end
    end
  end

  always @(posedge clk)
    if (loaded_seen && rst_n && ($isunknown(s_tready) || $isunknown(m_tvalid)
                                 || (m_tvalid && $isunknown({m_tdata, m_tlast, m_tuser}))))
      fail("unknown value on a stream port");

  // RESET WINDOW
  // The clk domain's three-stage synchronizer as the bench sees it. Neither stream port may complete a
  // transfer from E3 through R3, and pending tiles die with the datapath at E4.
  bit [2:0] clk_stage;                  // stage 1 in bit 0
  bit clk_stage2_last;
  bit clk_reset_armed;
  bit clk_started;

  always @(posedge rst_n)
    clk_started = 1;

  always @(posedge clk) begin
    if (!clk_stage2_last && clk_started) begin
      if (s_tready !== 1'b0)
        fail($sformatf("s_axis_frame_tready %b inside the reset window", s_tready));
      if (m_tvalid !== 1'b0)
        fail($sformatf("m_axis_merge_tvalid %b inside the reset window", m_tvalid));
    end
    if (!clk_stage[2] && !clk_reset_armed) begin
      stream.reset();
      output_beat = 0;
      loaded_seen = 0;
      clk_reset_armed = 1;
    end
    clk_stage2_last = clk_stage[1];
    clk_stage = {clk_stage[1:0], rst_n === 1'b1};
    if (clk_stage[2] && loaded_seen)
      clk_reset_armed = 0;
  end

  // RING MASTER
  task automatic ring_access(input bit write, input bit [3:0] address, input bit [15:0] data,
                             output bit [15:0] result);
    int wait_cycles;
    result = '0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_addr <= address;
    ring_in_data <= data;
    ring_in_hops <= 4'd0;
    ring_in_done <= 1'b0;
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
    end while (!(ring_out_valid === 1'b1 && ring_out_ready === 1'b1) && wait_cycles < 200);
    if (wait_cycles >= 200) begin
      fail("no ring response");
      return;
    end
    result = ring_out_data;
    if (ring_out_write !== write || ring_out_addr !== address || ring_out_done !== 1'b1)
      fail($sformatf("ring response write %b addr %h done %b, sent write %b addr %h", ring_out_write,
                     ring_out_addr, ring_out_done, write, address));
  endtask

  task automatic ring_write(bit [3:0] address, bit [15:0] data);
    bit [15:0] result;
    ring_access(1, address, data, result);
  endtask

  task automatic ring_read(bit [3:0] address, output bit [15:0] data);
    ring_access(0, address, 16'h0, data);
  endtask

  // Two blocks at radii 5, 3 and 3. A clk reset alone keeps the committed set, which comes back with the
  // reload.
  task automatic configure();
    bit [15:0] status;
    int polls;
    ring_write(ADDRESS_BLOCKS, 16'(BLOCKS));
    ring_write(ADDRESS_RADIUS, DEFAULT_RADIUS);
    ring_write(ADDRESS_CONTROL, 16'h0001);
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_COMMIT_PENDING] && polls < 400);
    if (status[STATUS_COMMIT_PENDING])
      fail("COMMIT_PENDING never cleared");
  endtask

  task automatic check_aborted(bit want, string what);
    bit [15:0] status;
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_ABORTED] !== want)
      fail($sformatf("%s: STATUS %h, expected ABORTED %b", what, status, want));
    ring_write(ADDRESS_STATUS, 16'h000f);
    stream.frame_error = 0;
    stream.merge_dropped = 0;
    stream.aborted = 0;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every tile that the model closed has left, and no burst is open.
  task automatic wait_idle();
    while (input_queue.size() > 0 || stream.closed.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no progress with %0d beats queued and %0d tiles expected", input_queue.size(),
                       stream.closed.size()));
        input_queue.delete();
        stream.closed.delete();
        output_beat = 0;
      end
    end
    if (stream.current != null)
      fail("a burst is still open at the end of the sequence");
    wait_cycles(20);
  endtask

  task automatic wait_loaded();
    int count;
    count = 0;
    while (!loaded_seen && count < 3000) begin
      @(posedge clk);
      count++;
    end
    if (!loaded_seen)
      fail("tready never rose after reset");
  endtask

  task automatic wait_merge_start(int pass);
    while (!(align_passes == pass && pass_merge) && cycle - last_progress < 20000)
      @(posedge clk);
    if (!(align_passes == pass && pass_merge))
      fail($sformatf("merge pass of burst %0d never started", pass));
  endtask

  // rst_n falls in the middle of a cycle, so the next rising edge is E1, and it stays low for low_cycles
  // edges. The burst's rest is dropped after E4, so the input queue holds only what follows the reset.
  task automatic reset_pulse(int low_cycles);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    input_queue.delete();
    presenting = 0;
    s_tvalid <= 1'b0;
    repeat (low_cycles - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // CANCEL POINTS
  // Block 1 is aligned during the merge pass. In every burst traced that started from reset, whatever its
  // scene, its tile requests came at the same cycles counted from the edge that takes the merge pass's
  // first beat. A point is the cancel cycle on that count (the abort pulse, or the cycle that ends at E4),
  // and each puts a request of some level in the cancel cycle or in one of the two cycles after it. A
  // tile's rst_n and its own input register delay its reset by two cycles, so a tile raises no request
  // later than that.
  //
  //   point  requests in the cancel cycle and the two after it
  //   137    -, -, L2 of every tile's first patch
  //   138    -, L2 of every tile, -
  //   139    L2 of every tile, -, -
  //   469    -, -, first vector
  //   470    -, first vector, L2
  //   471    first vector, L2, -
  //   472    L2, -, -
  //   570    -, -, L0
  //   571    -, L0, L1
  //   572    L0, L1, -
  //   573    L1, -, -
  //   789    -, -, final vector
  //   790    -, final vector, -
  //   791    final vector, -, -
  int points [14] = '{137, 138, 139, 469, 470, 471, 472, 570, 571, 572, 573, 789, 790, 791};

  // From the error beat to the abort pulse, and from the cycle in which rst_n falls to the end of E4.
  localparam int ABORT_DELAY = 2;
  localparam int RESET_DELAY = 4;

  // A reset before each burst brings the fetch's round robin back to its reset state.
  task automatic test_abort();
    for (int index = 0; index < $size(points); index++) begin
      @(negedge clk);
      reset_pulse(4);
      wait_loaded();
      queue_burst(moving_scene(), points[index] - ABORT_DELAY);
      wait_idle();
      check_aborted(1, $sformatf("abort in merge cycle %0d", points[index]));
      $display("abort in cycle %0d of the merge pass", points[index]);
    end
  endtask

  // Each reset also starts the next burst from reset. The resets are 4 to 6 cycles long.
  task automatic test_reset();
    for (int index = 0; index < $size(points); index++) begin
      int pass;
      pass = align_passes + 1;
      queue_burst(moving_scene(), BLOCKS * BLOCK_BEATS);
      wait_merge_start(pass);
      while (cycle < pass_start_cycle + points[index] - RESET_DELAY)
        @(negedge clk);
      reset_pulse(4 + index % 3);
      wait_loaded();
      $display("reset in cycle %0d of the merge pass", points[index]);
    end
  endtask

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 2.0e5;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit * period_ns);
    fail($sformatf("watchdog in test %s", test));
    finish();
  end

  // SEQUENCE
  initial begin
    errors = 0;
    test = "abort";
    void'($value$plusargs("test=%s", test));
    random = new(7);
    stream = new();
    presenting = 0;
    loaded_seen = 0;
    cycle = 0;
    last_progress = 0;
    pass_start_cycle = 0;
    pass_beats = 0;
    pass_merge = 0;
    align_passes = 0;
    output_beat = 0;
    tiles_out = 0;
    zero_tiles_out = 0;
    clk_stage = 3'b111;
    clk_stage2_last = 1;
    clk_reset_armed = 0;
    clk_started = 0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tlast = 1'b0;
    s_tuser = 2'b00;
    m_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hops = 4'd0;
    ring_in_addr = 4'd0;
    ring_in_data = 16'd0;
    ring_out_ready = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("test %s period %0.3f ns", test, period_ns);

    #(100.0);
    ring_rst_n = 1'b1;
    #(20.0 * period_ns + 60.0);
    rst_n = 1'b1;
    wait_loaded();
    configure();

    case (test)
      "abort": test_abort();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // A clean burst after the last cancel, with no reset before it.
    queue_burst(moving_scene(), BLOCKS * BLOCK_BEATS);
    wait_idle();
    check_aborted(0, "clean burst after the cancels");
    wait_cycles(1500);
    if (input_queue.size() > 0 || stream.closed.size() > 0)
      fail("work left at the end of the test");
    if (tiles_out != (test == "abort" ? $size(points) + 1 : 1) || zero_tiles_out != (test == "abort" ? $size(points) : 0))
      fail($sformatf("%0d tiles out, %0d of them zero, after %0d cancels", tiles_out, zero_tiles_out, $size(points)));
    $display("tiles out %0d, zero tiles %0d", tiles_out, zero_tiles_out);
    finish();
  end

endmodule
