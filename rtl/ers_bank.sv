module ers_bank
  import ers_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst,

  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the bank's own chains are stitched after synthesis, and it has no reset of its own to bypass
  input  logic                              test_mode,
  input  logic [1:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                        scan_out,

  // store and abandon
  input  logic                              store_valid,
  input  logic                              abandon_valid,
  input  logic [ROW_W-1:0]                  store_row,
  input  logic [3:0][127:0]                 store_payload,
  input  logic [DESC_W-1:DESC_PLANE_LSB]    store_fields,
  input  logic [1:0]                        store_kind,
  input  logic [8:0]                        store_period,

  // playout read
  input  logic                              read_valid,
  input  logic [ROW_W-1:0]                  read_row,
  output logic                              capture_valid,
  output logic [CONN_W+SEQ_W-1:0]           capture_tag,
  output logic [3:0][127:0]                 capture_payload,

  // slot states
  input  logic                              reserve_valid,
  input  logic [ROW_W-1:0]                  reserve_row,
  input  logic                              su_valid,
  input  logic [ROW_W-1:0]                  su_row,
  input  logic                              su_done,
  input  logic                              query_valid,
  input  logic [ROW_W-1:0]                  query_row,
  output logic                              query_busy,
  input  logic [ROW_W-1:0]                  window_base,
  input  logic [2:0]                        window_size,
  output logic                              window_busy,

  // timing wheel
  input  logic [19:0]                       fine_next,
  input  logic [15:0]                       coarse_next,
  input  logic                              walk_next,
  output logic                              fine_hold,
  output logic                              coarse_hold,
  input  logic                              read_busy,
  input  logic                              rescue_req,
  input  logic [ROW_W-1:0]                  rescue_row,
  output logic                              rescue_valid,
  output logic                              drain_valid,
  output logic [DESC_W-1:DESC_PLANE_LSB]    desc_data,
  input  logic                              hold_take,
  input  logic                              room_ahead
);

  assign scan_out = '0;

  logic              dreq_valid;
  logic              dreq_write;
  logic [ROW_W-1:0]  dreq_row;
  logic [DESC_W-1:0] dreq_wdata;
  logic              dreq_grant;
  logic              drsp_next;
  logic              drsp_valid;
  logic [DESC_W-1:0] drsp_data;
  logic [8:0]        store_link;

  assign desc_data = drsp_data[DESC_W-1:DESC_PLANE_LSB];

  ers_rob_bank u_rob (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store_valid     (store_valid),
    .store_row       (store_row),
    .store_payload   (store_payload),
    .store_fields    (store_fields),
    .store_link      (store_link),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .dreq_valid      (dreq_valid),
    .dreq_write      (dreq_write),
    .dreq_row        (dreq_row),
    .dreq_wdata      (dreq_wdata),
    .dreq_grant      (dreq_grant),
    .drsp_next       (drsp_next),
    .drsp_valid      (drsp_valid),
    .drsp_data       (drsp_data),
    .capture_valid   (capture_valid),
    .capture_tag     (capture_tag),
    .capture_payload (capture_payload)
  );

  ers_slot_states u_slots (
    .clk           (core_clk),
    .rst           (rst),
    .reserve_valid (reserve_valid),
    .reserve_row   (reserve_row),
    .store_valid   (store_valid),
    .abandon_valid (abandon_valid),
    .store_row     (store_row),
    .su_valid      (su_valid),
    .su_row        (su_row),
    .su_done       (su_done),
    .query_valid   (query_valid),
    .query_row     (query_row),
    .query_busy    (query_busy),
    .window_base   (window_base),
    .window_size   (window_size),
    .window_busy   (window_busy)
  );

  ers_wheel_bank u_wheel (
    .clk              (core_clk),
    .rst              (rst),
    .fine_next        (fine_next),
    .coarse_next      (coarse_next),
    .walk_next        (walk_next),
    .ins_push         (store_valid),
    .ins_kind         (store_kind),
    .ins_fine_index   (store_period[4:0]),
    .ins_coarse_index (store_period[8:4]),
    .ins_row          (store_row),
    .ins_link         (store_link),
    .dreq_valid       (dreq_valid),
    .dreq_write       (dreq_write),
    .dreq_row         (dreq_row),
    .dreq_wdata       (dreq_wdata),
    .dreq_grant       (dreq_grant),
    .drsp_next        (drsp_next),
    .drsp_valid       (drsp_valid),
    .drsp_data        (drsp_data),
    .read_busy        (read_busy),
    .rescue_req       (rescue_req),
    .rescue_row       (rescue_row),
    .rescue_valid     (rescue_valid),
    .drain_valid      (drain_valid),
    .hold_take        (hold_take),
    .room_ahead       (room_ahead),
    .fine_hold        (fine_hold),
    .coarse_hold      (coarse_hold)
  );

endmodule
