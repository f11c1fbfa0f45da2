`timescale 1ns/1ps

module framing_tb;
  import qam_model_pkg::*;

  localparam bit [3:0] ADDRESS_CONTROL = 4'h0;
  localparam bit [3:0] ADDRESS_BLOCKS = 4'h1;
  localparam bit [3:0] ADDRESS_STATUS = 4'h3;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam bit [15:0] STATUS_FLAGS = 16'h0007;    // ABORTED, MERGE_DROPPED, FRAME_ERROR
  localparam bit [15:0] STATUS_LOADED = 16'h0020;
  localparam int PASS_BEATS = FRAMES_PER_BLOCK * BEATS_PER_FRAME;

  // CLOCKS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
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
  logic [3:0]  ring_in_addr;
  logic [15:0] ring_in_data;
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
    .m_axis_merge_tready (m_tready),
    .m_axis_merge_tlast  (m_tlast),
    .m_axis_merge_tuser  (m_tuser),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_write       (ring_in_write),
    .ring_in_done        (1'b0),
    .ring_in_hops        (4'd0),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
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
  string test;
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

  // INPUT STREAM
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  beat_t input_queue [$];
  bit presenting;
  qam_stream_model stream;
  int blocks;                           // BURST_BLOCKS as committed
  bit loaded_seen;
  longint cycle;
  longint last_progress;

  always @(posedge clk) begin
    cycle++;
    if (s_tvalid && s_tready) begin
      beat_t beat;
      beat = input_queue.pop_front();
      stream.take_beat(beat.data, beat.last, beat.user, blocks, 5, 3, 3);
      presenting = 0;
      last_progress = cycle;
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

  function automatic beat_t pass_beat(ref row_t rows[$], input int beat, input bit merge);
    beat_t item;
    item.data = rows[beat / 2][(beat % 2) * 32 +: 32];
    item.last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
    item.user = {merge, beat == 0};
    return item;
  endfunction

  // One-block burst. A first beat with tlast set is the fault under test.
  task automatic queue_burst(qam_scene scene, bit first_last);
    row_t rows [$];
    scene.make_frames(0, FRAMES_PER_BLOCK, rows);
    for (int pass = 0; pass < 2; pass++) begin
      for (int beat = 0; beat < PASS_BEATS; beat++) begin
        beat_t item;
        item = pass_beat(rows, beat, pass == 1);
        if (pass == 0 && beat == 0)
          item.last = first_last;
        input_queue.push_back(item);
      end
    end
  endtask

  // A burst that is cut off before beat end_beat of its align pass (pass 0) or merge pass (pass 1).
  task automatic queue_cut_burst(qam_scene scene, int pass, int end_beat);
    row_t rows [$];
    scene.make_frames(0, FRAMES_PER_BLOCK, rows);
    for (int beat = 0; beat < PASS_BEATS * pass + end_beat; beat++)
      input_queue.push_back(pass_beat(rows, beat % PASS_BEATS, beat >= PASS_BEATS));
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
  bit tile_zero [$];                    // every tile that left, 1 for a tile of zero counts
  bit tile_nonzero;
  int tile_mismatches;

  always @(posedge clk) begin
    if (loaded_seen && m_tvalid && m_tready) begin
      last_progress = cycle;
      if (output_beat == 0)
        tile_nonzero = 0;
      if (m_tdata != 48'd0)
        tile_nonzero = 1;
      if (stream.closed.size() == 0) begin
        fail("output beat with no tile expected");
      end else begin
        qam_burst burst;
        bit [47:0] want;
        burst = stream.closed[0];
        want = burst.beat(output_beat);
        if (m_tdata !== want) begin
          if (tile_mismatches == 0)
            $display("at %0.1f ns: tile %0d (burst %0d, aborted %0d) beat %0d: tdata %h, expected %h", $realtime,
                     tiles_out, burst.serial, burst.aborted, output_beat, m_tdata, want);
          tile_mismatches++;
        end
        if (m_tuser !== (output_beat == 0))
          fail($sformatf("tile %0d beat %0d: tuser %b", tiles_out, output_beat, m_tuser));
        if (m_tlast !== (output_beat == TILE_BEATS - 1))
          fail($sformatf("tile %0d beat %0d: tlast %b", tiles_out, output_beat, m_tlast));
      end
      output_beat++;
      if (output_beat == TILE_BEATS) begin
        if (tile_mismatches > 0)
          fail($sformatf("tile %0d: %0d of 1024 beats differ from the model", tiles_out, tile_mismatches));
        output_beat = 0;
        tile_mismatches = 0;
        tiles_out++;
        tile_zero.push_back(!tile_nonzero);
        if (stream.closed.size() > 0)
          void'(stream.closed.pop_front());
      end
    end
  end

  always @(posedge clk)
    if (loaded_seen && rst_n && ($isunknown(s_tready) || $isunknown(m_tvalid)
                                 || (m_tvalid && $isunknown({m_tdata, m_tlast, m_tuser}))))
      fail("unknown value on a stream port");

  // RING MASTER
  task automatic ring_access(input bit write, input bit [3:0] address, input bit [15:0] data,
                             output logic [15:0] result);
    int wait_cycles;
    result = 'x;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_addr <= address;
    ring_in_data <= data;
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
    if (ring_out_write !== write || ring_out_addr !== address || ring_out_done !== 1'b1)
      fail($sformatf("ring response write %b addr %h done %b, sent write %b addr %h", ring_out_write,
                     ring_out_addr, ring_out_done, write, address));
  endtask

  task automatic ring_write(bit [3:0] address, bit [15:0] data);
    logic [15:0] result;
    ring_access(1, address, data, result);
  endtask

  task automatic ring_read(bit [3:0] address, output logic [15:0] data);
    ring_access(0, address, 16'h0, data);
  endtask

  // Radii stay at their reset values.
  task automatic configure(int burst_blocks);
    logic [15:0] status;
    int polls;
    ring_write(ADDRESS_BLOCKS, 16'(burst_blocks));
    ring_write(ADDRESS_CONTROL, 16'h0001);
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_COMMIT_PENDING] !== 1'b0 && polls < 400);
    if (status[STATUS_COMMIT_PENDING] !== 1'b0)
      fail("COMMIT_PENDING never cleared");
    blocks = burst_blocks;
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
      end
    end
    if (stream.current != null)
      fail("a burst is still open at the end of the sequence");
    wait_cycles(2000);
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

  // CHECKS
  // The status copy lags the clk domain by at most 0.25 us, which wait_idle leaves.
  task automatic check_result(string want, string what);
    logic [15:0] status;
    string pattern;
    pattern = "";
    foreach (tile_zero[index])
      pattern = {pattern, tile_zero[index] ? "0" : "T"};
    $display("%s: tiles %s, expected %s (0 zero counts, T counts)", what, pattern, want);
    if (pattern != want)
      fail($sformatf("%s: tiles %s, expected %s", what, pattern, want));
    ring_read(ADDRESS_STATUS, status);
    $display("%s: STATUS %h", what, status);
    if ((status & (STATUS_FLAGS | STATUS_LOADED)) !== (STATUS_FLAGS | STATUS_LOADED))
      fail($sformatf("%s: STATUS %h, expected FRAME_ERROR, MERGE_DROPPED, ABORTED and LOADED set", what, status));
  endtask

  // TESTS
  // From idle: the first burst's tile is zero and the next burst's is normal.
  task automatic test_idle();
    queue_burst(moving_scene(), 1);
    queue_burst(moving_scene(), 0);
    wait_idle();
    check_result("0T", "align first beat with tlast from idle");
  endtask

  // In a burst: the first beat of the next burst replaces beat 127 of frame 3 of the align or merge pass. The
  // burst in progress and the one that the beat starts each give a zero tile, and the clean burst after them
  // a normal one.
  task automatic test_in_burst(int pass);
    queue_cut_burst(moving_scene(), pass, 3 * BEATS_PER_FRAME + BEATS_PER_FRAME - 1);
    queue_burst(moving_scene(), 1);
    queue_burst(moving_scene(), 0);
    wait_idle();
    check_result("00T", $sformatf("align first beat with tlast on beat 127 of a frame of the %s pass",
                                  pass ? "merge" : "align"));
  endtask

  // WATCHDOG
  initial begin
    #(2.0e5);
    fail($sformatf("watchdog in test %s", test));
    finish();
  end

  // SEQUENCE
  initial begin
    errors = 0;
    test = "idle";
    void'($value$plusargs("test=%s", test));
    random = new(27);
    stream = new();
    blocks = 4;
    presenting = 0;
    loaded_seen = 0;
    cycle = 0;
    last_progress = 0;
    output_beat = 0;
    tiles_out = 0;
    tile_nonzero = 0;
    tile_mismatches = 0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tlast = 1'b0;
    s_tuser = 2'b00;
    m_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 4'd0;
    ring_in_data = 16'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("test %s", test);

    #100.0;
    ring_rst_n = 1'b1;
    #80.0;
    rst_n = 1'b1;
    wait_loaded();
    configure(1);

    case (test)
      "idle": test_idle();
      "in_align": test_in_burst(0);
      "in_merge": test_in_burst(1);
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
