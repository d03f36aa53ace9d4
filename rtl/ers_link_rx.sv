module ers_link_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [1:0]  rx_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        beat_valid,
  output logic [69:0] beat_data,
  input  logic        beat_ready,
  output logic        link_reset,
  output logic        frame_error,
  output logic        crc_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // resets
  logic reset_in_n;
  logic core_sync_rst_n;
  logic rx_reset_request;
  logic link_reset_next;
  logic rx_reset_source_n;
  logic rx_sync_rst_n;
  logic rx_rst;
  logic rx_active;

  assign reset_in_n = rx_rst_n & core_rst_n;

  ers_sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  ers_link_reset u_link_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .rx_active        (rx_active),
    .rx_reset_request (rx_reset_request),
    .link_reset       (link_reset),
    .link_reset_next  (link_reset_next)
  );

  // the port's gate stays a cell of its own, as in the synchronizer, so the raw reset stays out of the
  // request's path in function
  (* keep *) logic rx_reset_scan_n;
  (* keep *) logic rx_reset_func_n;

  assign rx_reset_scan_n = test_mode & reset_in_n;
  assign rx_reset_func_n = !test_mode & !rx_reset_request;
  assign rx_reset_source_n = rx_reset_scan_n | rx_reset_func_n;

  ers_sync_reset u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (rx_sync_rst_n)
  );

  assign rx_rst = !rx_sync_rst_n;

  always_ff @(posedge rx_clk) begin
    rx_active <= rx_sync_rst_n;
  end

  // capture
  logic [33:0] rise_q;
  logic [33:0] fall_q;

  ers_ddr_capture u_capture (
    .rx_clk   (rx_clk),
    .rx_data  (rx_data),
    .rx_frame (rx_frame),
    .rise_q   (rise_q),
    .fall_q   (fall_q)
  );

  // framing and header check
  logic        fifo_full;
  logic        fifo_write;
  logic [69:0] fifo_wdata;
  logic        frame_event;
  logic        crc_event;

  ers_link_framer u_framer (
    .rx_clk      (rx_clk),
    .rst         (rx_rst),
    .rise_q      (rise_q),
    .fall_q      (fall_q),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_wdata  (fifo_wdata),
    .frame_event (frame_event),
    .crc_event   (crc_event)
  );

  // beats to the core clock
  ers_async_fifo #(
    .WIDTH  (70),
    .ADDR_W (4)
  ) u_fifo (
    .scan_en    (scan_en),
    .write_clk  (rx_clk),
    .write_rst  (rx_rst),
    .write      (fifo_write),
    .write_data (fifo_wdata),
    .full       (fifo_full),
    .read_clk   (core_clk),
    .read_rst   (link_reset_next),
    .read_valid (beat_valid),
    .read_data  (beat_data),
    .read_ready (beat_ready)
  );

  // error events to the core clock
  ers_event_sync u_frame_event (
    .source_clk   (rx_clk),
    .source_rst   (rx_rst),
    .source_event (frame_event),
    .target_clk   (core_clk),
    .target_rst   (link_reset_next),
    .target_pulse (frame_error)
  );

  ers_event_sync u_crc_event (
    .source_clk   (rx_clk),
    .source_rst   (rx_rst),
    .source_event (crc_event),
    .target_clk   (core_clk),
    .target_rst   (link_reset_next),
    .target_pulse (crc_error)
  );

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 3'b000;

endmodule
