// Three-stage synchronizer of an asynchronous active-low reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_early,
  output logic rst_n_sync
);

  logic first_stage_q;
  logic second_stage_q;
  logic third_stage_q;

  // The stages assert and release on clock edges alike, because every flop
  // behind them takes its reset synchronously.
  always_ff @(posedge clk) begin
    first_stage_q <= rst_n_async;
    second_stage_q <= first_stage_q;
    third_stage_q <= second_stage_q;
  end

  // Handshake flops clear from the second stage, one edge before the rest.
  assign rst_n_early = second_stage_q;
  assign rst_n_sync = third_stage_q;

endmodule
