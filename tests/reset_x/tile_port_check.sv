// Reset-run checker bound into every tile.
module tile_port_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  input  logic [1:0]   scan_out,
  input  logic [1:0]   cfg_patch_row,
  input  logic         cfg_patch_half,
  input  logic [2:0]   cfg_radius_l2,
  input  logic [1:0]   cfg_radius_l1,
  input  logic [1:0]   cfg_radius_l0,
  input  logic         cmd_start,
  input  logic         win0_valid,
  input  logic [4:0]   win0_row,
  input  logic [127:0] win0_data,
  input  logic         win1_valid,
  input  logic [4:0]   win1_row,
  input  logic [127:0] win1_data,
  input  logic         pat_valid,
  input  logic [2:0]   pat_beat,
  input  logic [127:0] pat_data,
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic         req_patch,
  input  logic [7:0]   req_dx,
  input  logic [7:0]   req_dy,
  input  logic [3:0]   req_handoff
);

  int reported;

  initial begin
    reported = 0;
    reset_x_tb.tile_checkers++;
  end

  always @(negedge clk) begin
    if (reset_x_tb.checking && reported < 4) begin
      if ($isunknown({rst_n, tile_en, test_mode, scan_en, scan_in, scan_out})) begin
        reported++;
        reset_x_tb.unknown_count++;
        $display("X on a reset, clock gate or scan port of %m at %0t: rst_n tile_en test_mode scan_en scan_in scan_out %b %b %b %b %b %b", $realtime, rst_n, tile_en, test_mode, scan_en, scan_in, scan_out);
      end
      if ($isunknown({cfg_patch_row, cfg_patch_half, cfg_radius_l2, cfg_radius_l1, cfg_radius_l0})) begin
        reported++;
        reset_x_tb.unknown_count++;
        $display("X on a cfg port of %m at %0t: patch_row patch_half radius %b %b %b %b %b", $realtime, cfg_patch_row, cfg_patch_half, cfg_radius_l2, cfg_radius_l1, cfg_radius_l0);
      end
      if ($isunknown({cmd_start, win0_valid, win0_row, win1_valid, win1_row, pat_valid, pat_beat})) begin
        reported++;
        reset_x_tb.unknown_count++;
        $display("X on a command, window or patch port of %m at %0t: cmd_start win0 win1 pat %b %b %b %b %b %b %b", $realtime, cmd_start, win0_valid, win0_row, win1_valid, win1_row, pat_valid, pat_beat);
      end
      if ($isunknown({win0_data, win1_data, pat_data})) begin
        reported++;
        reset_x_tb.unknown_count++;
        $display("X on a window or patch data port of %m at %0t", $realtime);
      end
      if ($isunknown({req_valid, req_kind, req_patch, req_dx, req_dy, req_handoff})) begin
        reported++;
        reset_x_tb.unknown_count++;
        $display("X on a request port of %m at %0t: valid kind patch dx dy handoff %b %b %b %b %b %b", $realtime, req_valid, req_kind, req_patch, req_dx, req_dy, req_handoff);
      end
    end
  end

endmodule
