// Absolute differences, adder trees and accumulators of the candidate lanes.
module sad_array #(
  parameter int CANDIDATES = 4
) (
  input  logic                             clk,
  input  logic [CANDIDATES-1:0][15:0][7:0] lane_pixels,
  input  logic [15:0][7:0]                 patch_pixels,
  input  logic                             accumulate_valid,   // stage D
  input  logic                             accumulate_first,
  output logic [CANDIDATES-1:0][11:0]      lane_sad
);

  logic [CANDIDATES-1:0][3:0][9:0] partial;
  logic [CANDIDATES-1:0][3:0][9:0] partial_q;

  // STAGE C: DIFFERENCES AND FOUR-PIXEL SUMS
  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      for (int quad = 0; quad < 4; quad++) begin
        partial[lane][quad] = '0;
        for (int pixel = 4*quad; pixel < 4*quad + 4; pixel++) begin
          logic [7:0] window_pixel;
          logic [7:0] patch_pixel;
          logic [7:0] difference;
          window_pixel = lane_pixels[lane][pixel];
          patch_pixel = patch_pixels[pixel];
          if (window_pixel >= patch_pixel) begin
            difference = window_pixel - patch_pixel;
          end else begin
            difference = patch_pixel - window_pixel;
          end
          partial[lane][quad] = partial[lane][quad] + 10'(difference);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // STAGE D: ACCUMULATE
  // Every level sums at most 3,840, so 12 bits cannot overflow.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      logic [11:0] sum;
      sum = 12'(partial_q[lane][0]) + 12'(partial_q[lane][1]) + 12'(partial_q[lane][2]) + 12'(partial_q[lane][3]);
      if (accumulate_valid && accumulate_first) begin
        lane_sad[lane] <= sum;
      end else if (accumulate_valid) begin
        lane_sad[lane] <= lane_sad[lane] + sum;
      end
    end
  end

endmodule
