`timescale 1ns/1ps

module qam_sequences_tb;
  import qam_model_pkg::*;

  localparam bit [3:0] ADDRESS_CONTROL = 4'h0;
  localparam bit [3:0] ADDRESS_BLOCKS = 4'h1;
  localparam bit [3:0] ADDRESS_RADIUS = 4'h2;
  localparam bit [3:0] ADDRESS_STATUS = 4'h3;
  localparam bit [3:0] ADDRESS_HANDOFF = 4'h5;
  localparam bit [15:0] DEFAULT_BLOCKS = 16'd4;
  localparam bit [15:0] DEFAULT_RADIUS = 16'h0335;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam int BLOCK_BEATS = FRAMES_PER_BLOCK * BEATS_PER_FRAME;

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
  int unsigned seed;
  qam_random random;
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

  // CONFIGURATION AS THE BENCH KNOWS IT
  bit [15:0] staged_blocks;
  bit [15:0] staged_radius;
  bit [15:0] committed_blocks;
  bit [15:0] committed_radius;
  bit [15:0] clk_blocks;
  bit [15:0] clk_radius;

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
  int pass_beats;                       // beats taken in the current pass
  bit pass_merge;
  int align_passes;

  always @(posedge clk) begin
    cycle++;
    if (s_tvalid && s_tready && rst_n) begin
      beat_t beat;
      beat = input_queue.pop_front();
      stream.take_beat(beat.data, beat.last, beat.user, int'(clk_blocks[5:0]), int'(clk_radius[2:0]),
                       int'(clk_radius[5:4]), int'(clk_radius[9:8]));
      presenting = 0;
      last_progress = cycle;
      if (beat.user == 2'b01)
        align_passes++;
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

  // Error kinds of a pass. The beats after an error would all be dropped, so the pass ends there.
  localparam int PASS_CLEAN = 0;
  localparam int PASS_SHORT_FRAME = 1;      // tlast early at error_beat
  localparam int PASS_TRUNCATED = 2;        // the pass stops before error_beat

  task automatic queue_pass(ref row_t rows[$], input int frames, input bit merge, input int error_kind,
                            input int error_beat);
    for (int beat = 0; beat < frames * BEATS_PER_FRAME; beat++) begin
      beat_t item;
      item.data = rows[beat / 2][(beat % 2) * 32 +: 32];
      item.last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
      item.user = {merge, beat == 0};
      if (error_kind == PASS_TRUNCATED && beat == error_beat)
        break;
      if (error_kind == PASS_SHORT_FRAME && beat == error_beat)
        item.last = 1;
      input_queue.push_back(item);
      if (error_kind == PASS_SHORT_FRAME && beat == error_beat)
        break;
    end
  endtask

  task automatic queue_burst(qam_scene scene, int blocks, int align_error, int merge_error, int error_beat);
    row_t rows [$];
    scene.make_frames(0, FRAMES_PER_BLOCK * blocks, rows);
    queue_pass(rows, FRAMES_PER_BLOCK * blocks, 0, align_error, error_beat);
    if (align_error == PASS_CLEAN)
      queue_pass(rows, FRAMES_PER_BLOCK * blocks, 1, merge_error, error_beat);
  endtask

  function automatic qam_scene moving_scene(int velocity_x, int velocity_y);
    qam_scene scene;
    scene = new(random.next());
    scene.velocity_x = velocity_x;
    scene.velocity_y = velocity_y;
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
          fail($sformatf("tile %0d (burst %0d, aborted %0d) beat %0d: tdata %h, expected %h", tiles_out,
                         burst.serial, burst.aborted, output_beat, m_tdata, want));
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
  // A copy of the clk domain's three-stage synchronizer. The handshake registers clear from stage 2 and
  // the datapath from stage 3, so neither port may complete a transfer from E4 through R3.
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
      clk_blocks = committed_blocks;
      clk_radius = committed_radius;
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

  // The clk domain takes a commit within about 0.2 us, long before the next first beat of an align pass.
  task automatic commit();
    bit [15:0] status;
    int polls;
    ring_write(ADDRESS_CONTROL, 16'h0001);
    committed_blocks = staged_blocks;
    committed_radius = staged_radius;
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_COMMIT_PENDING] && polls < 400);
    if (status[STATUS_COMMIT_PENDING])
      fail("COMMIT_PENDING never cleared");
    clk_blocks = committed_blocks;
    clk_radius = committed_radius;
  endtask

  task automatic configure(int blocks, int radius_l2, int radius_l1, int radius_l0);
    staged_blocks = 16'(blocks);
    staged_radius = 16'(radius_l2) | (16'(radius_l1) << 4) | (16'(radius_l0) << 8);
    ring_write(ADDRESS_BLOCKS, staged_blocks);
    ring_write(ADDRESS_RADIUS, staged_radius);
    commit();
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
    wait_cycles(50);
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

  // Waits for a beat of the given align pass, counted from the run's first.
  task automatic wait_align_beat(int pass, int beat);
    while (!(align_passes == pass && !pass_merge && pass_beats >= beat) && align_passes <= pass) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("align pass %0d never reached beat %0d", pass, beat));
        return;
      end
    end
  endtask

  // The rest of the burst is dropped after E4, so the input queue holds only what follows the reset.
  task automatic reset_pulse(int low_cycles);
    #(period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    input_queue.delete();
    presenting = 0;
    s_tvalid <= 1'b0;
    repeat (low_cycles - 4) @(posedge clk);
    #(period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b1;
  endtask

  // TESTS
  // The tiles start on block n 138 cycles after its last beat, and a framing error or a reset reaches
  // them about 5 cycles after its beat or edge. The offsets below, counted from that last beat, fall at
  // the block start, in each level of both patches and at the last final vector. The fetch's round
  // robin carries over from one burst to the next, so which tile sits in a level varies, but some tile
  // sits in each.
  int offsets_wide [8] = '{133, 205, 270, 433, 585, 638, 783, 891};      // radii 5, 3 and 3
  int offsets_narrow [8] = '{133, 191, 248, 338, 392, 448, 538, 549};    // radii 0, 0 and 0

  // Block 1 is aligned while block 2 arrives, or while the merge pass begins in a burst of two blocks.
  // A framing error there aborts the tiles at a fixed time into their search.
  task automatic test_abort_search();
    configure(3, 5, 3, 3);
    for (int index = 0; index < 8; index++) begin
      queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 3, PASS_SHORT_FRAME,
                  PASS_CLEAN, 2 * BLOCK_BEATS + offsets_wide[index]);
      queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 3, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
      check_aborted(1, $sformatf("align-pass error %0d cycles after block 1", offsets_wide[index]));
    end

    configure(2, 0, 0, 0);
    for (int index = 0; index < 8; index++) begin
      queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 2, PASS_CLEAN,
                  PASS_SHORT_FRAME, offsets_narrow[index]);
      queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 2, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
      check_aborted(1, $sformatf("merge-pass error %0d cycles after block 1", offsets_narrow[index]));
    end

    // The next burst's first beat cuts the align pass in the L0 search of the first patch.
    configure(3, 5, 3, 3);
    queue_burst(moving_scene(7, -5), 3, PASS_TRUNCATED, PASS_CLEAN, 2 * BLOCK_BEATS + offsets_wide[3]);
    queue_burst(moving_scene(-6, 4), 3, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    check_aborted(1, "align pass cut short by the next burst");

    if (zero_tiles_out != 17)
      fail($sformatf("%0d zero tiles, expected 17", zero_tiles_out));
    if (tiles_out != 34)
      fail($sformatf("%0d tiles out, expected 34", tiles_out));
  endtask

  // rst_n lands at the same points. The committed radii of the second round differ from the reset
  // values, so the tiles' radius inputs return to 5, 3 and 3 with the tile reset, and the configuration
  // reload brings 0, 0 and 0 back before the next block start.
  task automatic test_reset_search();
    for (int setting = 0; setting < 2; setting++) begin
      if (setting == 0)
        configure(2, 5, 3, 3);
      else
        configure(2, 0, 0, 0);
      for (int index = 0; index < 8; index++) begin
        int pass;
        pass = align_passes + 1;
        queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 2, PASS_CLEAN, PASS_CLEAN, 0);
        wait_align_beat(pass, 2 * BLOCK_BEATS);
        wait_cycles(setting == 0 ? offsets_wide[index] : offsets_narrow[index]);
        reset_pulse(random.range(5, 9));
        wait_loaded();
        queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20)), 2, PASS_CLEAN, PASS_CLEAN, 0);
        wait_idle();
      end
    end
    if (tiles_out != 16)
      fail($sformatf("%0d tiles out, expected 16", tiles_out));
  endtask

  // Bursts follow each other at the input with no gap, and each commits the next burst's radii during its
  // merge pass, so that the smallest and the largest radii meet in one burst and from one burst to the next.
  task automatic test_radius_extremes();
    int radii [8][3];
    int blocks [8];
    radii = '{'{0, 0, 0}, '{5, 3, 3}, '{0, 3, 3}, '{5, 0, 3}, '{5, 3, 0}, '{0, 3, 0}, '{5, 0, 0}, '{0, 0, 3}};
    blocks = '{2, 3, 2, 2, 3, 2, 2, 2};
    configure(blocks[0], radii[0][0], radii[0][1], radii[0][2]);
    for (int index = 0; index < 8; index++) begin
      int pass;
      pass = align_passes + 1;
      queue_burst(moving_scene(random.range(-40, 40), random.range(-40, 40)), blocks[index], PASS_CLEAN,
                  PASS_CLEAN, 0);
      if (index < 7) begin
        while (!(align_passes == pass && pass_merge))
          @(posedge clk);
        configure(blocks[index + 1], radii[index + 1][0], radii[index + 1][1], radii[index + 1][2]);
        if (align_passes != pass || !pass_merge)
          fail("the commit reached the clk domain after the merge pass");
      end
    end
    wait_idle();
    if (tiles_out != 8)
      fail($sformatf("%0d tiles out, expected 8", tiles_out));
  endtask

  // Hand-off of a window served without waiting, by radius of the next level, as the interface
  // specification gives it (Tile ports).
  int handoff_into_l1 [4] = '{11, 10, 10, 9};
  int handoff_into_l0 [4] = '{10, 10, 9, 9};

  // One radius below 3 at a time, with L2 at 5. At these radii some L1 and some L0 windows of every
  // burst are served at once (tile 1 in traced runs), and the level whose radius stays 3 takes 9 cycles,
  // so the register reads the figure of the level whose radius varies.
  task automatic test_handoff_table();
    bit [15:0] handoff_cycles;
    for (int index = 0; index < 7; index++) begin
      int radius_l1;
      int radius_l0;
      int expected;
      radius_l1 = index < 4 ? index : 3;
      radius_l0 = index < 4 ? 3 : index - 4;
      expected = index < 4 ? handoff_into_l1[radius_l1] : handoff_into_l0[radius_l0];
      configure(2, 5, radius_l1, radius_l0);
      ring_write(ADDRESS_HANDOFF, 16'h0001);
      wait_cycles(400);
      queue_burst(moving_scene(random.range(-30, 30), random.range(-30, 30)), 2, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
      wait_cycles(400);
      ring_read(ADDRESS_HANDOFF, handoff_cycles);
      $display("radii 5 %0d %0d: HANDOFF_CYCLES %0d", radius_l1, radius_l0, handoff_cycles[3:0]);
      if (handoff_cycles[3:0] != 4'(expected))
        fail($sformatf("HANDOFF_CYCLES %0d at radii 5 %0d %0d, expected %0d", handoff_cycles[3:0], radius_l1,
                       radius_l0, expected));
    end
    if (tiles_out != 7)
      fail($sformatf("%0d tiles out, expected 7", tiles_out));
  endtask

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 6.0e5;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit * period_ns);
    fail($sformatf("watchdog in test %s", test));
    finish();
  end

  // SEQUENCE
  initial begin
    errors = 0;
    seed = 1;
    test = "abort_search";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    stream = new();
    staged_blocks = DEFAULT_BLOCKS;
    staged_radius = DEFAULT_RADIUS;
    committed_blocks = DEFAULT_BLOCKS;
    committed_radius = DEFAULT_RADIUS;
    clk_blocks = DEFAULT_BLOCKS;
    clk_radius = DEFAULT_RADIUS;
    presenting = 0;
    loaded_seen = 0;
    cycle = 0;
    last_progress = 0;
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
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    #(100.0);
    ring_rst_n = 1'b1;
    #(20.0 * period_ns + 60.0);
    rst_n = 1'b1;
    wait_loaded();
    wait_cycles(10);

    case (test)
      "abort_search": test_abort_search();
      "reset_search": test_reset_search();
      "radius_extremes": test_radius_extremes();
      "handoff_table": test_handoff_table();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Quiet tail, so that a tile nobody expects is still seen.
    wait_cycles(1500);
    if (input_queue.size() > 0 || stream.closed.size() > 0)
      fail("work left at the end of the test");
    $display("tiles out %0d, zero tiles %0d", tiles_out, zero_tiles_out);
    finish();
  end

endmodule
