`timescale 1ns/1ps

module qam_tb;
  import qam_model_pkg::*;

  localparam bit [3:0] ADDRESS_CONTROL = 4'h0;
  localparam bit [3:0] ADDRESS_BLOCKS = 4'h1;
  localparam bit [3:0] ADDRESS_RADIUS = 4'h2;
  localparam bit [3:0] ADDRESS_STATUS = 4'h3;
  localparam bit [3:0] ADDRESS_ALIGN = 4'h4;
  localparam bit [3:0] ADDRESS_HANDOFF = 4'h5;
  localparam bit [15:0] DEFAULT_BLOCKS = 16'd4;
  localparam bit [15:0] DEFAULT_RADIUS = 16'h0335;

  localparam int STATUS_FRAME_ERROR = 0;
  localparam int STATUS_MERGE_DROPPED = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam int STATUS_LOADED = 5;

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
  qam_random input_random;              // one generator a process keeps runs alike across simulators
  qam_random output_random;
  qam_random ring_random;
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
  bit [15:0] clk_blocks;                // set that the clk domain applies
  bit [15:0] clk_radius;

  // INPUT STREAM
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  beat_t input_queue [$];
  bit presenting;
  int input_gap_percent;
  qam_stream_model stream;
  longint input_beats;
  longint stall_cycles;
  bit loaded_seen = 1'b0;
  longint cycle;
  longint last_progress;
  realtime last_align_beat_time;
  realtime first_merge_beat_time;
  realtime last_merge_beat_time;
  int mark_beats;                      // counts beats for the markers of the current burst
  int mark_frames;
  int pass_beats;                      // beats taken in the current pass
  int align_passes;
  int merge_passes;
  longint align_start_cycle;           // edge of the last first beat of an align pass
  longint ready_rise_cycle;            // first edge with tready high after a reset

  always @(posedge clk) begin
    cycle++;
    if (s_tvalid && s_tready && rst_n) begin
      beat_t beat;
      beat = input_queue.pop_front();
      stream.take_beat(beat.data, beat.last, beat.user, int'(clk_blocks[5:0]), int'(clk_radius[2:0]),
                       int'(clk_radius[5:4]), int'(clk_radius[9:8]));
      presenting = 0;
      input_beats++;
      last_progress = cycle;
      if (beat.user == 2'b01) begin
        mark_beats = 0;
        align_start_cycle = cycle;
        align_passes++;
      end
      if (beat.user == 2'b11) begin
        first_merge_beat_time = $realtime;
        merge_passes++;
      end
      pass_beats = beat.user[0] ? 1 : pass_beats + 1;
      mark_beats++;
      if (!beat.user[1] && mark_beats == mark_frames * BEATS_PER_FRAME)
        last_align_beat_time = $realtime;
      if (beat.user[1])
        last_merge_beat_time = $realtime;
    end else if (s_tvalid && s_tready) begin
      // A beat taken in the three edges before the reset acts is lost with the datapath.
      void'(input_queue.pop_front());
      presenting = 0;
    end
    if (s_tready === 1'b1 && rst_n && !loaded_seen)
      ready_rise_cycle = cycle;
    if (s_tready === 1'b1 && rst_n)
      loaded_seen = 1;
    if (s_tvalid && !s_tready && loaded_seen)
      stall_cycles++;
  end

  always @(negedge clk) begin
    if (!presenting) begin
      if (input_queue.size() > 0 && !(input_gap_percent > 0 && input_random.chance(input_gap_percent))) begin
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

  // Error kinds of a pass
  localparam int PASS_CLEAN = 0;
  localparam int PASS_SHORT_FRAME = 1;      // tlast early at error_beat, rest of that frame missing
  localparam int PASS_BAD_USER = 2;         // tuser[1] inverted at error_beat
  localparam int PASS_FIRST_USER = 3;       // tuser[0] set at error_beat
  localparam int PASS_TRUNCATED = 4;        // the pass stops before error_beat

  task automatic queue_pass(ref row_t rows[$], input int frames, input bit merge, input int error_kind,
                            input int error_beat);
    for (int beat = 0; beat < frames * BEATS_PER_FRAME; beat++) begin
      beat_t item;
      item.data = rows[beat / 2][(beat % 2) * 32 +: 32];
      item.last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
      item.user = {merge, beat == 0};
      if (error_kind == PASS_TRUNCATED && beat == error_beat)
        break;
      if (error_kind == PASS_SHORT_FRAME && beat / BEATS_PER_FRAME == error_beat / BEATS_PER_FRAME
          && beat > error_beat)
        continue;
      if (error_kind == PASS_SHORT_FRAME && beat == error_beat)
        item.last = 1;
      if (error_kind == PASS_BAD_USER && beat == error_beat)
        item.user[1] = !merge;
      if (error_kind == PASS_FIRST_USER && beat == error_beat)
        item.user[0] = 1;
      input_queue.push_back(item);
    end
  endtask

  // Frames of one burst from a scene, both passes.
  task automatic queue_burst(qam_scene scene, int blocks, int align_error, int merge_error, int error_beat);
    row_t rows [$];
    scene.make_frames(0, FRAMES_PER_BLOCK * blocks, rows);
    mark_frames = FRAMES_PER_BLOCK * blocks;
    queue_pass(rows, FRAMES_PER_BLOCK * blocks, 0, align_error, error_beat);
    queue_pass(rows, FRAMES_PER_BLOCK * blocks, 1, merge_error, error_beat);
  endtask

  function automatic qam_scene moving_scene(int velocity_x, int velocity_y, bit object);
    qam_scene scene;
    scene = new(random.next());
    scene.velocity_x = velocity_x;
    scene.velocity_y = velocity_y;
    scene.object_enable = object;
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
  int tready_mode;                      // 0 always, 1 single-cycle drops, 2 random
  int vector_max;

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
          for (int n = 1; n < burst.blocks && !burst.aborted; n++)
            for (int p = 0; p < PATCHES; p++) begin
              if (abs_int(burst.vector_x[n][p]) > vector_max)
                vector_max = abs_int(burst.vector_x[n][p]);
              if (abs_int(burst.vector_y[n][p]) > vector_max)
                vector_max = abs_int(burst.vector_y[n][p]);
            end
          void'(stream.closed.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    case (tready_mode)
      0: m_tready <= 1'b1;
      1: m_tready <= (m_tready === 1'b0) ? 1'b1 : !output_random.chance(20);
      default: m_tready <= !output_random.chance(40);
    endcase
  end

  // STREAM PROTOCOL
  // Both assertions are disabled from the reset's assertion, because the handshake registers clear then.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (m_tvalid && !m_tready) |=> (m_tvalid && $stable(m_tdata) && $stable(m_tlast) && $stable(m_tuser)))
    else fail("output beat changed while stalled");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (s_tvalid && !s_tready) |=> (s_tvalid && $stable(s_tdata) && $stable(s_tlast) && $stable(s_tuser)))
    else fail("bench input beat changed while stalled");

  always @(posedge clk)
    if (loaded_seen && rst_n && ($isunknown(s_tready) || $isunknown(m_tvalid)
                                 || (m_tvalid && $isunknown({m_tdata, m_tlast, m_tuser}))))
      fail("unknown value on a stream port");

  // RESET WINDOWS
  // A copy of each three-stage synchronizer. The handshake registers clear from stage 2 and the rest
  // from stage 3, so from E4 through R3 neither port may complete a transfer, and the datapath's
  // state is gone from E4 on. A pulse shorter than three edges still runs through every stage.
  bit [2:0] clk_stage;                  // stage 1 in bit 0
  bit clk_stage2_last;                  // stage 2 one edge earlier
  bit clk_reset_armed;
  realtime reset_rise_time;
  int reset_window_checks;

  // A netlist starts from any state, so the windows are judged from the first release of rst_n on.
  bit clk_started = 1'b0;

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
    clk_started = 1;
  end

  always @(posedge clk) begin
    if (!clk_stage2_last && clk_started) begin
      reset_window_checks++;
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
    if (clk_stage[2] && clk_reset_armed && loaded_seen) begin
      clk_reset_armed = 0;
      $display("tready high %0.1f ns after rst_n rose", $realtime - reset_rise_time);
    end
    if (clk_stage[2] && clk_reset_armed && $realtime - reset_rise_time > 1200.0 * period_ns) begin
      clk_reset_armed = 0;
      fail("tready still low 1,200 cycles after the release of rst_n");
    end
  end

  bit [2:0] ring_stage;
  bit ring_stage2_last;
  bit ring_reset_armed;
  int ring_epoch;
  int ring_outstanding;                 // accesses taken by the node and not yet returned
  realtime ring_edge_time;

  // A netlist starts from any state, so the ring's outputs are judged from the first release of ring_rst_n.
  bit ring_started = 1'b0;

  always @(posedge ring_rst_n)
    ring_started = 1;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;

    // Every access taken leaves the node exactly once, unless a ring reset drops it.
    if (ring_started && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (ring_outstanding == 0)
        fail("ring response with no access outstanding");
      else
        ring_outstanding--;
    end
    if (ring_in_valid && ring_in_ready === 1'b1)
      ring_outstanding++;

    if (!ring_stage2_last && ring_started) begin
      reset_window_checks++;
      if (ring_in_ready !== 1'b0)
        fail($sformatf("ring_in_ready %b inside the ring reset window", ring_in_ready));
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b inside the ring reset window", ring_out_valid));
    end
    if (!ring_stage[2] && !ring_reset_armed) begin
      ring_epoch++;
      ring_outstanding = 0;
      staged_blocks = DEFAULT_BLOCKS;
      staged_radius = DEFAULT_RADIUS;
      committed_blocks = DEFAULT_BLOCKS;
      committed_radius = DEFAULT_RADIUS;
      ring_reset_armed = 1;
    end
    ring_stage2_last = ring_stage[1];
    ring_stage = {ring_stage[1:0], ring_rst_n === 1'b1};
    if (ring_stage[2])
      ring_reset_armed = 0;
  end

  // RING PROTOCOL
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                   (ring_out_valid && !ring_out_ready) |=> (ring_out_valid
                   && $stable({ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data})))
    else fail("ring output changed while stalled");

  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                   (ring_in_valid && !ring_in_ready) |=> (ring_in_valid
                   && $stable({ring_in_write, ring_in_done, ring_in_hops, ring_in_addr, ring_in_data})))
    else fail("bench ring input changed while stalled");

  // The margin allows for clock insertion in a netlist run.
  always @(ring_in_ready or ring_out_valid)
    if ($realtime > 0 && $realtime - ring_edge_time > 2.0)
      fail($sformatf("ring handshake output moved %0.1f ns after a ring_clk edge", $realtime - ring_edge_time));

  always @(posedge ring_clk)
    if (ring_stage == 3'b111 && loaded_seen && ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)))
      fail("unknown value on a ring handshake");

  // RING MASTER
  int ring_ready_percent;

  always @(negedge ring_clk)
    ring_out_ready <= !(ring_ready_percent > 0 && ring_random.chance(ring_ready_percent));

  // One access; ok is 0 when a ring reset dropped it.
  task automatic ring_access(input bit write, input bit [3:0] address, input bit [15:0] data,
                             input bit [3:0] hops, input bit done, output bit [15:0] result, output bit ok);
    int epoch;
    int wait_cycles;
    ok = 0;
    result = '0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_addr <= address;
    ring_in_data <= data;
    ring_in_hops <= hops;
    ring_in_done <= done;
    wait_cycles = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_in_ready === 1'b1 && ring_rst_n)
        break;
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("ring_in_ready stayed low");
        break;
      end
    end
    epoch = ring_epoch;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    wait_cycles = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_epoch != epoch)
        return;
      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("no ring response");
        return;
      end
    end
    ok = 1;
    result = ring_out_data;
    if (ring_out_write !== write || ring_out_addr !== address)
      fail($sformatf("ring response write %b addr %h, sent write %b addr %h", ring_out_write, ring_out_addr,
                     write, address));
    if (!done && hops == 0) begin
      if (ring_out_done !== 1'b1 || ring_out_hops !== 4'd0)
        fail($sformatf("executed access returned done %b hops %0d", ring_out_done, ring_out_hops));
    end else begin
      if (ring_out_done !== done || ring_out_data !== data)
        fail($sformatf("passing access changed: done %b data %h, sent done %b data %h", ring_out_done,
                       ring_out_data, done, data));
      if (ring_out_hops !== ((!done && hops > 0) ? hops - 4'd1 : hops))
        fail($sformatf("passing access hops %0d, sent %0d", ring_out_hops, hops));
    end
  endtask

  task automatic ring_write(bit [3:0] address, bit [15:0] data);
    bit [15:0] result;
    bit ok;
    ring_access(1, address, data, 0, 0, result, ok);
    if (!ok)
      fail($sformatf("write to %h lost", address));
  endtask

  task automatic ring_read(bit [3:0] address, output bit [15:0] data);
    bit ok;
    ring_access(0, address, 16'h0, 0, 0, data, ok);
    if (!ok)
      fail($sformatf("read of %h lost", address));
  endtask

  task automatic ring_expect(bit [3:0] address, bit [15:0] mask, bit [15:0] want, string what);
    bit [15:0] data;
    ring_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, want, mask));
  endtask

  // Staged writes follow the register's range rule.
  task automatic write_blocks(bit [15:0] value);
    ring_write(ADDRESS_BLOCKS, value);
    if (value >= 1 && value <= 48)
      staged_blocks = value;
  endtask

  task automatic write_radius(bit [15:0] value);
    ring_write(ADDRESS_RADIUS, value);
    if (value[2:0] <= 5)
      staged_radius = value & 16'h0337;
  endtask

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
    write_blocks(16'(blocks));
    write_radius(16'(radius_l2) | (16'(radius_l1) << 4) | (16'(radius_l0) << 8));
    commit();
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_input_drained();
    while (input_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("input stalled with %0d beats queued", input_queue.size()));
        input_queue.delete();
      end
    end
  endtask

  // Waits until every tile that the model closed has left, and no burst is open.
  task automatic wait_idle();
    wait_input_drained();
    while (stream.closed.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no output progress with %0d tiles expected (beat %0d)", stream.closed.size(), output_beat));
        stream.closed.delete();
        output_beat = 0;
      end
    end
    if (stream.current != null)
      fail("a burst is still open at the end of the sequence");
    wait_cycles(50);
  endtask

  task automatic pulse_reset(int low_cycles);
    #(period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b0;
    #(period_ns * real'(low_cycles) + period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int low_cycles);
    #(20.0 * real'(random.range(1, 99)) / 100.0);
    ring_rst_n = 1'b0;
    #(20.0 * real'(low_cycles) + 3.1);
    ring_rst_n = 1'b1;
  endtask

  // The new burst waits at the input through the reset, so its first beat is taken at the first edge
  // with tready high. The old beats are dropped after E4, so low_cycles must be at least five.
  task automatic reset_into_burst(int low_cycles, qam_scene scene, int blocks);
    #(period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    input_queue.delete();
    presenting = 0;
    s_tvalid <= 1'b0;
    queue_burst(scene, blocks, PASS_CLEAN, PASS_CLEAN, 0);
    repeat (low_cycles - 4) @(posedge clk);
    #(period_ns * real'(random.range(1, 99)) / 100.0);
    rst_n = 1'b1;
  endtask

  // Release at a fixed time after a ring_clk edge.
  task automatic ring_reset_at_phase(realtime phase);
    @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b1;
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

  // TESTS
  task automatic test_workload();
    qam_scene scene;
    bit [15:0] align_cycles;
    bit [15:0] handoff_cycles;
    realtime start_time;
    configure(6, 5, 3, 3);
    scene = moving_scene(5, -3, 1);
    start_time = $realtime;
    stall_cycles = 0;
    queue_burst(scene, 6, PASS_CLEAN, PASS_CLEAN, 0);
    wait_input_drained();
    wait_idle();
    wait_cycles(600);
    ring_read(ADDRESS_ALIGN, align_cycles);
    ring_read(ADDRESS_HANDOFF, handoff_cycles);
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    $display("FIGURE align_cycles_max %0d", align_cycles);
    $display("FIGURE handoff_cycles_max %0d", handoff_cycles[3:0]);
    // Full load starts with block 2, the first block that arrives while the tiles align the one before.
    $display("FIGURE full_load_start_ns %0d", longint'(start_time + 30.0 * BEATS_PER_FRAME * period_ns));
    $display("FIGURE full_load_end_ns %0d", longint'(last_align_beat_time));
    $display("FIGURE merge_only_start_ns %0d",
             longint'(last_align_beat_time + (300.0 + real'(align_cycles)) * period_ns));
    $display("FIGURE merge_only_end_ns %0d", longint'(last_merge_beat_time));
    $display("FIGURE vector_max %0d", vector_max);
    if (stall_cycles != 0)
      fail("the input stalled in the sustained workload");
    if (align_cycles == 0 || align_cycles > 1400)
      fail($sformatf("ALIGN_CYCLES %0d outside 1 to 1,400", align_cycles));
    if (handoff_cycles[3:0] != 4'(handoff_expected(1, 3)))
      fail($sformatf("HANDOFF_CYCLES %0d at the default radii, expected %0d", handoff_cycles[3:0],
                     handoff_expected(1, 3)));
    if (vector_max < 4)
      fail("workload vectors are trivial");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // clear of recorded maxima
    ring_write(ADDRESS_ALIGN, 16'h0001);
    ring_write(ADDRESS_HANDOFF, 16'h0001);
    wait_cycles(600);
    ring_expect(ADDRESS_ALIGN, 16'hffff, 16'h0, "ALIGN_CYCLES after clearing a recorded value");
    ring_expect(ADDRESS_HANDOFF, 16'h000f, 16'h0, "HANDOFF_CYCLES after clearing a recorded value");
  endtask

  task automatic test_merge_only();
    configure(1, 5, 3, 3);
    for (int burst = 0; burst < 3; burst++)
      queue_burst(moving_scene(0, 0, 0), 1, PASS_CLEAN, PASS_CLEAN, 0);
    wait_input_drained();
    wait_idle();
    $display("FIGURE merge_only_start_ns %0d", longint'(first_merge_beat_time));
    $display("FIGURE merge_only_end_ns %0d", longint'(last_merge_beat_time));
  endtask

  task automatic test_idle();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int count = 0; count < 5000; count++) begin
      @(posedge clk);
      if (s_tready !== 1'b1)
        fail("tready low while idle");
      if (m_tvalid !== 1'b0)
        fail("output valid while idle");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    ring_expect(ADDRESS_STATUS, 16'h003f, 16'h0020, "idle status");
  endtask

  task automatic test_backpressure();
    configure(2, 5, 3, 3);
    tready_mode = 1;
    for (int burst = 0; burst < 2; burst++)
      queue_burst(moving_scene(6, 4, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    if (tiles_out != 2)
      fail($sformatf("%0d tiles out, expected 2", tiles_out));
  endtask

  task automatic test_bursts();
    int sizes [4];
    sizes = '{1, 2, 3, 48};
    stall_cycles = 0;
    for (int index = 0; index < 4; index++) begin
      configure(sizes[index], 5, 3, 3);
      queue_burst(moving_scene(3, 2, 1), sizes[index], PASS_CLEAN, PASS_CLEAN, 0);
      wait_input_drained();
    end
    wait_idle();
    if (tiles_out != 4)
      fail($sformatf("%0d tiles out, expected 4", tiles_out));
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    test_commit_in_merge();
  endtask

  // Three-block bursts back to back, with five blocks and new radii committed late in the second
  // merge pass. The commit is started 320 beats before the pass ends so that it reaches the clk domain
  // near beat 5,500, while the last frames still wait for the warp.
  task automatic test_commit_in_merge();
    longint stalls_before;
    int tiles_before;
    int align_target;
    int merge_target;
    int write_beat;
    int clear_beat;
    bit [15:0] status;
    int polls;
    configure(3, 5, 3, 3);
    write_blocks(5);
    write_radius(16'h0124);
    tiles_before = tiles_out;
    stalls_before = stall_cycles;
    align_target = align_passes + 2;
    merge_target = merge_passes + 2;
    queue_burst(moving_scene(4, -3, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(-5, 2, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(3, 5, 1), 5, PASS_CLEAN, PASS_CLEAN, 0);

    while (!(align_passes == align_target && merge_passes == merge_target && pass_beats >= 5440))
      @(posedge clk);
    ring_write(ADDRESS_CONTROL, 16'h0001);
    committed_blocks = staged_blocks;
    committed_radius = staged_radius;
    clk_blocks = committed_blocks;
    clk_radius = committed_radius;
    write_beat = pass_beats;
    if (align_passes != align_target)
      fail("the commit write returned after the next align pass started");

    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_COMMIT_PENDING] && polls < 400);
    if (status[STATUS_COMMIT_PENDING])
      fail("COMMIT_PENDING never cleared");
    clear_beat = (align_passes == align_target) ? pass_beats : 5760 + pass_beats;
    $display("commit written by merge beat %0d, COMMIT_PENDING read low by beat %0d", write_beat, clear_beat);

    wait_idle();
    if (tiles_out != tiles_before + 3)
      fail($sformatf("%0d tiles out around the commit, expected 3", tiles_out - tiles_before));
    if (stall_cycles != stalls_before)
      fail($sformatf("input stalled %0d cycles around the commit", stall_cycles - stalls_before));
  endtask

  task automatic test_edge();
    // motion past the search range, where the last candidate group of a level is partly empty
    configure(3, 5, 3, 3);
    queue_burst(moving_scene(-11, 30, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(30, -11, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();

    configure(2, 5, 3, 3);
    queue_burst(moving_scene(32, -32, 0), 2, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(-32, 32, 0), 2, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(-31, -30, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    $display("FIGURE vector_max %0d", vector_max);
    if (vector_max < 24)
      fail($sformatf("widest vector only %0d", vector_max));
  endtask

  task automatic check_status(bit [2:0] want, string what, bit [2:0] mask = 3'b111);
    bit [15:0] status;
    ring_read(ADDRESS_STATUS, status);
    if ((status[2:0] & mask) !== (want & mask))
      fail($sformatf("%s: STATUS %h, expected error bits %b", what, status, want));
  endtask

  task automatic clear_status();
    ring_write(ADDRESS_STATUS, 16'h000f);
    stream.frame_error = 0;
    stream.merge_dropped = 0;
    stream.aborted = 0;
    wait_cycles(600);
  endtask

  task automatic test_malformed();
    qam_scene scene;
    row_t rows [$];
    configure(2, 5, 3, 3);
    queue_burst(moving_scene(4, 4, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    check_status(3'b000, "clean burst");

    // short frame in the align pass
    queue_burst(moving_scene(4, -4, 1), 2, PASS_SHORT_FRAME, PASS_CLEAN, 5 * BEATS_PER_FRAME + 60);
    queue_burst(moving_scene(-4, 4, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    check_status(3'b111, "short frame");
    clear_status();
    check_status(3'b000, "after W1C");

    // misplaced tuser in the merge pass
    queue_burst(moving_scene(-5, -3, 1), 2, PASS_CLEAN, PASS_FIRST_USER, 17 * BEATS_PER_FRAME + 3);
    queue_burst(moving_scene(2, 6, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    // Whether the misplaced first beat also counts as a dropped merge pass is left open.
    check_status(3'b101, "misplaced tuser in the merge pass", 3'b101);
    clear_status();

    // tuser[1] inverted in the align pass, then a stray merge pass
    queue_burst(moving_scene(3, 3, 0), 2, PASS_BAD_USER, PASS_CLEAN, 9 * BEATS_PER_FRAME + 77);
    scene = moving_scene(1, 1, 0);
    scene.make_frames(0, 30, rows);
    queue_pass(rows, 30, 1, PASS_CLEAN, 0);
    queue_burst(moving_scene(-2, 5, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    check_status(3'b111, "inverted tuser and a stray merge pass");
    clear_status();

    // an align pass cut short by the next burst's first beat
    queue_burst(moving_scene(6, 0, 1), 2, PASS_TRUNCATED, PASS_TRUNCATED, 21 * BEATS_PER_FRAME);
    repeat (21 * BEATS_PER_FRAME)
      void'(input_queue.pop_back());
    queue_burst(moving_scene(0, -6, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    check_status(3'b101, "align pass cut short");
    if (zero_tiles_out != 4)
      fail($sformatf("%0d zero tiles, expected 4", zero_tiles_out));
    if (tiles_out != 9)
      fail($sformatf("%0d tiles out, expected 9", tiles_out));
    clear_status();

    // tlast one beat early in frame 20 of the merge pass
    queue_burst(moving_scene(5, 1, 1), 2, PASS_CLEAN, PASS_SHORT_FRAME, 20 * BEATS_PER_FRAME + 126);
    queue_burst(moving_scene(-3, -4, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(2, -5, 0), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    check_status(3'b101, "short frame in the merge pass", 3'b101);
    clear_status();

    // A short first frame ends the align pass 41 beats after the previous merge pass, while that
    // burst's last frames are still being warped. The rest of the burst is not sent.
    queue_burst(moving_scene(-4, 3, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    queue_burst(moving_scene(3, 3, 0), 2, PASS_SHORT_FRAME, PASS_CLEAN, 40);
    repeat (2 * 30 * BEATS_PER_FRAME - 87 - 41)
      void'(input_queue.pop_back());
    queue_burst(moving_scene(1, -2, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    wait_cycles(600);
    check_status(3'b101, "short frame at the start of an align pass");
    if (zero_tiles_out != 6)
      fail($sformatf("%0d zero tiles, expected 6", zero_tiles_out));
    if (tiles_out != 15)
      fail($sformatf("%0d tiles out, expected 15", tiles_out));
  endtask

  // L0 search of patch 0 starts about 200 cycles after a block's last beat, and patch 1's about 500.
  task automatic test_reset_l0();
    configure(3, 5, 3, 3);
    for (int trial = 0; trial < 2; trial++) begin
      queue_burst(moving_scene(5, 3, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
      while (input_beats < longint'(30 * BEATS_PER_FRAME) && input_queue.size() > 0)
        @(posedge clk);
      wait_cycles(trial == 0 ? random.range(220, 400) : random.range(560, 700));
      pulse_reset(random.range(4, 10));
      input_beats = 0;
      wait_loaded();
      queue_burst(moving_scene(-4, 2, 1), 3, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
      input_beats = 0;
    end
    if (tiles_out != 2)
      fail($sformatf("%0d tiles out, expected 2", tiles_out));
  endtask

  // Resets at random phases with both handshakes high.
  task automatic test_reset_random();
    configure(2, 5, 3, 3);
    tready_mode = 0;
    for (int trial = 0; trial < 3; trial++) begin
      int delay;
      queue_burst(moving_scene(random.range(-8, 8), random.range(-8, 8), 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
      queue_burst(moving_scene(random.range(-8, 8), random.range(-8, 8), 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
      delay = (trial == 0) ? random.range(1000, 7000) : (trial == 1) ? random.range(9000, 15000)
                                                                      : random.range(8000, 8400);
      wait_cycles(delay);
      if (trial == 2) begin
        while (!(m_tvalid === 1'b1 && s_tvalid && s_tready === 1'b1) && input_queue.size() > 0)
          @(posedge clk);
      end
      pulse_reset(random.range(4, 12));
      wait_loaded();
      queue_burst(moving_scene(3, -2, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
    end
  endtask

  task automatic test_ring_reset();
    bit [15:0] data;
    bit ok;
    configure(2, 4, 2, 2);
    queue_burst(moving_scene(4, 4, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_cycles(3000);

    // reset with an access held in the node by ring_out_ready, which is dropped
    ring_ready_percent = 100;
    fork
      begin
        ring_access(0, ADDRESS_BLOCKS, 16'h0, 0, 0, data, ok);
        if (ok)
          fail("an access in flight survived the ring reset");
      end
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready === 1'b1));
        repeat (2) @(posedge ring_clk);
        pulse_ring_reset(3);
        ring_ready_percent = 0;
      end
    join

    // an access in the first cycle after the release
    ring_read(ADDRESS_BLOCKS, data);
    if (data !== DEFAULT_BLOCKS)
      fail($sformatf("BURST_BLOCKS %0d after ring reset", data));
    ring_expect(ADDRESS_RADIUS, 16'hffff, DEFAULT_RADIUS, "SEARCH_RADIUS after ring reset");

    // a write valid at the first edge after the release, then a read valid from the second
    ring_reset_at_phase(5.0);
    write_blocks(7);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd7, "BURST_BLOCKS written across the ring reset release");
    ring_reset_at_phase(15.0);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, DEFAULT_BLOCKS, "BURST_BLOCKS read across the ring reset release");

    // the clk domain keeps blocks 2 and radii 4, 2, 2
    queue_burst(moving_scene(-3, 5, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();

    // rst_n alone now reloads the ring's default set
    pulse_reset(5);
    wait_loaded();
    queue_burst(moving_scene(2, -3, 1), 4, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    configure(1, 5, 3, 3);
    queue_burst(moving_scene(0, 0, 0), 1, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();

    // rst_n alone reloads the committed set and leaves the ring as it is
    write_blocks(3);
    pulse_reset(6);
    wait_loaded();
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd3, "staged BURST_BLOCKS kept over rst_n");
    queue_burst(moving_scene(2, 2, 0), 1, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    if (tiles_out != 5)
      fail($sformatf("%0d tiles out, expected 5", tiles_out));

    // rst_n in mid-traffic with another set staged, and a burst waiting at the input
    configure(2, 4, 2, 2);
    queue_burst(moving_scene(5, -2, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_cycles(2500);
    write_blocks(3);
    write_radius(16'h0135);
    reset_into_burst(6, moving_scene(-2, -4, 1), 2);
    wait_idle();
    if (align_start_cycle != ready_rise_cycle)
      fail($sformatf("first beat after rst_n taken %0d edges after tready rose",
                     align_start_cycle - ready_rise_cycle));
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd3, "staged BURST_BLOCKS kept over rst_n in traffic");
    ring_expect(ADDRESS_RADIUS, 16'h0337, 16'h0135, "staged SEARCH_RADIUS kept over rst_n in traffic");
    if (tiles_out != 6)
      fail($sformatf("%0d tiles out, expected 6", tiles_out));
  endtask

  // PIPELINED RING ACCESSES
  typedef struct packed {
    logic        write;
    logic        done;
    logic [3:0]  hops;
    logic [3:0]  addr;
    logic [15:0] data;
  } ring_item_t;

  // Accesses are offered back to back while ring_out_ready is held low for the first cycles, so the
  // node fills its output skid, its input register and its input skid before the first one leaves.
  task automatic ring_pipeline(ring_item_t items[$], ring_item_t expected[$], int hold_cycles);
    int count;
    count = items.size();
    ring_ready_percent = 100;
    fork
      begin
        foreach (items[index]) begin
          int wait_cycles;
          @(negedge ring_clk);
          ring_in_valid <= 1'b1;
          {ring_in_write, ring_in_done, ring_in_hops, ring_in_addr, ring_in_data} <= items[index];
          wait_cycles = 0;
          do begin
            @(posedge ring_clk);
            wait_cycles++;
          end while (ring_in_ready !== 1'b1 && wait_cycles < 200);
          if (ring_in_ready !== 1'b1)
            fail("ring_in_ready stayed low in a pipelined sequence");
        end
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
      end
      begin
        repeat (hold_cycles) @(posedge ring_clk);
        ring_ready_percent = 0;
      end
      begin
        int wait_cycles;
        wait_cycles = 0;
        for (int index = 0; index < count && wait_cycles < 400; ) begin
          @(posedge ring_clk);
          wait_cycles++;
          if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
            ring_item_t seen;
            seen = {ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data};
            if (seen !== expected[index])
              fail($sformatf("pipelined ring access %0d returned write %b done %b hops %0d addr %h data %h, expected %b %b %0d %h %h",
                             index, seen.write, seen.done, seen.hops, seen.addr, seen.data, expected[index].write,
                             expected[index].done, expected[index].hops, expected[index].addr, expected[index].data));
            index++;
          end
        end
        if (wait_cycles >= 400)
          fail("pipelined ring accesses did not all return");
      end
    join
  endtask

  task automatic test_ring();
    bit [15:0] data;
    bit ok;
    ring_ready_percent = 30;
    ring_expect(ADDRESS_CONTROL, 16'hffff, 16'h0, "CONTROL");
    ring_expect(ADDRESS_BLOCKS, 16'h003f, DEFAULT_BLOCKS, "BURST_BLOCKS reset");
    ring_expect(ADDRESS_RADIUS, 16'h0337, DEFAULT_RADIUS, "SEARCH_RADIUS reset");
    ring_expect(ADDRESS_STATUS, 16'h003f, 16'h0020, "STATUS after reset");
    ring_expect(ADDRESS_ALIGN, 16'hffff, 16'h0, "ALIGN_CYCLES reset");
    ring_expect(ADDRESS_HANDOFF, 16'h000f, 16'h0, "HANDOFF_CYCLES reset");

    // back-to-back accesses through the skid registers, every address even
    begin
      ring_item_t items [$];
      ring_item_t expected [$];
      items = '{{1'b0, 1'b0, 4'd0, ADDRESS_RADIUS, 16'h0}, {1'b0, 1'b0, 4'd0, ADDRESS_CONTROL, 16'h0},
                {1'b1, 1'b0, 4'd3, 4'hA, 16'h1234}, {1'b0, 1'b0, 4'd0, ADDRESS_ALIGN, 16'h0},
                {1'b0, 1'b0, 4'd0, 4'h6, 16'hffff}, {1'b0, 1'b0, 4'd0, ADDRESS_RADIUS, 16'h0},
                {1'b0, 1'b1, 4'd0, 4'hC, 16'hbeef}, {1'b1, 1'b0, 4'd1, 4'h8, 16'h00f0}};
      expected = '{{1'b0, 1'b1, 4'd0, ADDRESS_RADIUS, DEFAULT_RADIUS}, {1'b0, 1'b1, 4'd0, ADDRESS_CONTROL, 16'h0},
                   {1'b1, 1'b0, 4'd2, 4'hA, 16'h1234}, {1'b0, 1'b1, 4'd0, ADDRESS_ALIGN, 16'h0},
                   {1'b0, 1'b1, 4'd0, 4'h6, 16'h0}, {1'b0, 1'b1, 4'd0, ADDRESS_RADIUS, DEFAULT_RADIUS},
                   {1'b0, 1'b1, 4'd0, 4'hC, 16'hbeef}, {1'b1, 1'b0, 4'd0, 4'h8, 16'h00f0}};
      ring_pipeline(items, expected, 12);
    end
    ring_ready_percent = 30;

    // refused values
    write_blocks(0);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, DEFAULT_BLOCKS, "BURST_BLOCKS after 0");
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0008, "REFUSED after 0 blocks");
    ring_write(ADDRESS_STATUS, 16'h0008);
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0000, "REFUSED cleared");
    write_blocks(49);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, DEFAULT_BLOCKS, "BURST_BLOCKS after 49");
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0008, "REFUSED after 49 blocks");
    ring_write(ADDRESS_STATUS, 16'h0008);
    write_radius(16'h0336);
    ring_expect(ADDRESS_RADIUS, 16'h0337, DEFAULT_RADIUS, "SEARCH_RADIUS after L2 6");
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0008, "REFUSED after L2 6");
    ring_write(ADDRESS_STATUS, 16'h0008);
    write_radius(16'h0007);
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0008, "REFUSED after L2 7");
    ring_write(ADDRESS_STATUS, 16'h0008);
    write_blocks(48);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd48, "BURST_BLOCKS 48");
    write_blocks(1);
    write_radius(16'h0123);
    ring_expect(ADDRESS_RADIUS, 16'h0337, 16'h0123, "SEARCH_RADIUS 0x123");
    ring_expect(ADDRESS_STATUS, 16'h0008, 16'h0000, "no refusal for legal values");

    // passing accesses are not executed
    ring_access(1, ADDRESS_BLOCKS, 16'd7, 4'd2, 0, data, ok);
    ring_access(1, ADDRESS_BLOCKS, 16'd9, 4'd0, 1, data, ok);
    ring_access(0, ADDRESS_RADIUS, 16'h5a5a, 4'd15, 0, data, ok);
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd1, "BURST_BLOCKS after passing writes");

    // staged against committed
    write_blocks(2);
    commit();
    ring_expect(ADDRESS_CONTROL, 16'hffff, 16'h0, "CONTROL after commit");
    write_blocks(1);
    queue_burst(moving_scene(9, -7, 1), 2, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    ring_expect(ADDRESS_BLOCKS, 16'h003f, 16'd1, "staged BURST_BLOCKS");
    wait_cycles(600);

    // cycle registers and W1C
    ring_read(ADDRESS_ALIGN, data);
    if (data == 0)
      fail("ALIGN_CYCLES still 0 after an aligned block");
    // At these radii the eight tiles keep the window buses busy, so every L1 and L0 request waits and no
    // hand-off is recorded.
    ring_read(ADDRESS_HANDOFF, data);
    if (data[3:0] != 0)
      fail($sformatf("HANDOFF_CYCLES %0d after a burst whose windows all waited", data[3:0]));
    ring_write(ADDRESS_ALIGN, 16'h0001);
    ring_write(ADDRESS_HANDOFF, 16'h0100);
    wait_cycles(600);
    ring_expect(ADDRESS_ALIGN, 16'hffff, 16'h0, "ALIGN_CYCLES after clear");
    ring_expect(ADDRESS_HANDOFF, 16'h000f, 16'h0, "HANDOFF_CYCLES after clear");
    commit();
    queue_burst(moving_scene(3, 1, 0), 1, PASS_CLEAN, PASS_CLEAN, 0);
    wait_idle();
    if (tiles_out != 2)
      fail($sformatf("%0d tiles out, expected 2", tiles_out));
    ring_ready_percent = 0;
  endtask

  task automatic test_random();
    int bursts;
    input_gap_percent = random.range(0, 30);
    tready_mode = 2;
    bursts = 3;
    for (int burst = 0; burst < bursts; burst++) begin
      int blocks;
      blocks = random.range(1, 3);
      configure(blocks, random.range(0, 5), random.range(0, 3), random.range(0, 3));
      queue_burst(moving_scene(random.range(-20, 20), random.range(-20, 20), random.chance(50)), blocks,
                  PASS_CLEAN, PASS_CLEAN, 0);
      wait_input_drained();
    end
    wait_idle();
    if (tiles_out != bursts)
      fail($sformatf("%0d tiles out, expected %0d", tiles_out, bursts));
    test_narrow_radii();
  endtask

  // Hand-off of a window served without waiting, into level 1 (L1) or 0 (L0) at the given radius. The
  // first candidate row needs window rows up to 3 - radius, one more at L1, and the rows come two a cycle.
  function automatic int handoff_expected(int level, int radius);
    return 9 + (3 - radius + (level == 1 ? 1 : 0)) / 2;
  endfunction

  // Fixed narrow radii with leftward motion, so that the first and the closing groups of a level
  // decide the vectors of the top-left patches.
  task automatic test_narrow_radii();
    int radii [6][3];
    int velocity [6];
    bit recorded [6];
    int into_l1;
    int into_l0;
    int expected;
    bit [15:0] handoff_cycles;
    int tiles_before;
    radii = '{'{0, 2, 0}, '{0, 3, 0}, '{2, 0, 0}, '{1, 1, 1}, '{1, 1, 0}, '{5, 0, 3}};
    velocity = '{-34, -34, -68, -17, -17, -34};
    recorded = '{0, 1, 0, 0, 0, 1};
    tiles_before = tiles_out;
    for (int index = 0; index < 6; index++) begin
      configure(2, radii[index][0], radii[index][1], radii[index][2]);
      ring_write(ADDRESS_HANDOFF, 16'h0001);
      wait_cycles(400);
      queue_burst(moving_scene(velocity[index], 0, 0), 2, PASS_CLEAN, PASS_CLEAN, 0);
      wait_idle();
      wait_cycles(400);
      ring_read(ADDRESS_HANDOFF, handoff_cycles);
      $display("radii %0d %0d %0d: HANDOFF_CYCLES %0d", radii[index][0], radii[index][1], radii[index][2],
               handoff_cycles[3:0]);

      // In the second and the last setting some L1 and L0 windows are served at once, and the register
      // reads the longer of the two figures. In the others every such window waits behind another tile,
      // and it reads 0.
      into_l1 = handoff_expected(1, radii[index][1]);
      into_l0 = handoff_expected(0, radii[index][2]);
      expected = recorded[index] ? (into_l1 > into_l0 ? into_l1 : into_l0) : 0;
      if (handoff_cycles[3:0] != 4'(expected))
        fail($sformatf("HANDOFF_CYCLES %0d at radii %0d %0d %0d, expected %0d", handoff_cycles[3:0],
                       radii[index][0], radii[index][1], radii[index][2], expected));
    end
    if (tiles_out != tiles_before + 6)
      fail($sformatf("%0d tiles out at narrow radii, expected 6", tiles_out - tiles_before));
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
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    input_random = new(seed + 32'd101);
    output_random = new(seed + 32'd202);
    ring_random = new(seed + 32'd303);
    stream = new();
    staged_blocks = DEFAULT_BLOCKS;
    staged_radius = DEFAULT_RADIUS;
    committed_blocks = DEFAULT_BLOCKS;
    committed_radius = DEFAULT_RADIUS;
    clk_blocks = DEFAULT_BLOCKS;
    clk_radius = DEFAULT_RADIUS;
    presenting = 0;
    input_gap_percent = 0;
    input_beats = 0;
    stall_cycles = 0;
    loaded_seen = 0;
    cycle = 0;
    last_progress = 0;
    output_beat = 0;
    tiles_out = 0;
    zero_tiles_out = 0;
    tready_mode = 0;
    vector_max = 0;
    clk_stage = 3'b111;
    clk_stage2_last = 1;
    clk_reset_armed = 0;
    reset_rise_time = 0;
    reset_window_checks = 0;
    ring_stage = 3'b111;
    ring_stage2_last = 1;
    ring_reset_armed = 0;
    ring_epoch = 0;
    ring_ready_percent = 0;
    ring_outstanding = 0;
    ring_edge_time = 0;
    pass_beats = 0;
    align_passes = 0;
    merge_passes = 0;
    align_start_cycle = 0;
    ready_rise_cycle = 0;
    mark_beats = 0;
    mark_frames = 0;
    last_align_beat_time = 0;
    first_merge_beat_time = 0;
    last_merge_beat_time = 0;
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
      "workload": test_workload();
      "merge_only": test_merge_only();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "bursts": test_bursts();
      "edge": test_edge();
      "malformed": test_malformed();
      "reset_l0": test_reset_l0();
      "reset_random": test_reset_random();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Quiet tail, so that a tile nobody expects is still seen.
    wait_cycles(1500);
    if (input_queue.size() > 0 || stream.closed.size() > 0)
      fail("work left at the end of the test");
    $display("tiles out %0d, zero tiles %0d, input beats %0d, reset window edges %0d", tiles_out, zero_tiles_out,
             input_beats, reset_window_checks);
    finish();
  end

endmodule
