// Vector store writes and per-frame motion interpolation for the merge pass.
module vector_unit (
  input  logic         clk,
  input  logic         rst_n,

  // final vectors from the window fetch
  input  logic         align_begin_block,
  input  logic         align_abort,
  input  logic         vec_valid,
  input  logic [5:0]   vec_block,
  input  logic [3:0]   vec_patch,
  input  logic [7:0]   vec_dx,
  input  logic [7:0]   vec_dy,
  output logic         vectors_done,
  output logic [5:0]   vectors_done_block,

  // vector store port
  output logic         vs_req,
  output logic         vs_we,
  output logic [2:0]   vs_bank,
  output logic [5:0]   vs_addr,
  output logic [255:0] vs_wdata,
  input  logic         vs_grant,
  input  logic [255:0] vs_rdata,

  // merge context
  input  logic         merge_begin,
  input  logic [5:0]   merge_blocks,
  input  logic         merge_abort,
  input  logic         burst_done,

  // interpolation requests from the warp
  input  logic         interp_request,
  input  logic [9:0]   interp_frame,
  input  logic [1:0]   interp_patch_row,
  output logic         interp_valid,
  output logic [63:0]  interp_vectors,

  // clock gate
  output logic         busy
);

  // ASSEMBLY AND STORE WRITE

  logic        armed;
  logic [4:0]  vector_count;
  logic [5:0]  word_block;
  logic        write_pending;

  // VALID BITS AND MERGE CONTEXT

  logic [63:0] block_valid;     // indexed by the 6-bit block, 48 to 63 stay clear
  logic [47:0] needed_blocks;
  logic        context_active;
  logic        context_complete;
  logic [5:0]  context_last_block;
  logic        release_bits;
  logic        mask_load;       // the mask follows a new context in this cycle

  // PORT CONTROL

  logic        launch_write;
  logic        launch_read;
  logic        granted;
  logic        read_granted;
  logic        read_returned;
  logic        write_hold;

  // INTERPOLATION

  typedef enum logic [2:0] {
    IDLE,
    OFFSET,
    QUOTIENT,
    SPLIT,
    FETCH,
    ISSUE,
    DRAIN
  } interp_state_t;

  interp_state_t state;
  logic [9:0]  frame;
  logic [1:0]  patch_row;
  logic        before_first;
  logic [9:0]  frame_offset;
  logic [5:0]  frame_quotient;
  logic [5:0]  split_block;
  logic [3:0]  split_weight;
  logic [5:0]  low_block;
  logic [5:0]  high_block;
  logic [3:0]  weight;
  logic [63:0] low_slice;
  logic [63:0] high_slice;
  logic        low_tag_valid;
  logic [7:0]  low_tag;
  logic        high_tag_valid;
  logic [7:0]  high_tag;
  logic        low_hit;
  logic        high_hit;
  logic        read_high;    // the outstanding read fills the high slice
  logic [1:0]  issue_column;

  // arithmetic pipeline, component 0 is dx and 1 is dy
  logic             stage1_valid;
  logic [1:0]       stage1_column;
  logic [1:0][7:0]  stage1_base;
  logic [1:0][5:0]  stage1_delta;
  logic [1:0]       stage1_negative;
  logic             stage2_valid;
  logic [1:0]       stage2_column;
  logic [1:0][7:0]  stage2_base;
  logic [1:0][9:0]  stage2_scaled;
  logic [1:0]       stage2_negative;
  logic             stage3_valid;
  logic [1:0]       stage3_column;
  logic [1:0][7:0]  stage3_base;
  logic [1:0][5:0]  stage3_rounded;
  logic [1:0]       stage3_negative;
  logic             last_result;

  // Block n lives in bank n mod 6, word 56 + n div 6.
  function automatic logic [2:0] store_bank(input logic [5:0] block);
    store_bank = 3'(block % 6'd6);
  endfunction

  function automatic logic [5:0] store_word(input logic [5:0] block);
    store_word = 6'd56 + (block / 6'd6);
  endfunction

  // Multiplying by 4,370 / 65,536 gives the exact floor of value / 15 for every value below 960.
  function automatic logic [5:0] divide_by_15(input logic [9:0] value);
    logic [21:0] product;
    product = ({12'd0, value} << 12) + ({12'd0, value} << 8) + ({12'd0, value} << 4) + ({12'd0, value} << 1);
    divide_by_15 = 6'(product >> 16);
  endfunction

  // CONTEXT EVENTS

  assign release_bits = burst_done | merge_abort;
  assign context_complete = &(block_valid[47:0] | ~needed_blocks);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_active <= 1'b0;
      context_last_block <= '0;
    end else if (release_bits) begin
      context_active <= 1'b0;
    end else if (merge_begin) begin
      context_active <= 1'b1;
      context_last_block <= merge_blocks - 6'd1;
    end
  end

  // The mask follows one cycle after the context starts, and until then every write is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_load <= 1'b0;
    end else begin
      mask_load <= merge_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || release_bits || !context_active) begin
      needed_blocks <= '0;
    end else begin
      for (int n = 0; n < 48; n++) begin
        needed_blocks[n] <= (n >= 1) && (6'(n) <= context_last_block);
      end
    end
  end

  // ASSEMBLY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      vector_count <= '0;
      word_block <= '0;
      write_pending <= 1'b0;
    end else if (align_abort || merge_abort) begin
      armed <= 1'b0;
      vector_count <= '0;
      write_pending <= 1'b0;
    end else begin
      if (align_begin_block) begin
        armed <= 1'b1;
        vector_count <= '0;
      end else if (vec_valid && armed) begin
        word_block <= vec_block;
        vector_count <= vector_count + 5'd1;
        if (vector_count == 5'd15) begin
          armed <= 1'b0;
          write_pending <= 1'b1;
        end
      end
      if (granted && vs_we) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Every write to part of a word selects it by a loop constant. A part-select with a variable base is
  // netlisted as a select that can start below bit 0, and the simulator reads that select wrongly.
  always_ff @(posedge clk) begin
    if (vec_valid && armed) begin
      for (int patch = 0; patch < 16; patch++) begin
        if (vec_patch == 4'(patch)) begin
          vs_wdata[16 * patch +: 16] <= {vec_dy, vec_dx};
        end
      end
    end
  end

  // STORE PORT

  // A later burst must not overwrite a word that the warp of the current burst can still read.
  assign write_hold = block_valid[word_block] || (context_active && context_complete);
  assign launch_write = write_pending && !vs_req && !write_hold && !align_abort && !merge_abort;
  assign granted = vs_req && vs_grant;
  assign read_granted = granted && !vs_we;

  assign low_hit = low_tag_valid && (low_tag == {low_block, patch_row});
  assign high_hit = (weight == 4'd0) || (high_tag_valid && (high_tag == {high_block, patch_row}));
  assign launch_read = (state == FETCH) && !vs_req && !read_returned && !launch_write && !merge_abort
                       && ((!low_hit && (low_block != 6'd0) && block_valid[low_block])
                           || (low_hit && !high_hit && block_valid[high_block]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_req <= 1'b0;
      vs_we <= 1'b0;
      vs_bank <= '0;
      vs_addr <= '0;
    end else if (granted || merge_abort || (align_abort && vs_we)) begin
      vs_req <= 1'b0;
    end else if (launch_write) begin
      vs_req <= 1'b1;
      vs_we <= 1'b1;
      vs_bank <= store_bank(word_block);
      vs_addr <= store_word(word_block);
    end else if (launch_read) begin
      vs_req <= 1'b1;
      vs_we <= 1'b0;
      vs_bank <= low_hit ? store_bank(high_block) : store_bank(low_block);
      vs_addr <= low_hit ? store_word(high_block) : store_word(low_block);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      read_high <= 1'b0;
    end else begin
      read_returned <= read_granted && !merge_abort;
      if (launch_read) begin
        read_high <= low_hit;
      end
    end
  end

  // VALID BITS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= '0;
      vectors_done <= 1'b0;
      vectors_done_block <= '0;
    end else begin
      vectors_done <= 1'b0;
      if (release_bits || (align_abort && !context_active)) begin
        block_valid <= '0;
      end else if (granted && vs_we && !align_abort) begin
        block_valid[word_block] <= 1'b1;
        vectors_done <= 1'b1;
        vectors_done_block <= word_block;
      end
    end
  end

  // FRAME TO BLOCK PAIR

  always_comb begin
    split_block = frame_quotient;
    split_weight = 4'(frame_offset - 10'(frame_quotient) * 10'd15);
    if (before_first) begin
      split_block = 6'd0;
      split_weight = 4'd0;
    end else if (frame_quotient >= context_last_block) begin
      split_block = context_last_block;
      split_weight = 4'd0;
    end
  end

  // INTERPOLATION SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= '0;
      patch_row <= '0;
      before_first <= 1'b0;
      frame_offset <= '0;
      frame_quotient <= '0;
      low_block <= '0;
      high_block <= '0;
      weight <= '0;
      low_tag_valid <= 1'b0;
      low_tag <= '0;
      high_tag_valid <= 1'b0;
      high_tag <= '0;
      issue_column <= '0;
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= 1'b0;
      if (release_bits) begin
        low_tag_valid <= 1'b0;
        high_tag_valid <= 1'b0;
      end
      if (merge_abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (interp_request) begin
              frame <= interp_frame;
              patch_row <= interp_patch_row;
              state <= OFFSET;
            end
          end
          OFFSET: begin
            before_first <= (frame <= 10'd7);
            frame_offset <= frame - 10'd7;
            state <= QUOTIENT;
          end
          QUOTIENT: begin
            frame_quotient <= divide_by_15(frame_offset);
            state <= SPLIT;
          end
          SPLIT: begin
            low_block <= split_block;
            high_block <= (split_weight == 4'd0) ? split_block : split_block + 6'd1;
            weight <= split_weight;
            state <= FETCH;
          end
          FETCH: begin
            if (read_returned && read_high) begin
              high_tag_valid <= 1'b1;
              high_tag <= {high_block, patch_row};
            end else if (read_returned) begin
              low_tag_valid <= 1'b1;
              low_tag <= {low_block, patch_row};
            end else if (!low_hit && (low_block == 6'd0)) begin
              low_tag_valid <= 1'b1;
              low_tag <= {low_block, patch_row};
            end else if (low_hit && high_hit && !vs_req) begin
              issue_column <= 2'd0;
              state <= ISSUE;
            end
          end
          ISSUE: begin
            issue_column <= issue_column + 2'd1;
            if (issue_column == 2'd3) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (last_result) begin
              interp_valid <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // SLICE CAPTURE

  // The slices rotate by one vector in each issue cycle, so that patch column c is always in bits 15:0.
  // After four cycles they are back in place for the next request.
  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      if (read_returned && read_high) begin
        high_slice <= vs_rdata[64 * patch_row +: 64];
      end else if (read_returned) begin
        low_slice <= vs_rdata[64 * patch_row +: 64];
      end else if (!low_hit && (low_block == 6'd0)) begin
        low_slice <= '0;
      end
    end else if (state == ISSUE) begin
      low_slice <= {low_slice[15:0], low_slice[63:16]};
      high_slice <= {high_slice[15:0], high_slice[63:16]};
    end
  end

  // ARITHMETIC PIPELINE

  always_ff @(posedge clk) begin
    if (!rst_n || merge_abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      last_result <= 1'b0;
    end else begin
      stage1_valid <= state == ISSUE;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      last_result <= stage3_valid && (stage3_column == 2'd3);
    end
  end

  logic signed [1:0][8:0] low_value;
  logic signed [1:0][8:0] high_value;
  logic signed [1:0][8:0] rising;
  logic signed [1:0][8:0] falling;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      low_value[component] = 9'(signed'(low_slice[8 * component +: 8]));
      high_value[component] = 9'(signed'(high_slice[8 * component +: 8]));
      rising[component] = high_value[component] - low_value[component];
      falling[component] = low_value[component] - high_value[component];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      stage1_column <= issue_column;
      for (int component = 0; component < 2; component++) begin
        stage1_base[component] <= low_value[component][7:0];
        stage1_negative[component] <= (weight != 4'd0) && rising[component][8];
        if (weight == 4'd0) begin
          stage1_delta[component] <= 6'd0;
        end else if (rising[component][8]) begin
          stage1_delta[component] <= falling[component][5:0];
        end else begin
          stage1_delta[component] <= rising[component][5:0];
        end
      end
    end
    if (stage1_valid) begin
      stage2_column <= stage1_column;
      stage2_base <= stage1_base;
      stage2_negative <= stage1_negative;
      for (int component = 0; component < 2; component++) begin
        stage2_scaled[component] <= 10'(stage1_delta[component]) * 10'(weight) + 10'd7;
      end
    end
    if (stage2_valid) begin
      stage3_column <= stage2_column;
      stage3_base <= stage2_base;
      stage3_negative <= stage2_negative;
      for (int component = 0; component < 2; component++) begin
        stage3_rounded[component] <= divide_by_15(stage2_scaled[component]);
      end
    end
  end

  // CLOCK GATE
  // The unit's clock runs while any register here can change without an input event. The top adds the
  // input events and a pending reset.
  assign busy = mask_load | write_pending | vs_req | read_returned | vectors_done | interp_valid | (state != IDLE)
                | stage1_valid | stage2_valid | stage3_valid | last_result;

  // RESULT

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      for (int column = 0; column < 4; column++) begin
        if (stage3_column == 2'(column)) begin
          for (int component = 0; component < 2; component++) begin
            if (stage3_negative[component]) begin
              interp_vectors[16 * column + 8 * component +: 8] <= stage3_base[component] - 8'(stage3_rounded[component]);
            end else begin
              interp_vectors[16 * column + 8 * component +: 8] <= stage3_base[component] + 8'(stage3_rounded[component]);
            end
          end
        end
      end
    end
  end

endmodule
