`timescale 1ns/1ps

module ers_link_rx_xprop_tb;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic [1:0]  rx_frame = 2'b10;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        beat_valid;
  logic [69:0] beat_data;
  logic        beat_ready = 1'b1;
  logic        link_reset;
  logic        frame_error;
  logic        crc_error;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;

  ers_link_rx dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .link_reset  (link_reset),
    .frame_error (frame_error),
    .crc_error   (crc_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // functional clocks at unrelated phases, idle framing code on the lanes
  initial begin
    #0.137;
    forever #0.5 rx_clk = ~rx_clk;
  end

  always #0.333 core_clk = ~core_clk;

  // both resets from time 0 for the core reset's minimum of 20 ns and more
  real reset_ns = 40.0;
  real run_ns = 500.0;
  real check_from_ns = 20.0;
  int  core_edges = 0;
  logic checking = 1'b0;
  logic core_holding;
  logic report = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges <= core_edges + 1;
    end
  end

  // link_reset follows two synchronizer flops, the handshake state and its own register
  assign core_holding = !core_rst_n && core_edges >= 4;

  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    #(check_from_ns);
    checking = 1'b1;
    #(reset_ns - check_from_ns);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(run_ns);
    report = 1'b1;
    #1;
    $display("XPROP END reset_ns=%0.1f run_ns=%0.1f check_from_ns=%0.1f", reset_ns, run_ns, check_from_ns);
    $finish;
  end

  ers_xprop_probe #(.NAME("beat_valid")) u_beat_valid (
    .clk (core_clk), .value (beat_valid), .valid (1'b1), .checking (checking), .holding (core_holding),
    .expected (1'b0), .report (report));

  ers_xprop_probe #(.NAME("link_reset")) u_link_reset (
    .clk (core_clk), .value (link_reset), .valid (1'b1), .checking (checking), .holding (core_holding),
    .expected (1'b1), .report (report));

  ers_xprop_probe #(.NAME("frame_error")) u_frame_error (
    .clk (core_clk), .value (frame_error), .valid (1'b1), .checking (checking), .holding (1'b0),
    .expected (1'b0), .report (report));

  ers_xprop_probe #(.NAME("crc_error")) u_crc_error (
    .clk (core_clk), .value (crc_error), .valid (1'b1), .checking (checking), .holding (1'b0),
    .expected (1'b0), .report (report));

  ers_xprop_probe #(.NAME("beat_data"), .WIDTH(70), .DATA(1'b1)) u_beat_data (
    .clk (core_clk), .value (beat_data), .valid (beat_valid), .checking (checking), .holding (1'b0),
    .expected ('0), .report (report));

endmodule
