`timescale 1ns/1ps

module power_up_start;

  string start;

  // A request at 1 fills the clk side's synchronizer within three clk edges, well before rst_n is released. The
  // acknowledge is held at 0 until the clk reset has acted, since an unknown reset would otherwise make it
  // unknown again at the first edges.
  initial begin
    start = "none";
    void'($value$plusargs("start=%s", start));
    case (start)
      "commit": begin
        force power_up_tb.dut.u_config_cdc.commit_request_q = 1'b1;
        force power_up_tb.dut.u_config_cdc.commit_ack_q = 1'b0;
        #0.1;
        release power_up_tb.dut.u_config_cdc.commit_request_q;
        wait (power_up_tb.dut.u_config_cdc.rst_n === 1'b0);
        @(negedge power_up_tb.clk);
        release power_up_tb.dut.u_config_cdc.commit_ack_q;
      end
      "status": begin
        force power_up_tb.dut.u_config_cdc.status_request_q = 1'b1;
        force power_up_tb.dut.u_config_cdc.status_ack_q = 1'b0;
        #0.1;
        release power_up_tb.dut.u_config_cdc.status_request_q;
        wait (power_up_tb.dut.u_config_cdc.rst_n === 1'b0);
        @(negedge power_up_tb.clk);
        release power_up_tb.dut.u_config_cdc.status_ack_q;
      end
      "none": begin
      end
      default: power_up_tb.fail($sformatf("unknown start state %s", start));
    endcase
    $display("start state: %s", start);
  end

  // The start state must still stand when the clk reset is released, or the run shows nothing.
  initial begin
    wait (power_up_tb.dut.u_config_cdc.rst_n === 1'b0);
    wait (power_up_tb.dut.u_config_cdc.rst_n === 1'b1);
    if (start == "commit" && !(power_up_tb.dut.u_config_cdc.commit_request_sync === 1'b1
                               && power_up_tb.dut.u_config_cdc.commit_ack_q === 1'b0))
      power_up_tb.fail("commit request not waiting at the release of the clk reset");
    if (start == "status" && !(power_up_tb.dut.u_config_cdc.status_request_sync === 1'b1
                               && power_up_tb.dut.u_config_cdc.status_ack_q === 1'b0))
      power_up_tb.fail("status request not waiting at the release of the clk reset");
  end

  // TRANSFERS INTO THE CLK DOMAIN
  // The clk domain must take nothing from a ring domain in reset. An early status take shows at no port,
  // because the clears that it carries act on flags that the clk reset has already cleared.
  bit commit_reported;
  bit status_reported;

  always @(posedge power_up_tb.clk) begin
    if (power_up_tb.clk_edges >= 4 && power_up_tb.ring_rst_n === 1'b0) begin
      if (power_up_tb.dut.u_config_cdc.commit_take !== 1'b0 && !commit_reported) begin
        commit_reported = 1;
        power_up_tb.fail($sformatf("commit_take %b while ring_rst_n is low: the clk domain %s a commit transfer",
                                   power_up_tb.dut.u_config_cdc.commit_take,
                                   (power_up_tb.dut.u_config_cdc.commit_take === 1'b1) ? "took" : "may take"));
      end
      if (power_up_tb.dut.u_config_cdc.status_take !== 1'b0 && !status_reported) begin
        status_reported = 1;
        power_up_tb.fail($sformatf("status_take %b while ring_rst_n is low: the clk domain %s a status transfer",
                                   power_up_tb.dut.u_config_cdc.status_take,
                                   (power_up_tb.dut.u_config_cdc.status_take === 1'b1) ? "took" : "may take"));
      end
    end
  end

endmodule

bind power_up_tb power_up_start u_start ();
