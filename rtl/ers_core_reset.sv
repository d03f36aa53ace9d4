module ers_core_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic              rst,
  output logic [COPIES-1:0] phase
);

  logic rst_n_sync;

  ers_sync_reset u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // slot phase, even cycle first after reset; one register per group of loads
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= ~phase;
    end
  end

endmodule
