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

  // scan controls the reset directly from the port; the port's gate stays a cell of its own, held off by
  // test_mode in function, so that synthesis cannot fold the raw reset into the logic that the reset drives
  (* keep *) logic scan_reset;
  (* keep *) logic func_reset;

  assign scan_reset = test_mode & rst_n_in;
  assign func_reset = !test_mode & stable;
  assign rst_n_out = scan_reset | func_reset;

endmodule
