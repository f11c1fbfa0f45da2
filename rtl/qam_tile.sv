// Block-matching tile that aligns two patches of a temporal block, coarse to fine.
module qam_tile #(
  parameter int CANDIDATES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [1:0]   scan_out,
  input  logic [1:0]   cfg_patch_row,
  input  logic         cfg_patch_half,
  input  logic [2:0]   cfg_radius_l2,
  input  logic [1:0]   cfg_radius_l1,
  input  logic [1:0]   cfg_radius_l0,
  input  logic         cmd_start,
  input  logic         win0_valid,
  input  logic [4:0]   win0_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] win0_data,       // bits 127:112 are beyond the widest window row
  input  logic         win1_valid,
  input  logic [4:0]   win1_row,
  input  logic [127:0] win1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pat_valid,
  input  logic [2:0]   pat_beat,
  input  logic [127:0] pat_data,
  output logic         req_valid,
  output logic [1:0]   req_kind,
  output logic         req_patch,
  output logic [7:0]   req_dx,
  output logic [7:0]   req_dy,
  output logic [3:0]   req_handoff
);

  logic tile_clk;
  logic reset_n;

  logic [1:0] patch_row_q;
  logic       patch_half_q;
  logic [2:0] radius_l2_q;
  logic [1:0] radius_l1_q;
  logic [1:0] radius_l0_q;
  logic       start_q;

  logic         odd_valid;       // window bus 0 carries the odd window rows
  logic [4:0]   odd_row;
  logic [111:0] odd_data;
  logic         even_valid;      // window bus 1 carries the even window rows
  logic [4:0]   even_row;
  logic [111:0] even_data;
  logic         beat_valid;
  logic [2:0]   beat_index;
  logic [127:0] beat_data;

  logic [21:0][111:0] window_rows;
  logic [21:0]        row_written;
  logic [21:0]        row_ready;
  logic [7:0]         beat_written;
  logic [7:0]         beat_ready;

  logic                            store_clear;
  logic [1:0]                      issue_level;
  logic [4:0]                      issue_band_base;
  logic [2:0]                      issue_band_rotation;
  logic [3:0]                      issue_patch_row;
  logic [3:0]                      issue_shift_upper;
  logic [3:0]                      issue_shift_lower;
  logic [CANDIDATES-1:0]           issue_lane_row;
  logic                            accumulate_valid;
  logic                            accumulate_first;
  logic                            select_valid;
  logic                            select_restart;
  logic [CANDIDATES-1:0]           select_lane_valid;
  logic [CANDIDATES-1:0][7:0]      select_lane_dx;
  logic [CANDIDATES-1:0][7:0]      select_lane_dy;
  logic [CANDIDATES-1:0][5:0]      select_lane_cost;
  logic                            best_clear;

  logic [CANDIDATES-1:0][15:0][7:0] lane_pixels;
  logic [15:0][7:0]                 patch_pixels;
  logic [CANDIDATES-1:0][11:0]      lane_sad;

  assign scan_out = 2'b00;

  // ROOT CLOCK GATE
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (tile_en),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge tile_clk) begin
    reset_n <= rst_n;
    patch_row_q <= cfg_patch_row;
    patch_half_q <= cfg_patch_half;
    radius_l2_q <= cfg_radius_l2;
    radius_l1_q <= cfg_radius_l1;
    radius_l0_q <= cfg_radius_l0;
  end

  always_ff @(posedge tile_clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      odd_valid <= 1'b0;
      even_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      start_q <= cmd_start;
      odd_valid <= win0_valid;
      even_valid <= win1_valid;
      beat_valid <= pat_valid;
    end
  end

  always_ff @(posedge tile_clk) begin
    odd_row <= win0_row;
    odd_data <= win0_data[111:0];
    even_row <= win1_row;
    even_data <= win1_data[111:0];
    beat_index <= pat_beat;
    beat_data <= pat_data;
  end

  // SEQUENCING
  tile_ctrl #(
    .CANDIDATES (CANDIDATES)
  ) u_ctrl (
    .clk                 (tile_clk),
    .rst_n               (reset_n),
    .start               (start_q),
    .cfg_patch_row       (patch_row_q),
    .cfg_patch_half      (patch_half_q),
    .cfg_radius_l2       (radius_l2_q),
    .cfg_radius_l1       (radius_l1_q),
    .cfg_radius_l0       (radius_l0_q),
    .row_written         (row_written),
    .row_ready           (row_ready),
    .beat_written        (beat_written),
    .beat_ready          (beat_ready),
    .best_dx             (req_dx),
    .best_dy             (req_dy),
    .store_clear         (store_clear),
    .issue_level         (issue_level),
    .issue_band_base     (issue_band_base),
    .issue_band_rotation (issue_band_rotation),
    .issue_patch_row     (issue_patch_row),
    .issue_shift_upper   (issue_shift_upper),
    .issue_shift_lower   (issue_shift_lower),
    .issue_lane_row      (issue_lane_row),
    .accumulate_valid    (accumulate_valid),
    .accumulate_first    (accumulate_first),
    .select_valid        (select_valid),
    .select_restart      (select_restart),
    .select_lane_valid   (select_lane_valid),
    .select_lane_dx      (select_lane_dx),
    .select_lane_dy      (select_lane_dy),
    .select_lane_cost    (select_lane_cost),
    .best_clear          (best_clear),
    .req_valid           (req_valid),
    .req_kind            (req_kind),
    .req_patch           (req_patch),
    .req_handoff         (req_handoff)
  );

  // WINDOW AND PATCH
  window_store u_window (
    .clk         (tile_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .clear       (store_clear),
    .odd_valid   (odd_valid),
    .odd_row     (odd_row),
    .odd_data    (odd_data),
    .even_valid  (even_valid),
    .even_row    (even_row),
    .even_data   (even_data),
    .rows        (window_rows),
    .row_written (row_written),
    .row_ready   (row_ready)
  );

  patch_store u_patch (
    .clk             (tile_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .clear           (store_clear),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .issue_level     (issue_level),
    .issue_patch_row (issue_patch_row),
    .beat_written    (beat_written),
    .beat_ready      (beat_ready),
    .patch_pixels    (patch_pixels)
  );

  // CANDIDATE DATAPATH
  window_shifter #(
    .CANDIDATES (CANDIDATES)
  ) u_shifter (
    .clk                 (tile_clk),
    .rows                (window_rows),
    .odd_valid           (odd_valid),
    .odd_row             (odd_row),
    .odd_data            (odd_data),
    .even_valid          (even_valid),
    .even_row            (even_row),
    .even_data           (even_data),
    .issue_level         (issue_level),
    .issue_band_base     (issue_band_base),
    .issue_band_rotation (issue_band_rotation),
    .issue_shift_upper   (issue_shift_upper),
    .issue_shift_lower   (issue_shift_lower),
    .issue_lane_row      (issue_lane_row),
    .lane_pixels         (lane_pixels)
  );

  sad_array #(
    .CANDIDATES (CANDIDATES)
  ) u_sad (
    .clk              (tile_clk),
    .lane_pixels      (lane_pixels),
    .patch_pixels     (patch_pixels),
    .accumulate_valid (accumulate_valid),
    .accumulate_first (accumulate_first),
    .lane_sad         (lane_sad)
  );

  best_select #(
    .CANDIDATES (CANDIDATES)
  ) u_best (
    .clk          (tile_clk),
    .rst_n        (reset_n),
    .clear        (best_clear),
    .select_valid (select_valid),
    .restart      (select_restart),
    .lane_valid   (select_lane_valid),
    .lane_dx      (select_lane_dx),
    .lane_dy      (select_lane_dy),
    .lane_cost    (select_lane_cost),
    .lane_sad     (lane_sad),
    .best_dx      (req_dx),
    .best_dy      (req_dy)
  );

endmodule
