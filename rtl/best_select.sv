// Running minimum of the candidate sums with the tie rule, and the level vector.
module best_select #(
  parameter int CANDIDATES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,          // vector back to zero for an L2 request
  input  logic                        select_valid,   // lane sums of a whole group
  input  logic                        restart,        // first group of a level
  input  logic [CANDIDATES-1:0]       lane_valid,
  input  logic [CANDIDATES-1:0][7:0]  lane_dx,
  input  logic [CANDIDATES-1:0][7:0]  lane_dy,
  input  logic [CANDIDATES-1:0][5:0]  lane_cost,      // |dx| + |dy|
  input  logic [CANDIDATES-1:0][11:0] lane_sad,
  output logic [7:0]                  best_dx,
  output logic [7:0]                  best_dy
);

  logic                         best_valid;
  logic [17:0]                  best_key;
  logic                         held;
  logic [CANDIDATES-1:0][17:0]  key;
  logic [CANDIDATES-1:0]        below_best;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] below;   // below[a][b]: key a < key b, for a > b
  logic [CANDIDATES-1:0]        wins;
  logic [17:0]                  winner_key;
  logic [7:0]                   winner_dx;
  logic [7:0]                   winner_dy;

  // PAIRWISE COMPARE
  // Every lane is compared with every other lane and with the held best in
  // parallel, so the depth stays one comparator whatever CANDIDATES is. The
  // order key is the sum, then the cost, and a tie goes to the earlier candidate.
  assign held = best_valid && !restart;

  always_comb begin
    below = '0;
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      key[lane] = {lane_sad[lane], lane_cost[lane]};
    end
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      below_best[lane] = key[lane] < best_key;
      for (int other = 0; other < lane; other++) begin
        below[lane][other] = key[lane] < key[other];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      wins[lane] = lane_valid[lane] && (!held || below_best[lane]);
      for (int other = 0; other < lane; other++) begin
        if (lane_valid[other] && !below[lane][other]) begin
          wins[lane] = 1'b0;
        end
      end
      for (int other = lane + 1; other < CANDIDATES; other++) begin
        if (lane_valid[other] && below[other][lane]) begin
          wins[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_key = '0;
    winner_dx = '0;
    winner_dy = '0;
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      if (wins[lane]) begin
        winner_key = winner_key | key[lane];
        winner_dx = winner_dx | lane_dx[lane];
        winner_dy = winner_dy | lane_dy[lane];
      end
    end
  end

  // BEST REGISTERS
  // best_dx and best_dy are the tile's req_dx and req_dy output flops.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      best_dx <= '0;
      best_dy <= '0;
    end else if (select_valid && |wins) begin
      best_valid <= 1'b1;
      best_dx <= winner_dx;
      best_dy <= winner_dy;
    end else if (select_valid && restart) begin
      best_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && |wins) begin
      best_key <= winner_key;
    end
  end

endmodule
