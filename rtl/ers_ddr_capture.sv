module ers_ddr_capture (
  input  logic        rx_clk,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_frame,
  output logic [33:0] rise_q,
  output logic [33:0] fall_q
);

  always_ff @(posedge rx_clk) begin
    rise_q <= {rx_frame, rx_data};
  end

  always_ff @(negedge rx_clk) begin
    fall_q <= {rx_frame, rx_data};
  end

endmodule
