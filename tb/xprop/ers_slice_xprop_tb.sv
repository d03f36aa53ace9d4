`timescale 1ns/1ps

module ers_slice_xprop_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [31:0]  rx_data = '0;
  logic [1:0]   rx_frame = 2'b10;
  logic [3:0]   cr_return;
  logic [23:0]  timebase = '0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         out_valid;
  logic [9:0]   out_conn;
  logic [511:0] out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  ers_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data),
    .rx_frame0      (rx_frame),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data),
    .rx_frame1      (rx_frame),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data),
    .rx_frame2      (rx_frame),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data),
    .rx_frame3      (rx_frame),
    .cr_return      (cr_return),
    .timebase       (timebase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .out_valid      (out_valid),
    .out_conn       (out_conn),
    .out_data       (out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       ()
  );

  // functional clocks at unrelated phases, idle framing code on every link
  always #0.333 core_clk = ~core_clk;

  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    initial begin
      #(0.11 + 0.23 * link);
      forever #0.5 rx_clk[link] = ~rx_clk[link];
    end
  end

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    timebase <= 24'($rtoi($realtime));
  end

  // every reset from time 0 for the minimum of 20 ns of the core and ring resets and more
  real reset_ns = 40.0;
  real run_ns = 1000.0;
  real check_from_ns = 20.0;
  int  core_edges = 0;
  int  ring_edges = 0;
  logic checking = 1'b0;
  logic core_holding;
  logic ring_holding;
  logic report = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // out_valid and cr_return are 0 from the third core_clk edge after the fall
  assign core_holding = !core_rst_n && core_edges >= 3;
  assign ring_holding = !ring_rst_n && ring_edges >= 3;

  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    #(check_from_ns);
    checking = 1'b1;
    #(reset_ns - check_from_ns);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    ring_rst_n = 1'b1;
    #(run_ns);
    report = 1'b1;
    #1;
    $display("XPROP END reset_ns=%0.1f run_ns=%0.1f check_from_ns=%0.1f", reset_ns, run_ns, check_from_ns);
    $finish;
  end

  ers_xprop_probe #(.NAME("out_valid")) u_out_valid (
    .clk (core_clk), .value (out_valid), .valid (1'b1), .checking (checking), .holding (core_holding),
    .expected (1'b0), .report (report));

  for (genvar plane = 0; plane < 4; plane++) begin : g_credit
    ers_xprop_probe #(.NAME($sformatf("cr_return[%0d]", plane))) u_cr_return (
      .clk (core_clk), .value (cr_return[plane]), .valid (1'b1), .checking (checking), .holding (core_holding),
      .expected (1'b0), .report (report));
  end

  ers_xprop_probe #(.NAME("ring_out_valid")) u_ring_out_valid (
    .clk (ring_clk), .value (ring_out_valid), .valid (1'b1), .checking (checking), .holding (ring_holding),
    .expected (1'b0), .report (report));

  ers_xprop_probe #(.NAME("out_conn"), .WIDTH(10), .DATA(1'b1)) u_out_conn (
    .clk (core_clk), .value (out_conn), .valid (out_valid), .checking (checking), .holding (1'b0),
    .expected ('0), .report (report));

  ers_xprop_probe #(.NAME("out_data"), .WIDTH(512), .DATA(1'b1)) u_out_data (
    .clk (core_clk), .value (out_data), .valid (out_valid), .checking (checking), .holding (1'b0),
    .expected ('0), .report (report));

  ers_xprop_probe #(.NAME("ring_out_data"), .WIDTH(8), .DATA(1'b1)) u_ring_out_data (
    .clk (ring_clk), .value (ring_out_data), .valid (ring_out_valid), .checking (checking), .holding (1'b0),
    .expected ('0), .report (report));

endmodule
