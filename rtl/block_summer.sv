// Temporal block summer and pyramid build.
module block_summer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cancel,

  // rows of the align pass
  input  logic              row_valid,
  input  logic [63:0]       row_data,
  input  logic [5:0]        row_y,
  input  logic              row_first,      // frame 0 of the block
  input  logic              row_last,       // row 63 of frame 14
  input  logic [5:0]        row_block,

  // pyramid banks
  output logic [5:0]        summer_ce,
  output logic [5:0]        summer_we,
  output logic [5:0][5:0]   summer_addr,
  output logic [5:0][255:0] summer_wdata,
  input  logic [5:0][255:0] bank_rdata,

  output logic              pyramid_done,
  output logic [5:0]        pyramid_block,
  output logic              busy
);

  // L0 read, add and write stages
  logic        a_valid_q;
  logic [63:0] a_data_q;
  logic [5:0]  a_y_q;
  logic        a_first_q;
  logic        a_last_q;
  logic [1:0]  a_buffer_q;
  logic [5:0]  a_block_q;
  logic        b_valid_q;
  logic [63:0] b_data_q;
  logic [5:0]  b_y_q;
  logic        b_first_q;
  logic        b_last_q;
  logic [1:0]  b_buffer_q;
  logic [5:0]  b_block_q;
  logic        c_valid_q;
  logic [255:0] c_wdata_q;
  logic [5:0]  c_y_q;
  logic        c_last_q;
  logic [1:0]  c_buffer_q;
  logic [5:0]  c_block_q;
  logic [255:0] b_old;
  logic [255:0] rmw_rdata;
  logic [255:0] build_rdata0;
  logic [255:0] build_rdata1;
  logic [255:0] b_sum;

  // build sequencer
  logic        build_q;
  logic [1:0]  build_buffer_q;
  logic [5:0]  build_block_q;
  logic [5:0]  step_q;
  logic        slot_q;           // second cycle of a build step
  logic        slot_next;
  logic        issue_next;       // first cycle of the next step
  logic        build_next;
  logic [1:0]  build_buffer_next;
  logic [5:0]  step_next;
  logic [1:0]  group;            // of the next step
  logic [3:0]  phase;
  logic        build_read_next;
  logic        build_write_next;
  logic        build_to_a_next;
  logic [5:0]  build_addr_next;
  logic        l2_load_next;
  logic [1:0]  l2_index_next;
  logic [1:0]  build_source_next;
  logic        build_read;
  logic        build_to_a;       // read result goes to l1_a
  logic        l2_load;
  logic [1:0]  l2_index;
  logic        load_valid_q;
  logic        load_to_a_q;
  logic        sum_valid_q;
  logic        sum_to_a_q;
  logic [255:0] build_rdata0_q;
  logic [255:0] build_rdata1_q;
  logic [191:0] l1_a_q;
  logic [191:0] l1_b_q;
  logic [191:0] l1_next;
  logic [127:0] l2_next;
  logic [3:0][127:0] l2_q;

  // bank accesses of the next cycle
  logic        a_valid_next;
  logic        c_valid_next;
  logic [5:0]  ce_next;
  logic [5:0]  we_next;
  logic [5:0][5:0] addr_next;
  logic [5:0][1:0] source_next;
  logic [5:0][1:0] summer_source; // write data source per bank

  localparam logic [1:0] SOURCE_L0 = 2'd0;
  localparam logic [1:0] SOURCE_L1 = 2'd1;
  localparam logic [1:0] SOURCE_L2_PAIR = 2'd2;
  localparam logic [1:0] SOURCE_L2_LAST = 2'd3;

  function automatic logic [1:0] buffer_of(input logic [5:0] block);
    if (block == 6'd0) begin
      return 2'd0;
    end
    return block[0] ? 2'd1 : 2'd2;
  endfunction

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      a_data_q <= row_data;
      a_y_q <= row_y;
      a_first_q <= row_first;
      a_last_q <= row_last;
      a_buffer_q <= buffer_of(row_block);
      a_block_q <= row_block;
    end
  end

  // STAGE B
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      b_data_q <= a_data_q;
      b_y_q <= a_y_q;
      b_first_q <= a_first_q;
      b_last_q <= a_last_q;
      b_buffer_q <= a_buffer_q;
      b_block_q <= a_block_q;
    end
  end

  // READ DATA
  always_comb begin
    case (b_buffer_q)
      2'd1: rmw_rdata = b_y_q[0] ? bank_rdata[3] : bank_rdata[2];
      2'd2: rmw_rdata = b_y_q[0] ? bank_rdata[5] : bank_rdata[4];
      default: rmw_rdata = b_y_q[0] ? bank_rdata[1] : bank_rdata[0];
    endcase
    case (build_buffer_q)
      2'd1: begin
        build_rdata0 = bank_rdata[2];
        build_rdata1 = bank_rdata[3];
      end
      2'd2: begin
        build_rdata0 = bank_rdata[4];
        build_rdata1 = bank_rdata[5];
      end
      default: begin
        build_rdata0 = bank_rdata[0];
        build_rdata1 = bank_rdata[1];
      end
    endcase
  end

  // The first frame of a block writes without reading.
  assign b_old = b_first_q ? 256'd0 : rmw_rdata;

  always_comb begin
    for (int x = 0; x < 64; x++) begin
      b_sum[4*x +: 4] = b_old[4*x +: 4] + {3'd0, b_data_q[x]};
    end
  end

  // STAGE C
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      c_wdata_q <= b_sum;
      c_y_q <= b_y_q;
      c_last_q <= b_last_q;
      c_buffer_q <= b_buffer_q;
      c_block_q <= b_block_q;
    end
  end

  // BUILD SEQUENCE
  // Each step takes two cycles and issues its access in the first, so that the read data can be
  // registered beside the SRAMs before the L1 adders and every step keeps its distance to the next.
  // A group of four L2 rows takes 16 steps. L0 words are read into the two L1 registers, an L1 pair is
  // written after every second read, and two L2 words are written at the end. Each L2 word also carries
  // the L2 row two below it in bits 255:128, so that a patch's four L2 rows come from one read of each bank.
  // The step is decoded one cycle ahead into registers, so that the bank accesses leave as registers.
  always_comb begin
    build_next = build_q;
    build_buffer_next = build_buffer_q;
    step_next = step_q;
    slot_next = 1'b0;
    if (!rst_n || cancel) begin
      build_next = 1'b0;
      step_next = 6'd0;
    end else if (c_valid_q && c_last_q) begin
      build_next = 1'b1;
      build_buffer_next = c_buffer_q;
      step_next = 6'd0;
    end else if (build_q) begin
      build_next = !(step_q == 6'd63 && slot_q);
      step_next = slot_q ? step_q + 6'd1 : step_q;
      slot_next = ~slot_q;
    end
  end

  assign issue_next = build_next && !slot_next;

  always_ff @(posedge clk) begin
    build_q <= build_next;
    build_buffer_q <= build_buffer_next;
    step_q <= step_next;
    slot_q <= slot_next;
    if (rst_n && !cancel && c_valid_q && c_last_q) begin
      build_block_q <= c_block_q;
    end
  end

  assign group = step_next[5:4];
  assign phase = step_next[3:0];

  always_comb begin
    build_read_next = 1'b0;
    build_write_next = 1'b0;
    build_to_a_next = 1'b0;
    build_addr_next = 6'd0;
    l2_load_next = 1'b0;
    l2_index_next = 2'd0;
    build_source_next = SOURCE_L1;
    case (phase)
      4'd0, 4'd1, 4'd2: begin
        build_read_next = 1'b1;
        build_to_a_next = ~phase[0];
        build_addr_next = {1'b0, group, 1'b0, phase[1:0]};
      end
      4'd3: begin
        build_write_next = 1'b1;
        build_addr_next = {2'b10, group, 2'd0};
        l2_load_next = 1'b1;
        l2_index_next = 2'd0;
      end
      4'd4: begin
        build_read_next = 1'b1;
        build_addr_next = {1'b0, group, 3'd3};
      end
      4'd6: begin
        build_write_next = 1'b1;
        build_addr_next = {2'b10, group, 2'd1};
        l2_load_next = 1'b1;
        l2_index_next = 2'd1;
      end
      4'd7, 4'd8, 4'd9: begin
        build_read_next = 1'b1;
        build_to_a_next = phase[0];
        build_addr_next = {1'b0, group, phase[2:0] - 3'd3};
      end
      4'd10: begin
        build_write_next = 1'b1;
        build_addr_next = {2'b10, group, 2'd2};
        l2_load_next = 1'b1;
        l2_index_next = 2'd2;
      end
      4'd11: begin
        build_read_next = 1'b1;
        build_addr_next = {1'b0, group, 3'd7};
      end
      4'd13: begin
        build_write_next = 1'b1;
        build_addr_next = {2'b10, group, 2'd3};
        l2_load_next = 1'b1;
        l2_index_next = 2'd3;
      end
      4'd14: begin
        build_write_next = 1'b1;
        build_addr_next = {3'b110, group, 1'b0};
        build_source_next = SOURCE_L2_PAIR;
      end
      4'd15: begin
        build_write_next = 1'b1;
        build_addr_next = {3'b110, group, 1'b1};
        build_source_next = SOURCE_L2_LAST;
      end
      default: begin
      end
    endcase
    if (!issue_next) begin
      build_read_next = 1'b0;
      build_write_next = 1'b0;
      l2_load_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    build_read <= build_read_next;
    build_to_a <= build_to_a_next;
    l2_load <= l2_load_next;
    l2_index <= l2_index_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pyramid_done <= 1'b0;
      pyramid_block <= 6'd0;
    end else begin
      pyramid_done <= build_q && (step_q == 6'd63) && slot_q;
      pyramid_block <= build_block_q;
    end
  end

  // L1 AND L2 SUMS
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= build_q && build_read;
    end
  end

  always_ff @(posedge clk) begin
    load_to_a_q <= build_to_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= load_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_to_a_q <= load_to_a_q;
    if (load_valid_q) begin
      build_rdata0_q <= build_rdata0;
      build_rdata1_q <= build_rdata1;
    end
  end

  always_comb begin
    for (int x = 0; x < 32; x++) begin
      l1_next[6*x +: 6] = {2'd0, build_rdata0_q[8*x +: 4]}
                        + {2'd0, build_rdata0_q[8*x+4 +: 4]}
                        + {2'd0, build_rdata1_q[8*x +: 4]}
                        + {2'd0, build_rdata1_q[8*x+4 +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q && sum_to_a_q) begin
      l1_a_q <= l1_next;
    end
    if (sum_valid_q && !sum_to_a_q) begin
      l1_b_q <= l1_next;
    end
  end

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      l2_next[8*x +: 8] = {2'd0, l1_a_q[12*x +: 6]}
                        + {2'd0, l1_a_q[12*x+6 +: 6]}
                        + {2'd0, l1_b_q[12*x +: 6]}
                        + {2'd0, l1_b_q[12*x+6 +: 6]};
    end
  end

  always_ff @(posedge clk) begin
    if (build_q && l2_load) begin
      l2_q[l2_index] <= l2_next;
    end
  end

  // BANK ACCESSES
  // The L0 pipeline and the build always work on different buffers. Each access is decided a cycle ahead
  // from the stage registers' inputs and leaves from registers, with a write data source per bank.
  assign a_valid_next = rst_n && !cancel && row_valid;
  assign c_valid_next = rst_n && !cancel && b_valid_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      ce_next[b] = 1'b0;
      we_next[b] = 1'b0;
      addr_next[b] = 6'd0;
      source_next[b] = SOURCE_L0;
      if (c_valid_next && {b_buffer_q, b_y_q[0]} == b[2:0]) begin
        ce_next[b] = 1'b1;
        we_next[b] = 1'b1;
        addr_next[b] = {1'b0, b_y_q[5:1]};
      end else if (a_valid_next && !row_first && {buffer_of(row_block), row_y[0]} == b[2:0]) begin
        ce_next[b] = 1'b1;
        addr_next[b] = {1'b0, row_y[5:1]};
      end else if (build_next && (build_read_next || build_write_next) && build_buffer_next == b[2:1]) begin
        ce_next[b] = 1'b1;
        we_next[b] = build_write_next;
        addr_next[b] = build_addr_next;
        source_next[b] = build_source_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    summer_ce <= ce_next;
    summer_we <= we_next;
    summer_addr <= addr_next;
    summer_source <= source_next;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      case (summer_source[b])
        SOURCE_L1: summer_wdata[b] = {64'd0, b[0] ? l1_b_q : l1_a_q};
        SOURCE_L2_PAIR: summer_wdata[b] = b[0] ? {l2_q[3], l2_q[1]} : {l2_q[2], l2_q[0]};
        SOURCE_L2_LAST: summer_wdata[b] = {128'd0, b[0] ? l2_q[3] : l2_q[2]};
        default: summer_wdata[b] = c_wdata_q;
      endcase
    end
  end

  assign busy = a_valid_q | b_valid_q | c_valid_q | build_q | pyramid_done;

endmodule
