module ers_counters
  import ers_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,
  input  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] cnt_inc,
  input  logic                             snap_take,
  output logic [CNT_NUM-1:0][31:0]         snap_counts
);

  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] increments;
  logic [CNT_NUM-1:0][31:0]         counts;

  // increments are registered first, since they come from all over the core
  always_ff @(posedge clk) begin
    if (rst) begin
      increments <= '0;
      counts <= '0;
    end else begin
      increments <= cnt_inc;
      for (int i = 0; i < CNT_NUM; i++) begin
        counts[i] <= counts[i] + 32'(increments[i]);
      end
    end
  end

  // the copy stays stable for the ring side until the next snapshot
  logic snap_clk;

  ers_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (test_mode),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_counts <= counts;
  end

endmodule
