// bound into the slice's testbench: releases at the output port and the classifier's table writes, by cycle
module ers_cache_probe;

  int cycle = 0;

  always @(posedge ers_slice_tb.dut.core_clk) begin
    cycle <= cycle + 1;
    if (ers_slice_tb.dut.out_valid) begin
      $display("PROBE %0d out %0d at %0t T %0d", cycle, ers_slice_tb.dut.out_conn, $time, ers_slice_tb.dut.timebase);
    end
    if (ers_slice_tb.dut.u_cache.entry_write) begin
      $display("PROBE %0d write %0d enable %0d cached %0d at %0t T %0d", cycle, ers_slice_tb.dut.u_cache.entry_write_conn,
               ers_slice_tb.dut.u_cache.cache_write_data[0], ers_slice_tb.dut.u_classifier.cache_write, $time,
               ers_slice_tb.dut.timebase);
    end
    if (ers_slice_tb.dut.u_sched.cnt_late_release) begin
      $display("PROBE %0d late_release", cycle);
    end
  end

endmodule

bind ers_slice_tb ers_cache_probe u_cache_probe ();
