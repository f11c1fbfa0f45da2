// Flip-flop synchronizer for signals from another clock domain.
module sync_cell #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage_q;                  // samples the foreign signal
  logic [WIDTH-1:0] later_stage_q [STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage_q <= '0;
    end else begin
      first_stage_q <= d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_stage_q[0] <= '0;
    end else begin
      later_stage_q[0] <= first_stage_q;
    end
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        later_stage_q[stage] <= '0;
      end else begin
        later_stage_q[stage] <= later_stage_q[stage-1];
      end
    end
  end

  assign q = later_stage_q[STAGES-2];

endmodule
