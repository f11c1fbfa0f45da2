// Register ring node with the configuration and status registers of the engine.
module ring_node (
  input  logic        clk,                    // ring clock, or clk in test mode
  input  logic        rst_n,
  input  logic        rst_early_n,            // second reset stage, for the handshake flops

  // UPSTREAM HOP
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hops,
  input  logic [3:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,

  // DOWNSTREAM HOP
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hops,
  output logic [3:0]  ring_out_addr,
  output logic [15:0] ring_out_data,

  // STAGED SETTINGS AND STATUS
  output logic        commit,                 // COMMIT written in this cycle
  output logic [5:0]  staged_blocks,
  output logic [2:0]  staged_radius_l2,
  output logic [1:0]  staged_radius_l1,
  output logic [1:0]  staged_radius_l0,
  output logic [4:0]  status_clear,           // handoff, align, aborted, merge dropped, frame error
  input  logic        commit_pending,
  input  logic [3:0]  status_flags,           // loaded, aborted, merge dropped, frame error
  input  logic [15:0] status_align_cycles,
  input  logic [3:0]  status_handoff_cycles
);

  localparam logic [3:0] ADDR_CONTROL = 4'h0;
  localparam logic [3:0] ADDR_BURST_BLOCKS = 4'h1;
  localparam logic [3:0] ADDR_SEARCH_RADIUS = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h3;
  localparam logic [3:0] ADDR_ALIGN_CYCLES = 4'h4;
  localparam logic [3:0] ADDR_HANDOFF_CYCLES = 4'h5;

  logic        accept;
  logic        execute;
  logic        drain;
  logic        target;
  logic        write_access;
  logic        blocks_in_range;
  logic        radius_in_range;
  logic        refused_write;
  logic [15:0] read_data;
  logic        next_done;
  logic [3:0]  next_hops;
  logic [15:0] next_data;

  logic        refused_q;

  logic        in_valid_q;                    // input port register
  logic        in_write_q;
  logic        in_done_q;
  logic [3:0]  in_hops_q;
  logic [3:0]  in_addr_q;
  logic [15:0] in_data_q;
  logic        in_skid_valid_q;               // input skid register
  logic        in_skid_write_q;
  logic        in_skid_done_q;
  logic [3:0]  in_skid_hops_q;
  logic [3:0]  in_skid_addr_q;
  logic [15:0] in_skid_data_q;
  logic        out_skid_valid_q;              // output skid register
  logic        out_skid_write_q;
  logic        out_skid_done_q;
  logic [3:0]  out_skid_hops_q;
  logic [3:0]  out_skid_addr_q;
  logic [15:0] out_skid_data_q;

  // HANDSHAKE
  // Each hop has a port register and a skid register. The access executes
  // between them, from the input port register into the output stage, and
  // only when the output skid is empty, so no port reaches the registers.
  assign accept = ring_in_valid & ring_in_ready;
  assign execute = in_valid_q & ~out_skid_valid_q;
  assign drain = ring_out_valid & ring_out_ready;

  // EXECUTION
  assign target = ~in_done_q & (in_hops_q == 4'd0);
  assign write_access = execute & target & in_write_q;

  assign blocks_in_range = (in_data_q[5:0] >= 6'd1) && (in_data_q[5:0] <= 6'd48);
  assign radius_in_range = in_data_q[2:0] <= 3'd5;

  always_comb begin
    refused_write = 1'b0;
    if (write_access && in_addr_q == ADDR_BURST_BLOCKS) begin
      refused_write = ~blocks_in_range;
    end
    if (write_access && in_addr_q == ADDR_SEARCH_RADIUS) begin
      refused_write = ~radius_in_range;
    end
  end

  assign commit = write_access & (in_addr_q == ADDR_CONTROL) & in_data_q[0];

  always_comb begin
    status_clear = 5'b0;
    if (write_access && in_addr_q == ADDR_STATUS) begin
      status_clear[2:0] = in_data_q[2:0];
    end
    if (write_access && in_addr_q == ADDR_ALIGN_CYCLES) begin
      status_clear[3] = in_data_q != 16'd0;
    end
    if (write_access && in_addr_q == ADDR_HANDOFF_CYCLES) begin
      status_clear[4] = in_data_q != 16'd0;
    end
  end

  // Read data
  always_comb begin
    read_data = 16'd0;
    case (in_addr_q)
      ADDR_BURST_BLOCKS: read_data[5:0] = staged_blocks;
      ADDR_SEARCH_RADIUS: read_data = {6'd0, staged_radius_l0, 2'd0, staged_radius_l1, 1'b0, staged_radius_l2};
      ADDR_STATUS: read_data[5:0] = {status_flags[3], commit_pending, refused_q, status_flags[2:0]};
      ADDR_ALIGN_CYCLES: read_data = status_align_cycles;
      ADDR_HANDOFF_CYCLES: read_data[3:0] = status_handoff_cycles;
      default: read_data = 16'd0;
    endcase
  end

  // Access as it leaves the node
  always_comb begin
    next_done = in_done_q;
    next_hops = in_hops_q;
    next_data = in_data_q;
    if (target) begin
      next_done = 1'b1;
    end
    if (target && !in_write_q) begin
      next_data = read_data;
    end
    if (!in_done_q && in_hops_q != 4'd0) begin
      next_hops = in_hops_q - 4'd1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_blocks <= 6'd4;
      staged_radius_l2 <= 3'd5;
      staged_radius_l1 <= 2'd3;
      staged_radius_l0 <= 2'd3;
    end else if (write_access && !refused_write) begin
      if (in_addr_q == ADDR_BURST_BLOCKS) begin
        staged_blocks <= in_data_q[5:0];
      end
      if (in_addr_q == ADDR_SEARCH_RADIUS) begin
        staged_radius_l2 <= in_data_q[2:0];
        staged_radius_l1 <= in_data_q[5:4];
        staged_radius_l0 <= in_data_q[9:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (refused_write) begin
      refused_q <= 1'b1;
    end else if (write_access && in_addr_q == ADDR_STATUS && in_data_q[3]) begin
      refused_q <= 1'b0;
    end
  end

  // INPUT HOP
  // ring_in_ready is high exactly when the input skid is empty.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      in_valid_q <= 1'b0;
      in_skid_valid_q <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      if (execute || !in_valid_q) begin
        in_valid_q <= in_skid_valid_q | accept;
      end
      if (execute) begin
        in_skid_valid_q <= 1'b0;
      end else if (in_valid_q && accept) begin
        in_skid_valid_q <= 1'b1;
      end
      ring_in_ready <= execute | (~in_skid_valid_q & ~(in_valid_q & accept));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_write_q <= 1'b0;
      in_done_q <= 1'b0;
      in_hops_q <= 4'd0;
      in_addr_q <= 4'd0;
      in_data_q <= 16'd0;
    end else if (execute && in_skid_valid_q) begin
      in_write_q <= in_skid_write_q;
      in_done_q <= in_skid_done_q;
      in_hops_q <= in_skid_hops_q;
      in_addr_q <= in_skid_addr_q;
      in_data_q <= in_skid_data_q;
    end else if ((execute || !in_valid_q) && accept) begin
      in_write_q <= ring_in_write;
      in_done_q <= ring_in_done;
      in_hops_q <= ring_in_hops;
      in_addr_q <= ring_in_addr;
      in_data_q <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_skid_write_q <= 1'b0;
      in_skid_done_q <= 1'b0;
      in_skid_hops_q <= 4'd0;
      in_skid_addr_q <= 4'd0;
      in_skid_data_q <= 16'd0;
    end else if (in_valid_q && !execute && accept) begin
      in_skid_write_q <= ring_in_write;
      in_skid_done_q <= ring_in_done;
      in_skid_hops_q <= ring_in_hops;
      in_skid_addr_q <= ring_in_addr;
      in_skid_data_q <= ring_in_data;
    end
  end

  // OUTPUT HOP
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ring_out_valid <= 1'b0;
      out_skid_valid_q <= 1'b0;
    end else begin
      if (drain || !ring_out_valid) begin
        ring_out_valid <= out_skid_valid_q | execute;
      end
      if (drain) begin
        out_skid_valid_q <= 1'b0;
      end else if (ring_out_valid && execute) begin
        out_skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hops <= 4'd0;
      ring_out_addr <= 4'd0;
      ring_out_data <= 16'd0;
    end else if (drain && out_skid_valid_q) begin
      ring_out_write <= out_skid_write_q;
      ring_out_done <= out_skid_done_q;
      ring_out_hops <= out_skid_hops_q;
      ring_out_addr <= out_skid_addr_q;
      ring_out_data <= out_skid_data_q;
    end else if ((drain || !ring_out_valid) && execute) begin
      ring_out_write <= in_write_q;
      ring_out_done <= next_done;
      ring_out_hops <= next_hops;
      ring_out_addr <= in_addr_q;
      ring_out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_skid_write_q <= 1'b0;
      out_skid_done_q <= 1'b0;
      out_skid_hops_q <= 4'd0;
      out_skid_addr_q <= 4'd0;
      out_skid_data_q <= 16'd0;
    end else if (ring_out_valid && !drain && execute) begin
      out_skid_write_q <= in_write_q;
      out_skid_done_q <= next_done;
      out_skid_hops_q <= next_hops;
      out_skid_addr_q <= in_addr_q;
      out_skid_data_q <= next_data;
    end
  end

endmodule
