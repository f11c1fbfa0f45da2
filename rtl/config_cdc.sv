// Crossings between the register ring domain and the clk domain.
module config_cdc (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_early_n,       // second reset stage, for the request flops
  input  logic        ring_rst_pin_n,         // reset pin, before the ring domain's synchronizer
  input  logic        commit,
  input  logic [5:0]  staged_blocks,
  input  logic [2:0]  staged_radius_l2,
  input  logic [1:0]  staged_radius_l1,
  input  logic [1:0]  staged_radius_l0,
  input  logic [4:0]  status_clear,           // handoff, align, aborted, merge dropped, frame error
  output logic        commit_pending,
  output logic [3:0]  status_flags,           // loaded, aborted, merge dropped, frame error
  output logic [15:0] status_align_cycles,
  output logic [3:0]  status_handoff_cycles,

  // CLK DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic [5:0]  cfg_blocks,
  output logic [2:0]  cfg_radius_l2,
  output logic [1:0]  cfg_radius_l1,
  output logic [1:0]  cfg_radius_l0,
  output logic        cfg_loaded,
  input  logic [2:0]  status_set,             // aborted, merge dropped, frame error
  input  logic [15:0] align_cycles,
  input  logic        align_cycles_valid,
  input  logic [3:0]  handoff_cycles,
  input  logic        handoff_cycles_valid
);

  // Both transfers are four-phase level handshakes on held data.
  //
  // ring to clk  commit_request_q   synchronizer
  //              transfer_*         qualified by the synchronized request
  //              status_request_q   synchronizer
  //              clear_transfer_q   qualified by the synchronized request
  //              ring_rst_n pin     synchronizer, gates both takes
  // clk to ring  commit_ack_q       synchronizer
  //              cfg_loaded         synchronizer
  //              status_ack_q       synchronizer
  //              snapshot_q         qualified by the synchronized acknowledge
  //
  // Held data takes no reset and changes only when its side starts a new
  // transfer, so a reset on either side never changes data that the other
  // side may still sample. The synchronizers take no reset either, so that a
  // reset of the receiving side cannot make a held level look as if it fell.
  // Each chain still flushes to a known value, because every request is reset
  // in its own domain and every acknowledge falls with its request.

  logic        commit_ack_sync;
  logic        loaded_sync;
  logic        status_ack_sync;
  logic        commit_request_sync;
  logic        status_request_sync;
  logic        ring_out_of_reset;

  logic        commit_start;
  logic        status_start;
  logic        status_capture;
  logic [4:0]  unsent_clear;

  logic [5:0]  committed_blocks_q;
  logic [2:0]  committed_radius_l2_q;
  logic [1:0]  committed_radius_l1_q;
  logic [1:0]  committed_radius_l0_q;
  logic        commit_wanted_q;
  logic        commit_in_flight_q;
  logic        commit_request_q;
  logic [5:0]  transfer_blocks_q;
  logic [2:0]  transfer_radius_l2_q;
  logic [1:0]  transfer_radius_l1_q;
  logic [1:0]  transfer_radius_l0_q;
  logic        status_request_q;
  logic [4:0]  clear_pending_q;
  logic [4:0]  clear_transfer_q;

  logic        commit_take;
  logic        commit_ack_q;
  logic        status_take;
  logic        status_ack_q;
  logic [4:0]  take_clear;
  logic [2:0]  flags_next;
  logic [15:0] align_base;
  logic [15:0] align_next;
  logic [3:0]  handoff_base;
  logic [3:0]  handoff_next;
  logic [2:0]  flags_q;
  logic [15:0] align_max_q;
  logic [3:0]  handoff_max_q;
  logic [23:0] snapshot_q;

  // SYNCHRONIZERS INTO THE RING DOMAIN
  sync_cell #(.WIDTH(1), .STAGES(2)) u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (commit_ack_q),
    .q     (commit_ack_sync)
  );

  sync_cell #(.WIDTH(1), .STAGES(2)) u_loaded_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cfg_loaded),
    .q     (loaded_sync)
  );

  sync_cell #(.WIDTH(1), .STAGES(2)) u_status_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  // SYNCHRONIZERS INTO THE CLK DOMAIN
  sync_cell #(.WIDTH(1), .STAGES(3)) u_commit_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_request_q),
    .q     (commit_request_sync)
  );

  sync_cell #(.WIDTH(1), .STAGES(3)) u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request_q),
    .q     (status_request_sync)
  );

  // Until ring_clk has run with its reset low, the ring flops hold their power-up state, requests included.
  // The clk side therefore takes no transfer while the ring reset pin, seen through its own synchronizer, is low.
  sync_cell #(.WIDTH(1), .STAGES(3)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_pin_n),
    .q     (ring_out_of_reset)
  );

  // COMMITTED SET, RING SIDE
  // A commit during a transfer is kept in commit_wanted_q and sent when the
  // transfer ends. A clk domain that has lost its set (cfg_loaded low) gets
  // the committed set without a commit.
  assign commit_start = ring_rst_n & ~commit & ~commit_request_q & ~commit_ack_sync & (commit_wanted_q | ~loaded_sync);
  assign commit_pending = commit_wanted_q | commit_in_flight_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_blocks_q <= 6'd4;
      committed_radius_l2_q <= 3'd5;
      committed_radius_l1_q <= 2'd3;
      committed_radius_l0_q <= 2'd3;
    end else if (commit) begin
      committed_blocks_q <= staged_blocks;
      committed_radius_l2_q <= staged_radius_l2;
      committed_radius_l1_q <= staged_radius_l1;
      committed_radius_l0_q <= staged_radius_l0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_wanted_q <= 1'b0;
    end else if (commit) begin
      commit_wanted_q <= 1'b1;
    end else if (commit_start) begin
      commit_wanted_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_in_flight_q <= 1'b0;
    end else if (commit_start) begin
      commit_in_flight_q <= commit_wanted_q;
    end else if (commit_request_q && commit_ack_sync) begin
      commit_in_flight_q <= 1'b0;
    end
  end

  // The request drops from the second reset stage, so a transfer that the clk
  // domain has not taken is withdrawn before the rest of the node resets.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_early_n) begin
      commit_request_q <= 1'b0;
    end else if (commit_start) begin
      commit_request_q <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_request_q <= 1'b0;
    end
  end

  // Held data, no reset
  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      transfer_blocks_q <= committed_blocks_q;
      transfer_radius_l2_q <= committed_radius_l2_q;
      transfer_radius_l1_q <= committed_radius_l1_q;
      transfer_radius_l0_q <= committed_radius_l0_q;
    end
  end

  // COMMITTED SET, CLK SIDE
  // Under either reset the acknowledge can fall but never rise, so a request
  // already taken completes and a new one waits until both resets end.
  assign commit_take = rst_n & ring_out_of_reset & commit_request_sync & ~commit_ack_q;

  always_ff @(posedge clk) begin
    commit_ack_q <= commit_take | (commit_ack_q & commit_request_sync);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_blocks <= 6'd4;
      cfg_radius_l2 <= 3'd5;
      cfg_radius_l1 <= 2'd3;
      cfg_radius_l0 <= 2'd3;
      cfg_loaded <= 1'b0;
    end else if (commit_take) begin
      cfg_blocks <= transfer_blocks_q;
      cfg_radius_l2 <= transfer_radius_l2_q;
      cfg_radius_l1 <= transfer_radius_l1_q;
      cfg_radius_l0 <= transfer_radius_l0_q;
      cfg_loaded <= 1'b1;
    end
  end

  // STATUS, RING SIDE
  // The ring domain asks for a new snapshot as soon as the last handshake has
  // finished, and carries the W1C clears that have arrived since the last one.
  assign status_start = ring_rst_n & ~status_request_q & ~status_ack_sync;
  assign status_capture = status_request_q & status_ack_sync;
  assign unsent_clear = clear_pending_q | status_clear;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_early_n) begin
      status_request_q <= 1'b0;
    end else if (status_start) begin
      status_request_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_request_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_pending_q <= 5'd0;
    end else if (status_start) begin
      clear_pending_q <= 5'd0;
    end else begin
      clear_pending_q <= unsent_clear;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_start) begin
      clear_transfer_q <= unsent_clear;
    end
  end

  // A snapshot taken before a clear reached the clk domain is masked by that clear.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_flags <= 4'd0;
      status_align_cycles <= 16'd0;
      status_handoff_cycles <= 4'd0;
    end else if (status_capture) begin
      status_flags <= {snapshot_q[3], snapshot_q[2:0] & ~unsent_clear[2:0]};
      status_align_cycles <= unsent_clear[3] ? 16'd0 : snapshot_q[19:4];
      status_handoff_cycles <= unsent_clear[4] ? 4'd0 : snapshot_q[23:20];
    end else begin
      status_flags[2:0] <= status_flags[2:0] & ~status_clear[2:0];
      status_align_cycles <= status_clear[3] ? 16'd0 : status_align_cycles;
      status_handoff_cycles <= status_clear[4] ? 4'd0 : status_handoff_cycles;
    end
  end

  // STATUS, CLK SIDE
  assign status_take = rst_n & ring_out_of_reset & status_request_sync & ~status_ack_q;
  assign take_clear = status_take ? clear_transfer_q : 5'd0;

  always_ff @(posedge clk) begin
    status_ack_q <= status_take | (status_ack_q & status_request_sync);
  end

  always_comb begin
    flags_next = (flags_q & ~take_clear[2:0]) | status_set;
    align_base = take_clear[3] ? 16'd0 : align_max_q;
    align_next = align_base;
    if (align_cycles_valid && align_cycles > align_base) begin
      align_next = align_cycles;
    end
    handoff_base = take_clear[4] ? 4'd0 : handoff_max_q;
    handoff_next = handoff_base;
    if (handoff_cycles_valid && handoff_cycles > handoff_base) begin
      handoff_next = handoff_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= 3'd0;
      align_max_q <= 16'd0;
      handoff_max_q <= 4'd0;
    end else begin
      flags_q <= flags_next;
      align_max_q <= align_next;
      handoff_max_q <= handoff_next;
    end
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      snapshot_q <= {handoff_next, align_next, cfg_loaded, flags_next};
    end
  end

endmodule
