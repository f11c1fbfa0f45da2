--- a/rtl/align_sequencer.sv
+++ b/rtl/align_sequencer.sv
@@ -133,7 +133,8 @@
   end
 
   // TILE RESETS
-  // A cancelled burst resets the tiles for two cycles, so that no request or vector of it survives.
+  // A cancel holds the tile resets low for three cycles. The window fetch refuses every tile request while
+  // the resets are low, so no request or vector of the cancelled burst is served.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cancel_hold_q <= 2'd0;
--- a/rtl/qam_top.sv
+++ b/rtl/qam_top.sv
@@ -450,6 +450,7 @@
     .clk                  (clk_fetch),
     .rst_n                (rst_n_sync),
     .cancel               (align_abort),
+    .tile_rst_n           (tile_rst_n),
     .req_valid            (tile_req_valid),
     .req_kind             (tile_req_kind),
     .req_patch            (tile_req_patch),
--- a/rtl/window_fetch.sv
+++ b/rtl/window_fetch.sv
@@ -5,6 +5,7 @@
   input  logic              cancel,
 
   // tile requests
+  input  logic [7:0]        tile_rst_n,
   input  logic [7:0]        req_valid,
   input  logic [7:0][1:0]   req_kind,
   input  logic [7:0]        req_patch,
@@ -63,6 +64,7 @@
   logic [7:0][7:0] vec_dy_q;
   logic [7:0]      handoff_valid_q;
   logic [7:0][3:0] handoff_q;
+  logic [7:0]      req_taken;
 
   // arbitration
   logic [7:0][7:0] half_row;      // first odd image row of the window, halved
@@ -168,6 +170,10 @@
     end
   end
 
+  // Requests are refused while the tile's reset is low, from the cycle after a cancel to its release, so
+  // that no window row or vector goes to a tile in reset.
+  assign req_taken = req_valid & tile_rst_n;
+
   always_ff @(posedge clk) begin
     if (!rst_n || cancel) begin
       win_pending_q <= 8'd0;
@@ -178,12 +184,12 @@
       tile_done <= 8'd0;
     end else begin
       for (int t = 0; t < 8; t++) begin
-        win_first_q[t] <= req_valid[t] && req_kind[t] != KIND_VECTOR;
-        tile_done[t] <= req_valid[t] && req_kind[t] == KIND_VECTOR && req_patch[t];
+        win_first_q[t] <= req_taken[t] && req_kind[t] != KIND_VECTOR;
+        tile_done[t] <= req_taken[t] && req_kind[t] == KIND_VECTOR && req_patch[t];
         // Only the L0 request and the final vector follow a hand-off, and only a clean service counts.
-        handoff_valid_q[t] <= req_valid[t] && (req_kind[t] == KIND_L0 || req_kind[t] == KIND_VECTOR)
+        handoff_valid_q[t] <= req_taken[t] && (req_kind[t] == KIND_L0 || req_kind[t] == KIND_VECTOR)
                               && req_handoff[t] != 4'd0 && clean_q[t];
-        if (req_valid[t] && req_kind[t] != KIND_VECTOR) begin
+        if (req_taken[t] && req_kind[t] != KIND_VECTOR) begin
           win_pending_q[t] <= 1'b1;
         end else if (go && start && grant[t]) begin
           win_pending_q[t] <= 1'b0;
@@ -191,7 +197,7 @@
         if (go && start && grant[t]) begin
           clean_q[t] <= win_first_q[t];
         end
-        if (req_valid[t] && req_kind[t] == KIND_VECTOR) begin
+        if (req_taken[t] && req_kind[t] == KIND_VECTOR) begin
           vec_pending_q[t] <= 1'b1;
         end else if (vec_found && vec_index == t[2:0]) begin
           vec_pending_q[t] <= 1'b0;
