module lockstep_fault_tb;

  stripe_recovery_tb bench ();

  // FAULTS ON REQUEST
  // Each fault is forced for three core cycles, from a falling edge, so that
  // at least one beat set of the link reaches the combiner while it holds.
  localparam int FAULT_CYCLES = 3;

  initial begin
    logic [7:0] wrong_beat;
    forever begin
      wait (bench.fault_request != bench.FAULT_NONE);
      @(negedge bench.core_clk);
      if (bench.fault_request == bench.FAULT_BEAT_INDEX) begin
        wrong_beat = bench.dut.u_page_channel_1.intrinsic_beat ^ 8'h80;
        force bench.dut.u_page_channel_1.intrinsic_beat = wrong_beat;
        repeat (FAULT_CYCLES) @(negedge bench.core_clk);
        release bench.dut.u_page_channel_1.intrinsic_beat;
      end else begin
        force bench.dut.u_page_channel_0.intrinsic_valid = 1'b0;
        repeat (FAULT_CYCLES) @(negedge bench.core_clk);
        release bench.dut.u_page_channel_0.intrinsic_valid;
      end
      bench.fault_request = bench.FAULT_NONE;
    end
  end

endmodule
