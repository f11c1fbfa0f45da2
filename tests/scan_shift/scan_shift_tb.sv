// Shifts a pseudo-random pattern through every scan chain of a netlist and checks each scan output.
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths and inversions traced from the netlist
  `include "scan_shift_chains.svh"

  localparam int MARGIN = 128;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam real HALF_PERIOD = 5.0;  // shift clock of 100 MHz

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  `include "scan_shift_dut.svh"

  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN
  // One xorshift generator per chain, so that no two chains carry the same bits.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // A chain of length L shows the bit shifted in before edge c once edge c + L - 1 has passed. The delay is
  // measured by search, so that a broken chain reports what it does.
  function automatic int delay_of(int chain);
    int found;
    found = -1;
    for (int delay = 1; delay <= CYCLES - MARGIN / 2 && found < 0; delay++) begin
      int cycle;
      cycle = delay - 1;
      while (cycle < CYCLES && observed[chain][cycle] === (pattern[chain][cycle - delay + 1] ^ inverted(chain))) begin
        cycle++;
      end
      if (cycle == CYCLES) begin
        found = delay;
      end
    end
    return found;
  endfunction

  // SHIFT
  // Inputs change on the falling edge and outputs are read there, half a period from the shifting edge.
  initial begin
    int failed;
    failed = 0;

    // The pattern is built at time 0, so the shift starts one step later.
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int first;
      int measured;
      string delay;
      string polarity;
      unknown = 0;
      wrong = 0;
      first = -1;
      // The simulator misjudges $isunknown on a bit of an array word, so the bit is copied first.
      for (int cycle = length_of(chain) - 1; cycle < CYCLES; cycle++) begin
        logic expected;
        logic value;
        expected = pattern[chain][cycle - length_of(chain) + 1] ^ inverted(chain);
        value = observed[chain][cycle];
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== expected) begin
          wrong++;
        end
        if (value !== expected && first < 0) begin
          first = cycle;
        end
      end
      measured = delay_of(chain);
      delay = "none";
      polarity = "same polarity";
      if (inverted(chain)) begin
        polarity = "inverting";
      end
      if (measured > 0) begin
        delay = $sformatf("%0d", measured);
      end
      if (length_of(chain) < 1 || unknown > 0 || wrong > 0) begin
        failed++;
        $display("Chain %0d: FAIL, traced %0d flops, measured %s, %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 chain, length_of(chain), delay, wrong, unknown, CYCLES - length_of(chain) + 1, first);
      end else begin
        $display("Chain %0d: pass, traced %0d flops, measured %s, %0d bits compared, %0s",
                 chain, length_of(chain), delay, CYCLES - length_of(chain) + 1, polarity);
      end
    end

    if (failed > 0) begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN_SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
