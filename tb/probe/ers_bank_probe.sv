// bound into the slice's testbench: the descriptor port of one bank, cycle by cycle, while the timebase is
// between +probe_from and +probe_to
module ers_bank_probe #(
  parameter int BANK = 1
);

  int cycle = 0;
  int from_ns;
  int to_ns;

  initial begin
    if (!$value$plusargs("probe_from=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("probe_to=%d", to_ns)) to_ns = -1;
  end

  always @(posedge ers_slice_tb.dut.core_clk) begin
    cycle <= cycle + 1;
    if (int'(ers_slice_tb.dut.u_sched.now_copy) >= from_ns && int'(ers_slice_tb.dut.u_sched.now_copy) <= to_ns) begin
      $display("BANK %0d %0d T %0d F %0d C %0d store %0d playout %0d grant %0d%0d%0d%0d%0d%0d request %0d %0d walk %0d pop %0d%0d%0d due %0d",
               BANK, cycle, ers_slice_tb.dut.u_sched.now_copy, ers_slice_tb.dut.u_sched.fine_ptr,
               ers_slice_tb.dut.u_sched.coarse_ptr,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.ins_push,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.read_busy,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_rescue,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_walk_write,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_drain,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_walk_read,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_fix_read,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.grant_fix_write,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.req_valid,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.req_engine,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.walk_state,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.walk_pop,
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.chain_pop[0],
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.chain_pop[1],
               ers_slice_tb.dut.g_bank[BANK].u_bank.u_wheel.drsp_data[37:14]);
    end
  end

endmodule

bind ers_slice_tb ers_bank_probe u_bank_probe ();
