module ers_ring
  import ers_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,

  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              rst,
  input  logic                              test_mode,
  output logic                              cfg_enable,
  output logic                              treq_valid,
  output logic                              treq_write,
  output logic [CONN_W-1:0]                 treq_conn,
  output logic [ENTRY_W-1:0]                treq_wdata,
  input  logic                              tack,
  input  logic [ENTRY_W-1:0]                tack_data,
  input  logic                              tack_refused,
  input  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] cnt_inc
);

  // resets
  logic ring_rst_sync_n;
  logic core_view_sync_n;
  logic ring_view_sync_n;
  logic ring_rst;
  logic core_in_reset;
  logic handshake_rst;

  ers_sync_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  ers_sync_reset u_core_view (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_view_sync_n)
  );

  ers_sync_reset u_ring_view (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_view_sync_n)
  );

  assign ring_rst = !ring_rst_sync_n;
  assign core_in_reset = !core_view_sync_n;

  // a ring reset seen in the core drops a latched request
  assign handshake_rst = rst || !ring_view_sync_n;

  // nodes in ring order
  logic       cfg_out_valid;
  logic [7:0] cfg_out_data;
  logic       enable;
  logic       table_busy;
  logic       table_refused;
  logic       refused_clear;

  ers_ring_cfg u_ring_cfg (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (cfg_out_valid),
    .out_data      (cfg_out_data),
    .core_in_reset (core_in_reset),
    .refused_clear (refused_clear),
    .enable        (enable),
    .table_busy    (table_busy),
    .table_refused (table_refused),
    .core_clk      (core_clk),
    .core_rst      (handshake_rst),
    .treq_valid    (treq_valid),
    .treq_write    (treq_write),
    .treq_conn     (treq_conn),
    .treq_wdata    (treq_wdata),
    .tack          (tack),
    .tack_data     (tack_data),
    .tack_refused  (tack_refused)
  );

  logic                     snap_take;
  logic [CNT_NUM-1:0][31:0] snap_counts;

  ers_ring_cnt u_ring_cnt (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .in_valid      (cfg_out_valid),
    .in_data       (cfg_out_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .core_in_reset (core_in_reset),
    .table_busy    (table_busy),
    .table_refused (table_refused),
    .refused_clear (refused_clear),
    .core_clk      (core_clk),
    .core_rst      (handshake_rst),
    .snap_take     (snap_take),
    .snap_counts   (snap_counts)
  );

  // core side
  ers_counters u_counters (
    .clk         (core_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .cnt_inc     (cnt_inc),
    .snap_take   (snap_take),
    .snapshot    (snap_counts)
  );

  ers_sync_bit u_enable_sync (
    .clk (core_clk),
    .rst (rst),
    .d   (enable),
    .q   (cfg_enable)
  );

endmodule
