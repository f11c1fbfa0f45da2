`timescale 1ns/1ps

package qam_model_pkg;

  localparam int FRAMES_PER_BLOCK = 15;
  localparam int MAX_BLOCKS = 48;
  localparam int BEATS_PER_FRAME = 128;
  localparam int TILE_BEATS = 1024;
  localparam int COUNT_MAX = 4095;
  localparam int PATCHES = 16;

  typedef bit [63:0] row_t;

  // LEVEL GEOMETRY
  function automatic int level_size(int level);
    return 64 >> level;
  endfunction

  function automatic int patch_size(int level);
    return 16 >> level;
  endfunction

  function automatic int window_reach(int level);
    return (level == 2) ? 5 : 3;
  endfunction

  function automatic int window_size(int level);
    return patch_size(level) + 2 * window_reach(level);
  endfunction

  function automatic int pixel_bits(int level);
    return (level == 0) ? 4 : (level == 1) ? 6 : 8;
  endfunction

  function automatic int patch_origin_x(int level, int patch);
    return patch_size(level) * (patch % 4);
  endfunction

  function automatic int patch_origin_y(int level, int patch);
    return patch_size(level) * (patch / 4);
  endfunction

  // ARITHMETIC
  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  // Nearest integer to value / 15; the quotient is never a half integer.
  function automatic int round_over_15(int value);
    return floor_div(2 * value + 15, 30);
  endfunction

  // RANDOM SOURCE
  // A private generator keeps stimulus identical across simulators and seeds.
  class qam_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // PYRAMID
  class qam_pyramid;
    int pixel [3][64][64];

    function void clear();
      for (int index = 0; index < 3 * 4096; index++)
        pixel[index / 4096][(index / 64) % 64][index % 64] = 0;
    endfunction

    function void add_row(int y, row_t row);
      for (int x = 0; x < 64; x++)
        pixel[0][y][x] += int'(row[x]);
    endfunction

    function void build_upper();
      for (int index = 0; index < 32 * 32 + 16 * 16; index++) begin
        int level;
        int x;
        int y;
        level = (index < 32 * 32) ? 1 : 2;
        x = (level == 1) ? index % 32 : (index - 32 * 32) % 16;
        y = (level == 1) ? index / 32 : (index - 32 * 32) / 16;
        pixel[level][y][x] = pixel[level-1][2*y][2*x] + pixel[level-1][2*y][2*x+1]
                           + pixel[level-1][2*y+1][2*x] + pixel[level-1][2*y+1][2*x+1];
      end
    endfunction

    function int at(int level, int x, int y);
      if (x < 0 || y < 0 || x >= level_size(level) || y >= level_size(level))
        return 0;
      return pixel[level][y][x];
    endfunction
  endclass

  // Block n of a burst from its rows, frame f row y at index 64 f + y.
  function automatic void build_block(ref row_t rows[$], input int block, input qam_pyramid image);
    image.clear();
    for (int frame = FRAMES_PER_BLOCK * block; frame < FRAMES_PER_BLOCK * (block + 1); frame++)
      for (int y = 0; y < 64; y++)
        image.add_row(y, rows[64 * frame + y]);
    image.build_upper();
  endfunction

  // ALIGNMENT
  function automatic bit candidate_valid(int level, int patch, int ux, int uy);
    int left;
    int top;
    int limit;
    left = patch_origin_x(level, patch) + ux;
    top = patch_origin_y(level, patch) + uy;
    limit = level_size(level) - patch_size(level);
    return (left >= 0) && (top >= 0) && (left <= limit) && (top <= limit);
  endfunction

  function automatic int patch_sad(qam_pyramid current, qam_pyramid reference, int level, int patch,
                                   int ux, int uy);
    int total;
    int x0;
    int y0;
    total = 0;
    x0 = patch_origin_x(level, patch);
    y0 = patch_origin_y(level, patch);
    for (int qy = y0; qy < y0 + patch_size(level); qy++)
      for (int qx = x0; qx < x0 + patch_size(level); qx++)
        total += abs_int(current.pixel[level][qy + uy][qx + ux] - reference.pixel[level][qy][qx]);
    return total;
  endfunction

  // One level of the search, raster order with j outer and i inner.
  function automatic void search_level(qam_pyramid current, qam_pyramid reference, int level, int patch,
                                       int radius, int centre_x, int centre_y,
                                       output int best_x, output int best_y);
    int best_sad;
    int best_norm;
    bit found;
    found = 0;
    best_sad = 0;
    best_norm = 0;
    best_x = centre_x;
    best_y = centre_y;
    for (int j = -radius; j <= radius; j++)
      for (int i = -radius; i <= radius; i++) begin
        int ux;
        int uy;
        int sad;
        int norm;
        ux = centre_x + i;
        uy = centre_y + j;
        if (candidate_valid(level, patch, ux, uy)) begin
          sad = patch_sad(current, reference, level, patch, ux, uy);
          norm = abs_int(ux) + abs_int(uy);
          if (!found || sad < best_sad || (sad == best_sad && norm < best_norm)) begin
            found = 1;
            best_sad = sad;
            best_norm = norm;
            best_x = ux;
            best_y = uy;
          end
        end
      end
    if (!found)
      $error("model: no valid candidate at level %0d patch %0d centre (%0d, %0d)",
             level, patch, centre_x, centre_y);
  endfunction

  // Coarse to fine; vector_x[level] and vector_y[level] hold each level's result.
  function automatic void align_patch(qam_pyramid current, qam_pyramid reference, int patch,
                                      int radius_l2, int radius_l1, int radius_l0,
                                      output int vector_x [3], output int vector_y [3]);
    int centre_x;
    int centre_y;
    search_level(current, reference, 2, patch, radius_l2, 0, 0, vector_x[2], vector_y[2]);
    centre_x = 2 * vector_x[2];
    centre_y = 2 * vector_y[2];
    search_level(current, reference, 1, patch, radius_l1, centre_x, centre_y, vector_x[1], vector_y[1]);
    centre_x = 2 * vector_x[1];
    centre_y = 2 * vector_y[1];
    search_level(current, reference, 0, patch, radius_l0, centre_x, centre_y, vector_x[0], vector_y[0]);
  endfunction

  // TILE BUS FORMATS
  function automatic bit [127:0] window_row(qam_pyramid current, int level, int patch,
                                            int centre_x, int centre_y, int row);
    bit [127:0] data;
    int bits;
    int image_y;
    data = '0;
    bits = pixel_bits(level);
    image_y = patch_origin_y(level, patch) + centre_y - window_reach(level) + row;
    for (int column = 0; column < window_size(level); column++) begin
      int image_x;
      int value;
      image_x = patch_origin_x(level, patch) + centre_x - window_reach(level) + column;
      value = current.at(level, image_x, image_y);
      for (int b = 0; b < bits; b++)
        data[column * bits + b] = value[b];
    end
    return data;
  endfunction

  function automatic int window_image_row(int level, int patch, int centre_y, int row);
    return patch_origin_y(level, patch) + centre_y - window_reach(level) + row;
  endfunction

  function automatic int patch_beats(int level);
    return (level == 2) ? 1 : (level == 1) ? 4 : 8;
  endfunction

  function automatic bit [127:0] patch_beat(qam_pyramid reference, int level, int patch, int beat);
    bit [127:0] data;
    int bits;
    data = '0;
    bits = pixel_bits(level);
    for (int row = 0; row < patch_size(level); row++) begin
      int base;
      if (level == 2) begin
        if (beat != 0)
          continue;
        base = 32 * row;
      end else begin
        if (row / 2 != beat)
          continue;
        base = 64 * (row % 2);
      end
      for (int column = 0; column < patch_size(level); column++) begin
        int value;
        value = reference.pixel[level][patch_origin_y(level, patch) + row][patch_origin_x(level, patch) + column];
        for (int b = 0; b < bits; b++)
          data[base + column * bits + b] = value[b];
      end
    end
    return data;
  endfunction

  // BURST
  class qam_burst;
    int blocks;
    int radius [3];
    bit aborted;
    bit complete;
    row_t align_rows [$];
    row_t merge_rows [$];
    int vector_x [MAX_BLOCKS][PATCHES];
    int vector_y [MAX_BLOCKS][PATCHES];
    int count [64][64];
    int serial;

    function new(int blocks_value, int radius_l2, int radius_l1, int radius_l0);
      blocks = blocks_value;
      radius[2] = radius_l2;
      radius[1] = radius_l1;
      radius[0] = radius_l0;
      aborted = 0;
      complete = 0;
      serial = 0;
      for (int index = 0; index < MAX_BLOCKS * PATCHES; index++) begin
        vector_x[index / PATCHES][index % PATCHES] = 0;
        vector_y[index / PATCHES][index % PATCHES] = 0;
      end
      for (int index = 0; index < 4096; index++)
        count[index / 64][index % 64] = 0;
    endfunction

    function int frames();
      return FRAMES_PER_BLOCK * blocks;
    endfunction

    function void compute_vectors();
      qam_pyramid reference;
      qam_pyramid current;
      int level_x [3];
      int level_y [3];
      reference = new();
      current = new();
      build_block(align_rows, 0, reference);
      for (int n = 1; n < blocks; n++) begin
        build_block(align_rows, n, current);
        for (int p = 0; p < PATCHES; p++) begin
          align_patch(current, reference, p, radius[2], radius[1], radius[0], level_x, level_y);
          vector_x[n][p] = level_x[0];
          vector_y[n][p] = level_y[0];
        end
      end
    endfunction

    function void frame_vector(int frame, int patch, output int dx, output int dy);
      int first;
      int last_centre;
      int a;
      int w;
      first = 7;
      last_centre = FRAMES_PER_BLOCK * (blocks - 1) + 7;
      if (frame <= first) begin
        dx = vector_x[0][patch];
        dy = vector_y[0][patch];
      end else if (frame >= last_centre) begin
        dx = vector_x[blocks-1][patch];
        dy = vector_y[blocks-1][patch];
      end else begin
        a = (frame - 7) / FRAMES_PER_BLOCK;
        w = (frame - 7) % FRAMES_PER_BLOCK;
        dx = vector_x[a][patch] + round_over_15((vector_x[a+1][patch] - vector_x[a][patch]) * w);
        dy = vector_y[a][patch] + round_over_15((vector_y[a+1][patch] - vector_y[a][patch]) * w);
      end
    endfunction

    function void compute_counts();
      int dx [PATCHES];
      int dy [PATCHES];
      for (int index = 0; index < 4096; index++)
        count[index / 64][index % 64] = 0;
      for (int frame = 0; frame < frames(); frame++) begin
        for (int p = 0; p < PATCHES; p++)
          frame_vector(frame, p, dx[p], dy[p]);
        for (int index = 0; index < 4096; index++) begin
            int p;
            int x;
            int y;
            int sx;
            int sy;
            x = index % 64;
            y = index / 64;
            p = 4 * (y / 16) + x / 16;
            sx = x + dx[p];
            sy = y + dy[p];
            if (sx < 0 || sy < 0 || sx > 63 || sy > 63)
              $error("model: frame %0d pixel (%0d, %0d) reads outside the tile", frame, x, y);
            else if (merge_rows[64 * frame + sy][sx] && count[y][x] < COUNT_MAX)
              count[y][x]++;
          end
      end
    endfunction

    function void compute();
      if (aborted)
        return;
      compute_vectors();
      compute_counts();
      complete = 1;
    endfunction

    function bit [47:0] beat(int index);
      bit [47:0] data;
      int y;
      int k;
      data = '0;
      if (aborted)
        return data;
      y = index / 16;
      k = index % 16;
      for (int i = 0; i < 4; i++)
        data[12 * i +: 12] = 12'(count[y][4 * k + i]);
      return data;
    endfunction
  endclass

  // STREAM FRAMING
  // Follows the accepted input beats and closes one burst per align pass that starts.
  typedef enum int {WAIT_ALIGN, ALIGN_PASS, WAIT_MERGE, MERGE_PASS} stream_state_e;

  class qam_stream_model;
    stream_state_e state;
    int beat_index;
    qam_burst current;
    qam_burst closed [$];
    bit frame_error;
    bit merge_dropped;
    bit aborted;
    int bursts_started;
    bit dropping_merge;

    function new();
      reset();
      frame_error = 0;
      merge_dropped = 0;
      aborted = 0;
      bursts_started = 0;
    endfunction

    // Pending bursts and flags die with the clk domain's reset.
    function void reset();
      state = WAIT_ALIGN;
      beat_index = 0;
      current = null;
      closed.delete();
      frame_error = 0;
      merge_dropped = 0;
      aborted = 0;
      dropping_merge = 0;
    endfunction

    function void abort_current();
      if (current != null) begin
        current.aborted = 1;
        closed.push_back(current);
        aborted = 1;
      end
      current = null;
    endfunction

    function void fail();
      frame_error = 1;
      abort_current();
      state = WAIT_ALIGN;
      dropping_merge = 0;
    endfunction

    function void store(bit [31:0] data, bit merge);
      int frame;
      int row;
      frame = beat_index / BEATS_PER_FRAME;
      row = (beat_index % BEATS_PER_FRAME) / 2;
      if (beat_index % 2 == 0) begin
        if (merge)
          current.merge_rows.push_back({32'b0, data});
        else
          current.align_rows.push_back({32'b0, data});
      end else begin
        if (merge)
          current.merge_rows[64 * frame + row][63:32] = data;
        else
          current.align_rows[64 * frame + row][63:32] = data;
      end
    endfunction

    function void take_beat(bit [31:0] data, bit last, bit [1:0] user,
                            int blocks, int radius_l2, int radius_l1, int radius_l0);
      bit expected_last;
      if (user == 2'b01) begin
        if (state != WAIT_ALIGN)
          fail();
        dropping_merge = 0;
        current = new(blocks, radius_l2, radius_l1, radius_l0);
        current.serial = bursts_started;
        bursts_started++;
        state = ALIGN_PASS;
        beat_index = 0;
      end

      case (state)
        WAIT_ALIGN: begin
          if (user == 2'b11 && !dropping_merge) begin
            merge_dropped = 1;
            dropping_merge = 1;
          end
          return;
        end
        WAIT_MERGE: begin
          if (user != 2'b11 || last) begin
            fail();
            if (user == 2'b11) begin
              merge_dropped = 1;
              dropping_merge = 1;
            end
            return;
          end
          state = MERGE_PASS;
          beat_index = 0;
        end
        default: begin
          expected_last = (beat_index % BEATS_PER_FRAME) == BEATS_PER_FRAME - 1;
          if (user[0] != (beat_index == 0) || user[1] != (state == MERGE_PASS) || last != expected_last) begin
            fail();
            if (user == 2'b11) begin
              merge_dropped = 1;
              dropping_merge = 1;
            end
            return;
          end
        end
      endcase

      store(data, state == MERGE_PASS);
      beat_index++;
      if (beat_index == current.frames() * BEATS_PER_FRAME) begin
        if (state == ALIGN_PASS) begin
          state = WAIT_MERGE;
        end else begin
          current.compute();
          closed.push_back(current);
          current = null;
          state = WAIT_ALIGN;
        end
      end
    endfunction
  endclass

  // SCENE
  // Binary frames of a textured plane under per-frame motion, with one object moving on its own.
  class qam_scene;
    localparam int PLANE = 160;
    qam_random random;
    int intensity [PLANE][PLANE];
    int object_intensity [32][32];
    int velocity_x;           // sixteenths of a pixel per frame
    int velocity_y;
    int object_velocity_x;
    int object_velocity_y;
    int object_x;
    int object_y;
    bit object_enable;
    int jitter;               // per-frame random offset in pixels, 0 for none
    int contrast;             // percent of full intensity range

    function new(int unsigned seed);
      random = new(seed);
      velocity_x = 0;
      velocity_y = 0;
      object_velocity_x = 0;
      object_velocity_y = 0;
      object_x = 20;
      object_y = 20;
      object_enable = 0;
      jitter = 0;
      contrast = 100;
      texture();
    endfunction

    function void texture();
      int coarse [PLANE/8][PLANE/8];
      for (int index = 0; index < (PLANE / 8) * (PLANE / 8); index++)
        coarse[index / (PLANE / 8)][index % (PLANE / 8)] = random.range(0, 200);
      for (int index = 0; index < PLANE * PLANE; index++)
        intensity[index / PLANE][index % PLANE] = coarse[index / PLANE / 8][index % PLANE / 8] + random.range(0, 55);
      for (int index = 0; index < 32 * 32; index++)
        object_intensity[index / 32][index % 32] = ((index % 32 / 4 + index / 32 / 4) % 2 == 0) ?
                                                   random.range(180, 255) : random.range(0, 60);
    endfunction

    function int wrap(int value);
      int result;
      result = value % PLANE;
      if (result < 0)
        result += PLANE;
      return result;
    endfunction

    function row_t frame_row(int frame, int y, int shift_x, int shift_y, int body_x, int body_y);
      row_t row;
      row = '0;
      for (int x = 0; x < 64; x++) begin
        int level;
        int local_x;
        int local_y;
        local_x = x - body_x;
        local_y = y - body_y;
        if (object_enable && local_x >= 0 && local_x < 24 && local_y >= 0 && local_y < 24)
          level = object_intensity[local_y][local_x];
        else
          level = intensity[wrap(y - shift_y + 48)][wrap(x - shift_x + 48)];
        level = level * contrast / 100;
        row[x] = int'(random.next() % 256) < level;
      end
      return row;
    endfunction

    function void make_frames(int first_frame, int frames, ref row_t rows[$]);
      int shift_x;
      int shift_y;
      int body_x;
      int body_y;
      shift_x = 0;
      shift_y = 0;
      body_x = 0;
      body_y = 0;
      for (int index = 0; index < 64 * frames; index++) begin
        int frame;
        frame = first_frame + index / 64;
        if (index % 64 == 0) begin
          shift_x = floor_div(velocity_x * frame, 16);
          shift_y = floor_div(velocity_y * frame, 16);
          if (jitter > 0) begin
            shift_x += random.range(-jitter, jitter);
            shift_y += random.range(-jitter, jitter);
          end
          body_x = object_x + floor_div(object_velocity_x * frame, 16);
          body_y = object_y + floor_div(object_velocity_y * frame, 16);
        end
        rows.push_back(frame_row(frame, index % 64, shift_x, shift_y, body_x, body_y));
      end
    endfunction
  endclass

endpackage
