// Per-patch frame warp and accumulator read-modify-write of the merge pass.
module warp_accumulate #(
  parameter int FRAMES_PER_GROUP = 2    // frames per read-modify-write, 2 or 4
) (
  input  logic             clk,
  input  logic             clk_sum,         // gated by sum_load
  input  logic             rst_n,

  // merge context
  input  logic             merge_begin,
  input  logic [5:0]       merge_blocks,
  input  logic             merge_abort,
  input  logic             alloc_buffer,
  output logic             merge_idle,
  output logic             burst_done,

  // frame buffer
  input  logic [3:0]       frames_written,
  output logic [3:0]       frames_finished,
  output logic [3:0]       frame_read_enable,
  output logic [3:0][6:0]  frame_read_address,
  input  logic [3:0][63:0] frame_read_data,

  // interpolated vectors
  output logic             interp_request,
  output logic [9:0]       interp_frame,
  output logic [1:0]       interp_patch_row,
  input  logic             interp_valid,
  input  logic [63:0]      interp_vectors,

  // accumulator
  output logic             acc_buffer,
  output logic             acc_ce,
  output logic             acc_we,
  output logic [5:0]       acc_addr,
  output logic [767:0]     acc_wdata,
  input  logic [767:0]     acc_rdata,
  output logic             sum_load
);

  localparam int LANES = FRAMES_PER_GROUP;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // BURST STATE

  logic                  running;
  logic [9:0]            total_frames;
  logic [9:0]            group_frame;
  logic                  issue_finished;
  logic [9:0]            group_remaining;
  logic [LANES-1:0]      group_lanes;
  logic [3:0]            group_size;
  logic [3:0]            frames_ready;

  // VECTOR SETS

  logic [LANES-1:0][63:0] next_set;
  logic                   next_set_ready;
  logic [LANES-1:0][63:0] current_set;
  logic [9:0]             fetch_frame;
  logic [1:0]             fetch_row;
  logic [LANE_BITS:0]     fetch_lane;
  logic                   fetch_finished;
  logic                   request_outstanding;
  logic                   fetch_launch;
  logic [9:0]             fetch_remaining;
  logic                   fetch_last_lane;

  // ISSUE

  logic [5:0]            row;
  logic [1:0]            column;
  logic                  row_start_ok;
  logic                  issue_fire;
  logic                  take_set;
  logic                  group_end;

  // PIPELINE

  logic                  issue_valid;
  logic [5:0]            issue_row;
  logic [1:0]            issue_column;
  logic                  issue_first;
  logic [3:0]            issue_position;
  logic [LANES-1:0]      issue_lanes;

  logic                  address_valid;
  logic [5:0]            address_row;
  logic [1:0]            address_column;
  logic                  address_first;
  logic [3:0]            address_position;
  logic [LANES-1:0]      address_lanes;
  logic [LANES-1:0][5:0] address_shift;

  logic                  read_valid;
  logic [5:0]            read_row;
  logic [1:0]            read_column;
  logic                  read_first;
  logic [3:0]            read_position;
  logic [LANES-1:0]      read_lanes;
  logic [LANES-1:0][5:0] read_shift;

  logic                  increment_first;

  logic                  accumulate_valid;
  logic [5:0]            accumulate_row;

  logic [LANES-1:0][63:0]          lane_data;
  logic [15:0][COUNT_BITS-1:0]     segment_count;
  logic [63:0][COUNT_BITS-1:0]     increment;

  logic [3:0]            read_enable_next;
  logic [3:0][6:0]       read_address_next;

  // BURST CONTROL

  assign group_remaining = total_frames - group_frame;
  assign frames_ready = frames_written - frames_finished;

  always_comb begin
    group_size = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_lanes[lane] = group_remaining > 10'(lane);
      if (group_lanes[lane]) begin
        group_size = 4'(lane + 1);
      end
    end
  end

  // A group starts only once all its frames are in the buffer, and each patch row waits for its vectors.
  assign row_start_ok = (row[3:0] != 4'd0 || next_set_ready) && (row != 6'd0 || frames_ready >= group_size);
  assign issue_fire = running && !issue_finished && (column != 2'd0 || row_start_ok);
  assign take_set = issue_fire && column == 2'd0 && row[3:0] == 4'd0;
  assign group_end = issue_fire && column == 2'd3 && row == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      total_frames <= '0;
      group_frame <= '0;
      issue_finished <= 1'b0;
      row <= '0;
      column <= '0;
      frames_finished <= '0;
      acc_buffer <= 1'b0;
    end else if (merge_abort) begin
      running <= 1'b0;
      frames_finished <= frames_written;
    end else if (merge_begin && !running) begin
      running <= 1'b1;
      total_frames <= 10'(merge_blocks) * 10'd15;
      group_frame <= '0;
      issue_finished <= 1'b0;
      row <= '0;
      column <= '0;
      acc_buffer <= alloc_buffer;
    end else if (issue_fire) begin
      column <= column + 2'd1;
      if (column == 2'd3) begin
        row <= row + 6'd1;
      end
      if (group_end) begin
        frames_finished <= frames_finished + group_size;
        group_frame <= group_frame + 10'(LANES);
        if (group_remaining <= 10'(LANES)) begin
          issue_finished <= 1'b1;
        end
      end
    end else if (burst_done) begin
      running <= 1'b0;
    end
  end

  // Idle rises one cycle after the last state change, so that a group clock gated by it still gives the
  // frame buffer an edge to see the final frame count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_idle <= 1'b1;
      burst_done <= 1'b0;
    end else begin
      merge_idle <= !running && !merge_begin && !merge_abort && !burst_done;
      burst_done <= running && issue_finished && !burst_done && !merge_abort && !issue_valid
                    && !address_valid && !read_valid && !accumulate_valid && !acc_ce;
    end
  end

  // VECTOR FETCH

  assign fetch_remaining = total_frames - fetch_frame;
  assign fetch_launch = running && !fetch_finished && !next_set_ready && !request_outstanding;
  assign fetch_last_lane = (fetch_lane == (LANE_BITS + 1)'(LANES - 1)) || (fetch_remaining <= 10'(fetch_lane) + 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_set_ready <= 1'b0;
      fetch_frame <= '0;
      fetch_row <= '0;
      fetch_lane <= '0;
      fetch_finished <= 1'b0;
      request_outstanding <= 1'b0;
      interp_request <= 1'b0;
      interp_frame <= '0;
      interp_patch_row <= '0;
    end else if (merge_abort) begin
      next_set_ready <= 1'b0;
      request_outstanding <= 1'b0;
      interp_request <= 1'b0;
    end else if (merge_begin && !running) begin
      next_set_ready <= 1'b0;
      fetch_frame <= '0;
      fetch_row <= '0;
      fetch_lane <= '0;
      fetch_finished <= 1'b0;
      request_outstanding <= 1'b0;
      interp_request <= 1'b0;
    end else begin
      interp_request <= fetch_launch;
      if (fetch_launch) begin
        request_outstanding <= 1'b1;
        interp_frame <= fetch_frame + 10'(fetch_lane);
        interp_patch_row <= fetch_row;
      end
      if (take_set) begin
        next_set_ready <= 1'b0;
      end
      if (interp_valid && request_outstanding) begin
        request_outstanding <= 1'b0;
        if (fetch_last_lane) begin
          next_set_ready <= 1'b1;
          fetch_lane <= '0;
          fetch_row <= fetch_row + 2'd1;
          if (fetch_row == 2'd3) begin
            fetch_frame <= fetch_frame + 10'(LANES);
            if (fetch_remaining <= 10'(LANES)) begin
              fetch_finished <= 1'b1;
            end
          end
        end else begin
          fetch_lane <= fetch_lane + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (interp_valid && request_outstanding) begin
      next_set[fetch_lane[LANE_BITS-1:0]] <= interp_vectors;
    end
    if (take_set) begin
      current_set <= next_set;
    end
  end

  // ISSUE STAGE

  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_row <= row;
      issue_column <= column;
      issue_first <= group_frame == 10'd0;
      issue_position <= frames_finished;
      issue_lanes <= group_lanes;
    end
  end

  // ADDRESS STAGE

  // Lane l of a group holds the frame at position issue_position + l, in file (issue_position + l) mod 4.
  always_comb begin
    read_enable_next = '0;
    read_address_next = '0;
    for (int file = 0; file < 4; file++) begin
      logic [1:0] lane;
      logic       slot;
      logic [5:0] source_row;
      lane = 2'(file) - issue_position[1:0];
      slot = 1'((issue_position + 4'(lane)) >> 2);
      source_row = issue_row + current_set[lane[LANE_BITS-1:0]][16 * issue_column + 8 +: 6];
      if (issue_valid && (int'(lane) < LANES) && issue_lanes[lane[LANE_BITS-1:0]]) begin
        read_enable_next[file] = 1'b1;
        read_address_next[file] = {slot, source_row};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      frame_read_enable <= '0;
      address_valid <= 1'b0;
    end else begin
      frame_read_enable <= read_enable_next;
      address_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      frame_read_address <= read_address_next;
      address_row <= issue_row;
      address_column <= issue_column;
      address_first <= issue_first;
      address_position <= issue_position;
      address_lanes <= issue_lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        address_shift[lane] <= 6'({issue_column, 4'd0}) + current_set[lane][16 * issue_column +: 6];
      end
    end
  end

  // READ STAGE

  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      read_row <= address_row;
      read_column <= address_column;
      read_first <= address_first;
      read_position <= address_position;
      read_lanes <= address_lanes;
      read_shift <= address_shift;
    end
  end

  // SHIFT STAGE

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] file;
      file = 2'(read_position + 4'(lane));
      lane_data[lane] = frame_read_data[file] >> read_shift[lane];
      if (!read_lanes[lane]) begin
        lane_data[lane] = '0;
      end
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      segment_count[pixel] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        segment_count[pixel] = segment_count[pixel] + COUNT_BITS'(lane_data[lane][pixel]);
      end
    end
  end

  // Each segment is written through a constant select. A variable base reaches the netlist as a select
  // that starts below bit 0, which the simulator reads wrongly.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (read_column == 2'(segment)) begin
          increment[16 * segment +: 16] <= segment_count;
        end
      end
      increment_first <= read_first;
    end
  end

  // ACCUMULATE STAGE

  // A row is read in the cycle after its last segment is addressed, summed into a register while the
  // next row's segments are shifted, and written in the cycle after that, so every SRAM input comes from
  // a register. The read of the next row follows the write by at least two cycles, and a row is read
  // again only by the next group, 64 rows later. The first group of a burst writes without reading.
  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= read_valid && read_column == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_column == 2'd3) begin
      accumulate_row <= read_row;
    end
  end

  // The upper bits of a count are incremented beside the low add, and the low carry only selects, which
  // keeps the path from the SRAM output to the sum register short.
  function automatic logic [11:0] saturating_sum(input logic [11:0] count, input logic [COUNT_BITS-1:0] add);
    logic [COUNT_BITS:0]    low;
    logic [11-COUNT_BITS:0] high;
    low = {1'b0, count[COUNT_BITS-1:0]} + {1'b0, add};
    high = count[11:COUNT_BITS];
    if (!low[COUNT_BITS]) begin
      return {high, low[COUNT_BITS-1:0]};
    end
    if (&high) begin
      return 12'd4095;
    end
    return {high + 1'b1, low[COUNT_BITS-1:0]};
  endfunction

  // The sum register takes one row in four cycles, so its clock runs only in the cycles that load it.
  assign sum_load = accumulate_valid;

  always_ff @(posedge clk_sum) begin
    if (accumulate_valid) begin
      for (int pixel = 0; pixel < 64; pixel++) begin
        acc_wdata[12 * pixel +: 12] <= saturating_sum(increment_first ? 12'd0 : acc_rdata[12 * pixel +: 12],
                                                      increment[pixel]);
      end
    end
  end

  // WRITE STAGE

  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      acc_ce <= 1'b0;
      acc_we <= 1'b0;
    end else begin
      acc_ce <= (address_valid && address_column == 2'd3 && !address_first) || accumulate_valid;
      acc_we <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      acc_addr <= accumulate_row;
    end else if (address_valid && address_column == 2'd3) begin
      acc_addr <= address_row;
    end
  end

endmodule
