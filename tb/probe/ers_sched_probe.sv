// bound into the slice's testbench: one line per scheduler event that the rescue and refill latencies need
module ers_sched_probe #(
  parameter int NUM_BANKS = 8
);

  int cycle = 0;

  // the rescue read is granted in its bank
  logic [NUM_BANKS-1:0] rescue_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_grant
    assign rescue_grant[b] = ers_slice_tb.dut.g_bank[b].u_bank.u_wheel.grant_rescue;
  end

  always @(posedge ers_slice_tb.dut.core_clk) begin
    cycle <= cycle + 1;
    if (!ers_slice_tb.dut.u_sched.u_release.rst) begin
      if (|ers_slice_tb.dut.u_sched.u_release.dec_wait) begin
        $display("PROBE %0d wait", cycle);
      end
      if (|ers_slice_tb.dut.u_sched.u_release.dec_free) begin
        $display("PROBE %0d free %0d %0d", cycle, ers_slice_tb.dut.u_sched.u_near.used,
                 |ers_slice_tb.dut.u_sched.u_near.stage_valid);
      end
      if (ers_slice_tb.dut.u_sched.u_near.pick_valid && ers_slice_tb.dut.u_sched.u_near.pick_all) begin
        $display("PROBE %0d pick_all", cycle);
      end
      if (|rescue_grant) begin
        $display("PROBE %0d grant", cycle);
      end
      if (ers_slice_tb.dut.u_sched.u_release.d_valid && !ers_slice_tb.dut.u_sched.u_release.phase &&
          ers_slice_tb.dut.u_sched.u_release.d_rescue) begin
        $display("PROBE %0d rescue %0d", cycle, ers_slice_tb.dut.u_sched.u_release.rescue_go);
      end
      if (ers_slice_tb.dut.u_sched.u_near.ins_valid) begin
        $display("PROBE %0d insert", cycle);
      end
    end
  end

endmodule

bind ers_slice_tb ers_sched_probe u_sched_probe ();
