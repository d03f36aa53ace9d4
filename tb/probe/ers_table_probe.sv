// bound into the slice's testbench: classifier retries, refused table reads and table writes that meet a read
module ers_table_probe;

  int retries = 0;
  int refused = 0;
  int meets = 0;
  int fills_waiting = 0;
  int write_backs_waiting = 0;

  always @(posedge ers_slice_tb.dut.core_clk) begin
    if (ers_slice_tb.dut.u_classifier.rst) begin
      retries <= 0;
      refused <= 0;
      meets <= 0;
      fills_waiting <= 0;
      write_backs_waiting <= 0;
    end else begin
      if ((|ers_slice_tb.dut.u_classifier.result_valid) && ers_slice_tb.dut.u_classifier.result_retry) begin
        retries <= retries + 1;
      end
      if (ers_slice_tb.dut.tbl_read_request && !ers_slice_tb.dut.tbl_read_grant) begin
        refused <= refused + 1;
      end
      if (ers_slice_tb.dut.entry_write && ers_slice_tb.dut.tbl_read_request &&
          ers_slice_tb.dut.entry_write_conn[1:0] == ers_slice_tb.dut.tbl_read_conn[1:0]) begin
        meets <= meets + 1;
      end
      if (ers_slice_tb.dut.u_table.fill_request && !ers_slice_tb.dut.u_table.fill_grant) begin
        fills_waiting <= fills_waiting + 1;
      end
      if (ers_slice_tb.dut.u_table.wb_request && !ers_slice_tb.dut.u_table.wb_grant) begin
        write_backs_waiting <= write_backs_waiting + 1;
      end
    end
  end

  final begin
    $display("PROBE table: %0d retries, %0d refused reads, %0d writes meeting a read, %0d fill and %0d write-back cycles waiting",
             retries, refused, meets, fills_waiting, write_backs_waiting);
  end

endmodule

bind ers_slice_tb ers_table_probe u_table_probe ();
