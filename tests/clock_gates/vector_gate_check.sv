// Shadow of the vector unit on the free-running clock, compared with the gated unit in every cycle.
module vector_gate_check (
  input logic         clk,
  input logic         rst_n,
  input logic         align_begin_block,
  input logic         align_abort,
  input logic         vec_valid,
  input logic [5:0]   vec_block,
  input logic [3:0]   vec_patch,
  input logic [7:0]   vec_dx,
  input logic [7:0]   vec_dy,
  input logic         vs_grant,
  input logic [255:0] vs_rdata,
  input logic         merge_begin,
  input logic [5:0]   merge_blocks,
  input logic         merge_abort,
  input logic         burst_done,
  input logic         interp_request,
  input logic [9:0]   interp_frame,
  input logic [1:0]   interp_patch_row,

  // gated unit
  input logic         vectors_done,
  input logic [5:0]   vectors_done_block,
  input logic         vs_req,
  input logic         vs_we,
  input logic [2:0]   vs_bank,
  input logic [5:0]   vs_addr,
  input logic [255:0] vs_wdata,
  input logic         interp_valid,
  input logic [63:0]  interp_vectors,

  // gated unit's control registers, each with a reset
  input logic [175:0] gated_state
);

  logic         shadow_vectors_done;
  logic [5:0]   shadow_vectors_done_block;
  logic         shadow_vs_req;
  logic         shadow_vs_we;
  logic [2:0]   shadow_vs_bank;
  logic [5:0]   shadow_vs_addr;
  logic [255:0] shadow_vs_wdata;
  logic         shadow_interp_valid;
  logic [63:0]  shadow_interp_vectors;
  logic         shadow_busy;
  logic [175:0] shadow_state;
  int           mismatches;
  int           cycles;

  vector_unit u_shadow (
    .clk                (clk),
    .rst_n              (rst_n),
    .align_begin_block  (align_begin_block),
    .align_abort        (align_abort),
    .vec_valid          (vec_valid),
    .vec_block          (vec_block),
    .vec_patch          (vec_patch),
    .vec_dx             (vec_dx),
    .vec_dy             (vec_dy),
    .vectors_done       (shadow_vectors_done),
    .vectors_done_block (shadow_vectors_done_block),
    .vs_req             (shadow_vs_req),
    .vs_we              (shadow_vs_we),
    .vs_bank            (shadow_vs_bank),
    .vs_addr            (shadow_vs_addr),
    .vs_wdata           (shadow_vs_wdata),
    .vs_grant           (vs_grant),
    .vs_rdata           (vs_rdata),
    .merge_begin        (merge_begin),
    .merge_blocks       (merge_blocks),
    .merge_abort        (merge_abort),
    .burst_done         (burst_done),
    .interp_request     (interp_request),
    .interp_frame       (interp_frame),
    .interp_patch_row   (interp_patch_row),
    .interp_valid       (shadow_interp_valid),
    .interp_vectors     (shadow_interp_vectors),
    .busy               (shadow_busy)
  );

  assign shadow_state = {u_shadow.needed_blocks, u_shadow.block_valid, u_shadow.context_active,
                         u_shadow.context_last_block, u_shadow.armed, u_shadow.vector_count, u_shadow.word_block,
                         u_shadow.write_pending, u_shadow.state, u_shadow.low_tag_valid, u_shadow.high_tag_valid,
                         u_shadow.read_returned, u_shadow.stage1_valid, u_shadow.stage2_valid, u_shadow.stage3_valid,
                         u_shadow.last_result, u_shadow.mask_load, u_shadow.vs_req, u_shadow.vectors_done,
                         u_shadow.interp_valid, u_shadow.issue_column, u_shadow.patch_row, u_shadow.frame,
                         u_shadow.low_block, u_shadow.high_block, u_shadow.weight};

  // COMPARISON
  // Data outputs count only where their valid says so, since both units start from unknown data registers.
  always @(negedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (vectors_done !== shadow_vectors_done || vs_req !== shadow_vs_req || interp_valid !== shadow_interp_valid
          || (vectors_done && vectors_done_block !== shadow_vectors_done_block)
          || (vs_req && {vs_we, vs_bank, vs_addr} !== {shadow_vs_we, shadow_vs_bank, shadow_vs_addr})
          || (vs_req && vs_we && vs_wdata !== shadow_vs_wdata)
          || (interp_valid && interp_vectors !== shadow_interp_vectors) || gated_state !== shadow_state) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $error("vector unit clock gate: gated unit differs from the free-running one at %0t", $realtime);
        end
      end
    end
  end

  initial begin
    mismatches = 0;
    cycles = 0;
  end

  final begin
    $display("VECTOR GATE CHECK %s: %0d cycles compared, %0d differ", mismatches == 0 ? "PASS" : "FAIL", cycles,
             mismatches);
  end

endmodule

bind qam_top vector_gate_check u_vector_gate_check (
  .clk                (clk),
  .rst_n              (rst_n_sync),
  .align_begin_block  (align_begin_block),
  .align_abort        (align_abort),
  .vec_valid          (vec_valid),
  .vec_block          (vec_block),
  .vec_patch          (vec_patch),
  .vec_dx             (vec_dx),
  .vec_dy             (vec_dy),
  .vs_grant           (vs_grant),
  .vs_rdata           (vs_rdata),
  .merge_begin        (merge_begin),
  .merge_blocks       (merge_blocks),
  .merge_abort        (merge_abort),
  .burst_done         (burst_done),
  .interp_request     (interp_request),
  .interp_frame       (interp_frame),
  .interp_patch_row   (interp_patch_row),
  .vectors_done       (vectors_done),
  .vectors_done_block (vectors_done_block),
  .vs_req             (vs_req),
  .vs_we              (vs_we),
  .vs_bank            (vs_bank),
  .vs_addr            (vs_addr),
  .vs_wdata           (vs_wdata),
  .interp_valid       (interp_valid),
  .interp_vectors     (interp_vectors),
  .gated_state        ({u_vector_unit.needed_blocks, u_vector_unit.block_valid, u_vector_unit.context_active,
                        u_vector_unit.context_last_block, u_vector_unit.armed, u_vector_unit.vector_count,
                        u_vector_unit.word_block, u_vector_unit.write_pending, u_vector_unit.state,
                        u_vector_unit.low_tag_valid, u_vector_unit.high_tag_valid, u_vector_unit.read_returned,
                        u_vector_unit.stage1_valid, u_vector_unit.stage2_valid, u_vector_unit.stage3_valid,
                        u_vector_unit.last_result, u_vector_unit.mask_load, u_vector_unit.vs_req,
                        u_vector_unit.vectors_done, u_vector_unit.interp_valid, u_vector_unit.issue_column,
                        u_vector_unit.patch_row, u_vector_unit.frame, u_vector_unit.low_block,
                        u_vector_unit.high_block, u_vector_unit.weight})
);
