module ers_sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // both edges of the reset pass the two flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    stable <= meta;
  end

  // scan controls the reset directly from the port
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
