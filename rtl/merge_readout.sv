// Accumulator buffer order and the merged output stream.
module merge_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // tile order
  input  logic         merge_begin,
  input  logic         merge_skip,
  input  logic         merge_abort,
  input  logic         burst_done,
  input  logic         merge_idle,
  output logic         merge_can_begin,
  output logic         alloc_buffer,

  // accumulator read port
  output logic         read_buffer,
  output logic         read_ce,
  output logic [5:0]   read_addr,
  input  logic [767:0] read_rdata,

  // merged output
  output logic [47:0]  m_axis_merge_tdata,
  output logic         m_axis_merge_tvalid,
  input  logic         m_axis_merge_tready,
  output logic         m_axis_merge_tlast,
  output logic         m_axis_merge_tuser
);

  // BUFFER STATE

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL
  } buffer_state_t;

  buffer_state_t [1:0] buffer_state;
  buffer_state_t [1:0] buffer_state_next;
  logic [1:0]          buffer_zero;
  logic                fill_buffer;
  logic                alloc_next;

  // READ SEQUENCE

  logic                reading;
  logic                tile_zero;
  logic [5:0]          row;
  logic [3:0]          beat;
  logic                start_tile;
  logic                produce;
  logic                tile_end;

  // OUTPUT PIPELINE

  logic                select_valid;
  logic [49:0]         select_data;    // {tuser, tlast, tdata}
  logic                select_ready;
  logic                select_move;
  logic                skid_valid;
  logic [49:0]         skid_data;
  logic                output_load;

  // TILE ORDER

  // Tiles leave in the order in which their merge passes begin or are skipped, alternating X and Y.
  always_comb begin
    buffer_state_next = buffer_state;
    alloc_next = alloc_buffer;
    if (burst_done || merge_abort) begin
      if (buffer_state[fill_buffer] == FILLING) begin
        buffer_state_next[fill_buffer] = FULL;
      end
    end
    if (merge_begin) begin
      buffer_state_next[alloc_buffer] = FILLING;
      alloc_next = !alloc_buffer;
    end else if (merge_skip) begin
      buffer_state_next[alloc_buffer] = FULL;
      alloc_next = !alloc_buffer;
    end
    if (tile_end) begin
      buffer_state_next[read_buffer] = FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= {FREE, FREE};
      buffer_zero <= '0;
      fill_buffer <= 1'b0;
      alloc_buffer <= 1'b0;
      merge_can_begin <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      alloc_buffer <= alloc_next;
      if (merge_abort && buffer_state[fill_buffer] == FILLING) begin
        buffer_zero[fill_buffer] <= 1'b1;
      end
      if (merge_begin) begin
        fill_buffer <= alloc_buffer;
        buffer_zero[alloc_buffer] <= 1'b0;
      end else if (merge_skip) begin
        buffer_zero[alloc_buffer] <= 1'b1;
      end
      merge_can_begin <= buffer_state_next[alloc_next] == FREE && merge_idle && !merge_begin;
    end
  end

  // READ SEQUENCE

  // Each row stays at the SRAM output for its 16 beats. The next row is read in the cycle that selects
  // beat 15, because the select register still samples the old row at that edge.
  assign select_ready = !skid_valid;
  assign select_move = select_valid && select_ready;
  assign produce = reading && (!select_valid || select_move);
  assign start_tile = !reading && buffer_state[read_buffer] == FULL;
  assign tile_end = produce && row == 6'd63 && beat == 4'd15;

  assign read_ce = (start_tile && !buffer_zero[read_buffer]) || (produce && !tile_zero && beat == 4'd15 && row != 6'd63);
  assign read_addr = start_tile ? 6'd0 : row + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      tile_zero <= 1'b0;
      row <= '0;
      beat <= '0;
      read_buffer <= 1'b0;
    end else if (start_tile) begin
      reading <= 1'b1;
      tile_zero <= buffer_zero[read_buffer];
      row <= '0;
      beat <= '0;
    end else if (produce) begin
      beat <= beat + 4'd1;
      if (beat == 4'd15) begin
        row <= row + 6'd1;
      end
      if (tile_end) begin
        reading <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  // BEAT SELECT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_data <= '0;
    end else begin
      if (produce) begin
        select_valid <= 1'b1;
        select_data[49] <= row == 6'd0 && beat == 4'd0;
        select_data[48] <= row == 6'd63 && beat == 4'd15;
        select_data[47:0] <= tile_zero ? 48'd0 : read_rdata[48 * beat +: 48];
      end else if (select_move) begin
        select_valid <= 1'b0;
      end
    end
  end

  // SKID AND PORT REGISTERS

  // The ready input drives only the load enables of the skid and port registers.
  assign output_load = !m_axis_merge_tvalid || m_axis_merge_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (select_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (select_move && !output_load) begin
      skid_data <= select_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      m_axis_merge_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_merge_tvalid <= skid_valid || select_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_merge_tdata <= '0;
      m_axis_merge_tlast <= 1'b0;
      m_axis_merge_tuser <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        {m_axis_merge_tuser, m_axis_merge_tlast, m_axis_merge_tdata} <= skid_data;
      end else if (select_move) begin
        {m_axis_merge_tuser, m_axis_merge_tlast, m_axis_merge_tdata} <= select_data;
      end
    end
  end

endmodule
