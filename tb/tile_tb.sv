`timescale 1ns/1ps

module tile_tb;
  import qam_model_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         tile_en;
  logic [1:0]   scan_out;
  logic [1:0]   cfg_patch_row;
  logic         cfg_patch_half;
  logic [2:0]   cfg_radius_l2;
  logic [1:0]   cfg_radius_l1;
  logic [1:0]   cfg_radius_l0;
  logic         cmd_start;
  logic         win0_valid;
  logic [4:0]   win0_row;
  logic [127:0] win0_data;
  logic         win1_valid;
  logic [4:0]   win1_row;
  logic [127:0] win1_data;
  logic         pat_valid;
  logic [2:0]   pat_beat;
  logic [127:0] pat_data;
  logic         req_valid;
  logic [1:0]   req_kind;
  logic         req_patch;
  logic [7:0]   req_dx;
  logic [7:0]   req_dy;
  logic [3:0]   req_handoff;

  qam_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_en        (tile_en),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .cfg_patch_row  (cfg_patch_row),
    .cfg_patch_half (cfg_patch_half),
    .cfg_radius_l2  (cfg_radius_l2),
    .cfg_radius_l1  (cfg_radius_l1),
    .cfg_radius_l0  (cfg_radius_l0),
    .cmd_start      (cmd_start),
    .win0_valid     (win0_valid),
    .win0_row       (win0_row),
    .win0_data      (win0_data),
    .win1_valid     (win1_valid),
    .win1_row       (win1_row),
    .win1_data      (win1_data),
    .pat_valid      (pat_valid),
    .pat_beat       (pat_beat),
    .pat_data       (pat_data),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_patch      (req_patch),
    .req_dx         (req_dx),
    .req_dy         (req_dy),
    .req_handoff    (req_handoff)
  );

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  string test;
  int unsigned seed;
  qam_random random;
  int errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk)
    cycle++;

  // IMAGES
  qam_pyramid current;
  qam_pyramid reference;

  function automatic void fill_images(int kind);
    int coarse [11][11];
    int shift_x;
    int shift_y;
    int period;
    for (int index = 0; index < 121; index++)
      coarse[index / 11][index % 11] = random.range(0, 12);
    shift_x = random.range(-30, 30);
    shift_y = random.range(-30, 30);
    period = random.range(2, 5);
    for (int index = 0; index < 4096; index++) begin
      int x;
      int y;
      x = index % 64;
      y = index / 64;
      case (kind)
        0: reference.pixel[0][y][x] = random.range(0, 15);
        1: reference.pixel[0][y][x] = 9;
        2: reference.pixel[0][y][x] = ((x % period) == 0 && (y % period) == 0) ? 15 : 0;
        3: reference.pixel[0][y][x] = random.chance(4) ? 15 : 0;
        default: reference.pixel[0][y][x] = (coarse[y / 6][x / 6] + random.range(0, 3)) % 16;
      endcase
    end
    for (int index = 0; index < 4096; index++) begin
      int x;
      int y;
      int sx;
      int sy;
      x = index % 64;
      y = index / 64;
      sx = x - shift_x;
      sy = y - shift_y;
      if (kind == 1 || kind == 2)
        current.pixel[0][y][x] = reference.pixel[0][y][x];
      else if (sx >= 0 && sy >= 0 && sx < 64 && sy < 64)
        current.pixel[0][y][x] = random.chance(10) ? random.range(0, 15) : reference.pixel[0][sy][sx];
      else
        current.pixel[0][y][x] = random.range(0, 15);
    end
    reference.build_upper();
    current.build_upper();
  endfunction

  // WINDOW SERVER
  int serve_delay_max;
  int gap_percent;
  bit serving;
  bit minimum_latency;

  task automatic serve(int level, int patch, int centre_x, int centre_y);
    int even_rows [$];
    int odd_rows [$];
    int beat;
    int delay;
    serving = 1;
    for (int row = 0; row < window_size(level); row++)
      if ((window_image_row(level, patch, centre_y, row) & 1) == 0)
        even_rows.push_back(row);
      else
        odd_rows.push_back(row);
    delay = (serve_delay_max > 0) ? random.range(0, serve_delay_max) : 0;
    minimum_latency = (delay == 0) && (gap_percent == 0);
    repeat (2 + delay) @(posedge clk);
    beat = 0;
    while (even_rows.size() > 0 || odd_rows.size() > 0 || beat < patch_beats(level)) begin
      @(negedge clk);
      win0_valid <= 1'b0;
      win1_valid <= 1'b0;
      pat_valid <= 1'b0;
      if (even_rows.size() > 0 && !(gap_percent > 0 && random.chance(gap_percent))) begin
        win0_valid <= 1'b1;
        win0_row <= 5'(even_rows[0]);
        win0_data <= window_row(current, level, patch, centre_x, centre_y, even_rows[0]);
        void'(even_rows.pop_front());
      end
      if (odd_rows.size() > 0 && !(gap_percent > 0 && random.chance(gap_percent))) begin
        win1_valid <= 1'b1;
        win1_row <= 5'(odd_rows[0]);
        win1_data <= window_row(current, level, patch, centre_x, centre_y, odd_rows[0]);
        void'(odd_rows.pop_front());
      end
      if (beat < patch_beats(level) && !(gap_percent > 0 && random.chance(gap_percent))) begin
        pat_valid <= 1'b1;
        pat_beat <= 3'(beat);
        pat_data <= patch_beat(reference, level, patch, beat);
        beat++;
      end
      @(posedge clk);
    end
    @(negedge clk);
    win0_valid <= 1'b0;
    win1_valid <= 1'b0;
    pat_valid <= 1'b0;
    serving = 0;
  endtask

  // ONE ALIGNMENT
  int handoff_max;
  int align_cycles_max;
  int trials_done;
  int narrow_handoffs;

  task automatic align_once(int kind, int patch_row, int half, int radius_l2, int radius_l1, int radius_l0,
                            int reset_at);
    int expected_x [2][3];
    int expected_y [2][3];
    int patches [2];
    int step;
    int finals;
    longint start_cycle;
    longint wait_cycles;
    bit previous_minimum;

    fill_images(kind);
    patches[0] = 4 * patch_row + 2 * half;
    patches[1] = patches[0] + 1;
    for (int k = 0; k < 2; k++) begin
      int vector_x [3];
      int vector_y [3];
      align_patch(current, reference, patches[k], radius_l2, radius_l1, radius_l0, vector_x, vector_y);
      for (int level = 0; level < 3; level++) begin
        expected_x[k][level] = vector_x[level];
        expected_y[k][level] = vector_y[level];
      end
    end

    @(negedge clk);
    cfg_patch_row <= 2'(patch_row);
    cfg_patch_half <= half[0];
    cfg_radius_l2 <= 3'(radius_l2);
    cfg_radius_l1 <= 2'(radius_l1);
    cfg_radius_l0 <= 2'(radius_l0);
    tile_en <= 1'b1;
    @(negedge clk);
    cmd_start <= 1'b1;
    @(negedge clk);
    cmd_start <= 1'b0;
    start_cycle = cycle;

    step = 0;
    finals = 0;
    wait_cycles = 0;
    previous_minimum = 0;
    while (finals < 2) begin
      @(posedge clk);
      wait_cycles++;
      if (reset_at > 0 && wait_cycles == reset_at) begin
        // Reset in mid-search with the clock enabled, then start again from the top.
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (3) @(negedge clk);
        if (req_valid !== 1'b0)
          fail("req_valid after reset");
        wait (serving == 0);
        repeat (2) @(negedge clk);
        return;
      end
      if (wait_cycles > 20000) begin
        fail($sformatf("tile hung at step %0d", step));
        return;
      end
      if (req_valid !== 1'b1)
        continue;
      begin
        int k;
        int level;
        int want_kind;
        int got_x;
        int got_y;
        want_kind = step % 4;
        k = step / 4;
        got_x = int'($signed(req_dx));
        got_y = int'($signed(req_dy));
        if (serving)
          fail("request while a window is still being served");
        if (req_kind !== 2'(want_kind) || req_patch !== k[0])
          fail($sformatf("request %0d: kind %0d patch %0d, expected kind %0d patch %0d", step, req_kind,
                         req_patch, want_kind, k));
        level = 3 - want_kind;
        if (want_kind == 0) begin
          if (got_x != 0 || got_y != 0)
            fail($sformatf("L2 request of patch %0d carries (%0d, %0d)", patches[k], got_x, got_y));
        end else if (got_x != expected_x[k][level] || got_y != expected_y[k][level]) begin
          fail($sformatf("patch %0d L%0d vector (%0d, %0d), expected (%0d, %0d); kind %0d radii %0d %0d %0d",
                         patches[k], level, got_x, got_y, expected_x[k][level], expected_y[k][level], kind,
                         radius_l2, radius_l1, radius_l0));
        end
        // The 9-cycle bound is checked where the next level searches its whole window.
        if (req_handoff > 9 && previous_minimum && ((want_kind == 2 && radius_l1 == 3) || (want_kind == 3 && radius_l0 == 3)))
          fail($sformatf("hand-off of %0d cycles after a window served at once, request %0d, radii %0d %0d %0d",
                         req_handoff, step, radius_l2, radius_l1, radius_l0));
        if (previous_minimum && req_handoff > handoff_max)
          handoff_max = req_handoff;
        if (previous_minimum && req_handoff > 9)
          narrow_handoffs++;
        step++;
        if (want_kind == 3) begin
          finals++;
          previous_minimum = 0;
        end else begin
          fork
            serve(2 - want_kind, patches[k], (want_kind == 0) ? 0 : 2 * got_x, (want_kind == 0) ? 0 : 2 * got_y);
          join_none
          @(negedge clk);
          previous_minimum = minimum_latency;
        end
      end
    end
    if (cycle - start_cycle > align_cycles_max)
      align_cycles_max = int'(cycle - start_cycle);
    repeat (3) @(posedge clk);
    @(negedge clk);
    tile_en <= 1'b0;
    repeat (random.range(2, 20)) @(posedge clk);
    trials_done++;
  endtask

  // WATCHDOG
  initial begin
    #(2.0e6 * period_ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    if (rst_n && tile_en && $isunknown(req_valid))
      fail("req_valid unknown");

  initial begin
    int trials;
    errors = 0;
    cycle = 0;
    seed = 1;
    trials = 24;
    test = "random";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    random = new(seed);
    current = new();
    reference = new();
    handoff_max = 0;
    align_cycles_max = 0;
    trials_done = 0;
    narrow_handoffs = 0;
    serving = 0;
    minimum_latency = 0;
    serve_delay_max = 0;
    gap_percent = 0;
    rst_n = 1'b0;
    tile_en = 1'b1;
    cmd_start = 1'b0;
    cfg_patch_row = 2'd0;
    cfg_patch_half = 1'b0;
    cfg_radius_l2 = 3'd5;
    cfg_radius_l1 = 2'd3;
    cfg_radius_l0 = 2'd3;
    win0_valid = 1'b0;
    win0_row = '0;
    win0_data = '0;
    win1_valid = 1'b0;
    win1_row = '0;
    win1_data = '0;
    pat_valid = 1'b0;
    pat_beat = '0;
    pat_data = '0;
    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    tile_en <= 1'b0;
    repeat (4) @(negedge clk);
    $display("test %s seed %0d trials %0d", test, seed, trials);

    for (int trial = 0; trial < trials; trial++) begin
      int kind;
      kind = trial % 5;
      case (test)
        "widest": align_once(kind, random.range(0, 3), random.range(0, 1), 5, 3, 3, 0);
        "ties": align_once(1 + trial % 3, random.range(0, 3), random.range(0, 1), random.range(0, 5),
                           random.range(0, 3), random.range(0, 3), 0);
        "contention": begin
          serve_delay_max = 12;
          gap_percent = 25;
          align_once(kind, random.range(0, 3), random.range(0, 1), random.range(0, 5), random.range(0, 3),
                     random.range(0, 3), 0);
        end
        "reset": begin
          align_once(kind, random.range(0, 3), random.range(0, 1), 5, 3, 3, random.range(20, 600));
          align_once(kind, random.range(0, 3), random.range(0, 1), 5, 3, 3, 0);
        end
        default: align_once(kind, random.range(0, 3), random.range(0, 1), random.range(0, 5), random.range(0, 3),
                            random.range(0, 3), 0);
      endcase
    end

    $display("FIGURE tile_align_cycles_max %0d", align_cycles_max);
    $display("FIGURE tile_handoff_cycles_max %0d", handoff_max);
    $display("FIGURE tile_handoffs_over_9_at_narrow_radii %0d", narrow_handoffs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
