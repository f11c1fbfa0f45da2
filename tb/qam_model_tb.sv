`timescale 1ns/1ps

module qam_model_tb;
  import qam_model_pkg::*;

  int errors;
  int checks;
  qam_random random;

  task automatic expect_equal(string what, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: got %0d, expected %0d", what, got, want);
    end
  endtask

  // IMAGE KINDS
  function automatic void fill_l0(qam_pyramid image, int kind, int period);
    int coarse [11][11];
    for (int index = 0; index < 121; index++)
      coarse[index / 11][index % 11] = random.range(0, 12);
    for (int index = 0; index < 4096; index++) begin
      int x;
      int y;
      x = index % 64;
      y = index / 64;
      case (kind)
          0: image.pixel[0][y][x] = random.range(0, 15);
          1: image.pixel[0][y][x] = 7;
          2: image.pixel[0][y][x] = ((x % period) == 0 && (y % period) == 0) ? 15 : 0;
          3: image.pixel[0][y][x] = random.chance(5) ? 15 : 0;
          default: image.pixel[0][y][x] = (coarse[y / 6][x / 6] + random.range(0, 3)) % 16;
      endcase
    end
    image.build_upper();
  endfunction

  function automatic void shift_image(qam_pyramid source, qam_pyramid target, int shift_x, int shift_y,
                                      int noise);
    for (int index = 0; index < 4096; index++) begin
        int x;
        int y;
        int value;
        int sx;
        int sy;
        x = index % 64;
        y = index / 64;
        sx = x - shift_x;
        sy = y - shift_y;
        value = (sx >= 0 && sy >= 0 && sx < 64 && sy < 64) ? source.pixel[0][sy][sx] : random.range(0, 15);
        if (noise > 0 && random.chance(noise))
          value = random.range(0, 15);
        target.pixel[0][y][x] = value;
      end
    target.build_upper();
  endfunction

  // BRUTE-FORCE SEARCH ON THE BUS FORMATS
  function automatic void brute_level(qam_pyramid current, qam_pyramid reference, int level, int patch,
                                      int radius, int centre_x, int centre_y,
                                      output int best_x, output int best_y);
    int window [22][22];
    int patch_pixel [16][16];
    int bits;
    int size;
    longint best_key;
    bits = pixel_bits(level);
    size = patch_size(level);
    for (int row = 0; row < window_size(level); row++) begin
      bit [127:0] data;
      data = window_row(current, level, patch, centre_x, centre_y, row);
      for (int column = 0; column < window_size(level); column++)
        window[row][column] = int'((data >> (column * bits)) & ((128'd1 << bits) - 1));
    end
    for (int beat = 0; beat < patch_beats(level); beat++) begin
      bit [127:0] data;
      data = patch_beat(reference, level, patch, beat);
      for (int row = 0; row < size; row++) begin
        int base;
        if (level == 2)
          base = 32 * row;
        else if (row / 2 == beat)
          base = 64 * (row % 2);
        else
          continue;
        for (int column = 0; column < size; column++)
          patch_pixel[row][column] = int'((data >> (base + column * bits)) & ((128'd1 << bits) - 1));
      end
    end

    best_key = -1;
    best_x = 0;
    best_y = 0;
    for (int index = 0; index < (2 * radius + 1) * (2 * radius + 1); index++) begin
      int i;
      int j;
      int ux;
      int uy;
      bit in_image;
      int sad;
      longint key;
      i = index % (2 * radius + 1) - radius;
      j = index / (2 * radius + 1) - radius;
      ux = centre_x + i;
      uy = centre_y + j;
      in_image = 1;
      sad = 0;
      for (int qy = 0; qy < size; qy++)
        for (int qx = 0; qx < size; qx++) begin
          int image_x;
          int image_y;
          image_x = patch_origin_x(level, patch) + qx + ux;
          image_y = patch_origin_y(level, patch) + qy + uy;
          if (image_x < 0 || image_y < 0 || image_x >= level_size(level) || image_y >= level_size(level))
            in_image = 0;
          sad += abs_int(window[window_reach(level) + j + qy][window_reach(level) + i + qx] - patch_pixel[qy][qx]);
        end
      key = (longint'(sad) << 24) + (longint'(abs_int(ux) + abs_int(uy)) << 12) + index;
      if (in_image && (best_key < 0 || key < best_key)) begin
        best_key = key;
        best_x = ux;
        best_y = uy;
      end
    end
  endfunction

  // A random centre that is itself a valid candidate.
  function automatic void valid_centre(int level, int patch, output int centre_x, output int centre_y);
    int reach;
    reach = (level == 2) ? 0 : (level == 1) ? 10 : 26;
    do begin
      centre_x = random.range(-reach, reach);
      centre_y = random.range(-reach, reach);
      if (level != 2) begin
        centre_x = centre_x & ~1;
        centre_y = centre_y & ~1;
      end
    end while (!candidate_valid(level, patch, centre_x, centre_y));
  endfunction

  task automatic check_search(int trials);
    qam_pyramid current;
    qam_pyramid reference;
    current = new();
    reference = new();
    for (int index = 0; index < 48 * trials; index++) begin
          int kind;
          int level;
          int patch;
          int radius;
          int centre_x;
          int centre_y;
          int model_x;
          int model_y;
          int brute_x;
          int brute_y;
          kind = index / 48 % 5;
          level = index % 48 / 16;
          patch = index % 16;
          if (index % 48 == 0) begin
            fill_l0(reference, kind, random.range(2, 5));
            if (kind == 1 || kind == 2)
              fill_l0(current, kind, random.range(2, 5));
            else
              shift_image(reference, current, random.range(-29, 29), random.range(-29, 29), random.range(0, 30));
          end
          radius = random.range(0, window_reach(level));
          valid_centre(level, patch, centre_x, centre_y);
          search_level(current, reference, level, patch, radius, centre_x, centre_y, model_x, model_y);
          brute_level(current, reference, level, patch, radius, centre_x, centre_y, brute_x, brute_y);
          expect_equal($sformatf("search x kind %0d level %0d patch %0d", kind, level, patch), model_x, brute_x);
          expect_equal($sformatf("search y kind %0d level %0d patch %0d", kind, level, patch), model_y, brute_y);
    end
  endtask

  // KNOWN TRANSLATION
  // A shift by a multiple of four is exact at every level, so v = s wherever the patch stays inside.
  task automatic check_translation(int trials);
    qam_pyramid current;
    qam_pyramid reference;
    current = new();
    reference = new();
    for (int trial = 0; trial < trials; trial++) begin
      int shift_x;
      int shift_y;
      fill_l0(reference, 4, 0);
      shift_x = 4 * random.range(-5, 5);
      shift_y = 4 * random.range(-5, 5);
      shift_image(reference, current, shift_x, shift_y, 0);
      for (int patch = 0; patch < PATCHES; patch++) begin
        int vector_x [3];
        int vector_y [3];
        if (!candidate_valid(0, patch, shift_x, shift_y))
          continue;
        align_patch(current, reference, patch, 5, 3, 3, vector_x, vector_y);
        expect_equal($sformatf("translation x patch %0d", patch), vector_x[0], shift_x);
        expect_equal($sformatf("translation y patch %0d", patch), vector_y[0], shift_y);
      end
    end
  endtask

  // PYRAMID
  task automatic check_pyramid();
    qam_pyramid image;
    image = new();
    fill_l0(image, 0, 0);
    for (int index = 0; index < 256; index++) begin
        int x;
        int y;
        int total;
        x = index % 16;
        y = index / 16;
        total = 0;
        for (int dy = 0; dy < 4; dy++)
          for (int dx = 0; dx < 4; dx++)
            total += image.pixel[0][4 * y + dy][4 * x + dx];
        expect_equal($sformatf("L2 (%0d, %0d)", x, y), image.pixel[2][y][x], total);
      end
  endtask

  // ROUNDING
  task automatic check_rounding();
    for (int value = -58 * 14; value <= 58 * 14; value++) begin
      real quotient;
      int nearest;
      quotient = real'(value) / 15.0;
      nearest = int'($floor(quotient + 0.5));
      expect_equal($sformatf("round %0d / 15", value), round_over_15(value), nearest);
    end
  endtask

  // WARP BY SCATTER
  // Each set source pixel is pushed to every output pixel that reads it.
  task automatic check_warp(int blocks);
    qam_scene scene;
    qam_burst burst;
    int scatter [64][64];
    scene = new(32'd77 + blocks);
    scene.velocity_x = 20;
    scene.velocity_y = -9;
    scene.object_enable = 1;
    scene.object_velocity_x = -24;
    burst = new(blocks, 5, 3, 3);
    scene.make_frames(0, burst.frames(), burst.align_rows);
    burst.merge_rows = burst.align_rows;
    burst.compute();
    for (int index = 0; index < 4096; index++)
      scatter[index / 64][index % 64] = 0;
    for (int frame = 0; frame < burst.frames(); frame++)
      for (int p = 0; p < PATCHES; p++) begin
        int dx;
        int dy;
        burst.frame_vector(frame, p, dx, dy);
        for (int index = 0; index < 4096; index++) begin
            int sx;
            int sy;
            int x;
            int y;
            sx = index % 64;
            sy = index / 64;
            x = sx - dx;
            y = sy - dy;
            if (burst.merge_rows[64 * frame + sy][sx] && x >= 16 * (p % 4) && x < 16 * (p % 4) + 16
                && y >= 16 * (p / 4) && y < 16 * (p / 4) + 16)
              scatter[y][x]++;
          end
      end
    for (int index = 0; index < 4096; index++)
      expect_equal($sformatf("count (%0d, %0d) of %0d blocks", index % 64, index / 64, blocks),
                   burst.count[index / 64][index % 64], scatter[index / 64][index % 64]);
    for (int n = 1; n < blocks; n++)
      for (int p = 0; p < PATCHES; p++)
        $display("block %0d patch %2d vector (%0d, %0d)", n, p, burst.vector_x[n][p], burst.vector_y[n][p]);
  endtask

  // INTERPOLATION ENDPOINTS
  task automatic check_interpolation();
    qam_burst burst;
    burst = new(3, 5, 3, 3);
    for (int p = 0; p < PATCHES; p++) begin
      burst.vector_x[1][p] = 2 * p - 15;
      burst.vector_y[1][p] = 29 - p;
      burst.vector_x[2][p] = -29 + 3 * p;
      burst.vector_y[2][p] = 0;
    end
    for (int p = 0; p < PATCHES; p++) begin
      int dx;
      int dy;
      burst.frame_vector(7, p, dx, dy);
      expect_equal("frame 7", dx, 0);
      burst.frame_vector(22, p, dx, dy);
      expect_equal("frame 22", dx, burst.vector_x[1][p]);
      burst.frame_vector(44, p, dx, dy);
      expect_equal("frame 44", dx, burst.vector_x[2][p]);
      burst.frame_vector(30, p, dx, dy);
      expect_equal("frame 30", dx, burst.vector_x[1][p] + int'($floor(real'(burst.vector_x[2][p] - burst.vector_x[1][p]) * 8.0 / 15.0 + 0.5)));
    end
  endtask

  // FRAMING
  task automatic send_pass(qam_stream_model stream, qam_burst burst, bit merge, int cut_at);
    for (int beat = 0; beat < burst.frames() * BEATS_PER_FRAME; beat++) begin
      bit last;
      last = (beat % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
      if (beat == cut_at)
        last = 1;
      stream.take_beat(burst.align_rows[beat / 2][(beat % 2) * 32 +: 32], last, {merge, beat == 0}, 1, 5, 3, 3);
    end
  endtask

  task automatic check_framing();
    qam_stream_model stream;
    qam_scene scene;
    qam_burst burst;
    stream = new();
    scene = new(32'd5);
    burst = new(1, 5, 3, 3);
    scene.make_frames(0, 15, burst.align_rows);
    send_pass(stream, burst, 0, -1);
    send_pass(stream, burst, 1, -1);
    expect_equal("closed after a whole burst", stream.closed.size(), 1);
    expect_equal("whole burst not aborted", stream.closed[0].aborted, 0);
    for (int i = 0; i < 1024; i++)
      if (stream.closed[0].beat(i) != burst.beat(i) && burst.complete) begin
        expect_equal("framed counts", 1, 0);
        break;
      end
    send_pass(stream, burst, 0, 300);
    expect_equal("short frame aborts", stream.closed.size(), 2);
    expect_equal("short frame flagged", stream.closed[1].aborted, 1);
    expect_equal("frame error flag", stream.frame_error, 1);
    send_pass(stream, burst, 1, -1);
    expect_equal("merge dropped flag", stream.merge_dropped, 1);
    expect_equal("no tile for a dropped merge pass", stream.closed.size(), 2);
    send_pass(stream, burst, 0, -1);
    send_pass(stream, burst, 0, -1);
    expect_equal("new align pass aborts", stream.closed.size(), 3);
    send_pass(stream, burst, 1, -1);
    expect_equal("tile after recovery", stream.closed.size(), 4);
    expect_equal("tile after recovery complete", stream.closed[3].complete, 1);
  endtask

  initial begin
    int unsigned seed;
    errors = 0;
    checks = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    check_rounding();
    check_pyramid();
    check_interpolation();
    check_search(40);
    check_translation(10);
    check_warp(1);
    check_warp(4);
    check_framing();
    $display("model checks %0d, errors %0d", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
