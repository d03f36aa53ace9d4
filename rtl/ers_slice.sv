module ers_slice
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 rx_clk0,
  input  logic                 rx_rst_n0,
  input  logic [31:0]          rx_data0,
  input  logic [1:0]           rx_frame0,
  input  logic                 rx_clk1,
  input  logic                 rx_rst_n1,
  input  logic [31:0]          rx_data1,
  input  logic [1:0]           rx_frame1,
  input  logic                 rx_clk2,
  input  logic                 rx_rst_n2,
  input  logic [31:0]          rx_data2,
  input  logic [1:0]           rx_frame2,
  input  logic                 rx_clk3,
  input  logic                 rx_rst_n3,
  input  logic [31:0]          rx_data3,
  input  logic [1:0]           rx_frame3,
  output logic [LINKS-1:0]     cr_return,

  input  logic [TIME_W-1:0]    timebase,

  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,

  output logic                 out_valid,
  output logic [CONN_W-1:0]    out_conn,
  output logic [PAYLOAD_W-1:0] out_data,

  // chains 0 to 8 are the top's own, 9 to 20 the receivers' and two a bank from 21 on
  input  logic                 scan_en,
  input  logic                 test_mode,
  // the top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20 + 2 * NUM_BANKS:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20 + 2 * NUM_BANKS:0] scan_out
);

  localparam int BANK_W = $clog2(NUM_BANKS);

  // core reset and slot phase, one phase register for each of the scheduler, classifier and crossbar
  localparam int PHASE_SCHED = 0;
  localparam int PHASE_CLASSIFIER = 1;
  localparam int PHASE_CROSSBAR = 2;

  logic rst;
  logic [2:0] phase;

  ers_core_reset #(
    .COPIES (3)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .phase     (phase)
  );

  logic [TIME_W-1:0] now;

  always_ff @(posedge core_clk) begin
    now <= timebase;
  end

  // link receivers
  logic [LINKS-1:0] rx_clk;
  logic [LINKS-1:0] rx_rst_n;
  logic [LINKS-1:0][31:0] rx_data;
  logic [LINKS-1:0][1:0] rx_frame;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  logic [LINKS-1:0] beat_valid;
  logic [LINKS-1:0][BEAT_W-1:0] beat_data;
  logic [LINKS-1:0] beat_ready;
  logic [LINKS-1:0] link_reset;
  logic [LINKS-1:0] frame_error;
  logic [LINKS-1:0] crc_error;

  ers_link_rx u_link0 (
    .rx_clk      (rx_clk[0]),
    .rx_rst_n    (rx_rst_n[0]),
    .rx_data     (rx_data[0]),
    .rx_frame    (rx_frame[0]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid[0]),
    .beat_data   (beat_data[0]),
    .beat_ready  (beat_ready[0]),
    .link_reset  (link_reset[0]),
    .frame_error (frame_error[0]),
    .crc_error   (crc_error[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:9]),
    .scan_out    (scan_out[11:9])
  );

  ers_link_rx u_link1 (
    .rx_clk      (rx_clk[1]),
    .rx_rst_n    (rx_rst_n[1]),
    .rx_data     (rx_data[1]),
    .rx_frame    (rx_frame[1]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid[1]),
    .beat_data   (beat_data[1]),
    .beat_ready  (beat_ready[1]),
    .link_reset  (link_reset[1]),
    .frame_error (frame_error[1]),
    .crc_error   (crc_error[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[14:12]),
    .scan_out    (scan_out[14:12])
  );

  ers_link_rx u_link2 (
    .rx_clk      (rx_clk[2]),
    .rx_rst_n    (rx_rst_n[2]),
    .rx_data     (rx_data[2]),
    .rx_frame    (rx_frame[2]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid[2]),
    .beat_data   (beat_data[2]),
    .beat_ready  (beat_ready[2]),
    .link_reset  (link_reset[2]),
    .frame_error (frame_error[2]),
    .crc_error   (crc_error[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[17:15]),
    .scan_out    (scan_out[17:15])
  );

  ers_link_rx u_link3 (
    .rx_clk      (rx_clk[3]),
    .rx_rst_n    (rx_rst_n[3]),
    .rx_data     (rx_data[3]),
    .rx_frame    (rx_frame[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid[3]),
    .beat_data   (beat_data[3]),
    .beat_ready  (beat_ready[3]),
    .link_reset  (link_reset[3]),
    .frame_error (frame_error[3]),
    .crc_error   (crc_error[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[20:18]),
    .scan_out    (scan_out[20:18])
  );

  assign scan_out[8:0] = '0;

  // cell assembly
  logic [LINKS-1:0] cls_request;
  logic [LINKS-1:0][CONN_W-1:0] cell_conn;
  logic [LINKS-1:0][SEQ_W-1:0] cell_seq;
  logic [LINKS-1:0][TIME_W-1:0] cell_timestamp;
  logic [LINKS-1:0] cell_hdr_error;
  logic [LINKS-1:0] cls_take;
  logic [LINKS-1:0] result_valid;
  logic result_accept;
  logic result_retry;
  logic [BANK_W-1:0] result_bank;
  logic [ROW_W-1:0] result_row;
  logic [TIME_W-1:0] result_due;
  logic [LINKS-1:0] store_request;
  logic [LINKS-1:0] abandon_request;
  logic [LINKS-1:0][BANK_W-1:0] slot_bank;
  logic [LINKS-1:0][ROW_W-1:0] slot_row;
  logic [LINKS-1:0][TIME_W-1:0] slot_due;
  logic [LINKS-1:0] store_take;
  logic [LINKS-1:0][CONN_W-1:0] slot_conn;
  logic [LINKS-1:0][SEQ_W-1:0] slot_seq;
  logic [LINKS-1:0] abandon_take;
  logic [LINKS-1:0][1:0] write_select;
  logic [LINKS-1:0][1:0][3:0][127:0] payload;

  for (genvar l = 0; l < LINKS; l++) begin : g_assembly
    ers_assembly #(
      .BANK_W (BANK_W)
    ) u_assembly (
      .clk             (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .link_reset      (link_reset[l]),
      .beat_valid      (beat_valid[l]),
      .beat_data       (beat_data[l]),
      .beat_ready      (beat_ready[l]),
      .cls_request     (cls_request[l]),
      .cell_conn       (cell_conn[l]),
      .cell_seq        (cell_seq[l]),
      .cell_timestamp  (cell_timestamp[l]),
      .cell_hdr_error  (cell_hdr_error[l]),
      .cls_take        (cls_take[l]),
      .result_valid    (result_valid[l]),
      .result_accept   (result_accept),
      .result_retry    (result_retry),
      .result_bank     (result_bank),
      .result_row      (result_row),
      .result_due      (result_due),
      .store_request   (store_request[l]),
      .abandon_request (abandon_request[l]),
      .slot_bank       (slot_bank[l]),
      .slot_row        (slot_row[l]),
      .slot_due        (slot_due[l]),
      .slot_conn       (slot_conn[l]),
      .slot_seq        (slot_seq[l]),
      .store_take      (store_take[l]),
      .abandon_take    (abandon_take[l]),
      .write_select    (write_select[l]),
      .payload         (payload[l])
    );
  end

  // register ring and counters
  logic cfg_enable;
  logic treq_valid;
  logic treq_write;
  logic [CONN_W-1:0] treq_conn;
  logic [ENTRY_W-1:0] treq_wdata;
  logic tack;
  logic [ENTRY_W-1:0] tack_data;
  logic tack_refused;
  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] cnt_inc;

  ers_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rst            (rst),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .treq_valid     (treq_valid),
    .treq_write     (treq_write),
    .treq_conn      (treq_conn),
    .treq_wdata     (treq_wdata),
    .tack           (tack),
    .tack_data      (tack_data),
    .tack_refused   (tack_refused),
    .cnt_inc        (cnt_inc)
  );

  // connection table and cache
  logic tbl_read_request;
  logic [CONN_W-1:0] tbl_read_conn;
  logic tbl_read_grant;
  logic [3:0][ENTRY_W-1:0] tbl_rdata;
  logic [3:0] tbl_wr_valid;
  logic [3:0][ROW_W-1:0] tbl_wr_row;
  logic [3:0][ENTRY_W-1:0] tbl_wr_data;
  logic entry_write;
  logic [CONN_W-1:0] entry_write_conn;
  logic [ENTRY_W-1:0] entry_write_data;
  logic wb_request;
  logic [CONN_W-1:0] wb_conn;
  logic [ENTRY_W-1:0] wb_data;
  logic wb_grant;
  logic fill_request;
  logic [CONN_W-1:0] fill_conn;
  logic fill_grant;

  ers_conn_table u_table (
    .clk              (core_clk),
    .rst              (rst),
    .entry_write      (entry_write),
    .entry_write_conn (entry_write_conn),
    .entry_write_data (entry_write_data),
    .wb_request       (wb_request),
    .wb_conn          (wb_conn),
    .wb_data          (wb_data),
    .wb_grant         (wb_grant),
    .fill_request     (fill_request),
    .fill_conn        (fill_conn),
    .fill_grant       (fill_grant),
    .read_request     (tbl_read_request),
    .read_conn        (tbl_read_conn),
    .read_grant       (tbl_read_grant),
    .rdata            (tbl_rdata),
    .wr_valid         (tbl_wr_valid),
    .wr_row           (tbl_wr_row),
    .wr_data          (tbl_wr_data)
  );

  logic acq_valid;
  logic [CONN_W-1:0] acq_conn;
  logic acq_ready;
  logic acq_filled;
  logic [NQ_W-1:0] acq_idx;
  logic deref_valid;
  logic [NQ_W-1:0] deref_idx;
  logic upd_valid;
  logic [NQ_W-1:0] upd_idx;
  logic [SEQ_W-1:0] upd_expected;
  logic upd_clean;
  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry;
  logic [NQ_ENTRIES-1:0] cache_valid;
  logic [NQ_ENTRIES-1:0] cache_ready;
  logic [NQ_ENTRIES-1:0][CONN_W-1:0] cache_conn;
  logic [WB_ENTRIES-1:0] buffer_valid;
  logic [WB_ENTRIES-1:0][CONN_W-1:0] buffer_conn;
  logic [WB_ENTRIES-1:0][ENTRY_W-1:0] buffer_entry;

  ers_conn_cache u_cache (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase            (phase[PHASE_SCHED]),
    .acq_valid        (acq_valid),
    .acq_conn         (acq_conn),
    .acq_ready        (acq_ready),
    .acq_filled       (acq_filled),
    .acq_idx          (acq_idx),
    .deref_valid      (deref_valid),
    .deref_idx        (deref_idx),
    .upd_valid        (upd_valid),
    .upd_idx          (upd_idx),
    .upd_expected     (upd_expected),
    .upd_clean        (upd_clean),
    .cache_entry      (cache_entry),
    .cache_valid      (cache_valid),
    .cache_ready      (cache_ready),
    .cache_conn       (cache_conn),
    .buffer_valid     (buffer_valid),
    .buffer_conn      (buffer_conn),
    .buffer_entry     (buffer_entry),
    .cache_write_data (entry_write_data),
    .entry_write      (entry_write),
    .entry_write_conn (entry_write_conn),
    .wb_request       (wb_request),
    .wb_conn          (wb_conn),
    .wb_data          (wb_data),
    .wb_grant         (wb_grant),
    .fill_request     (fill_request),
    .fill_conn        (fill_conn),
    .fill_grant       (fill_grant),
    .tbl_rdata        (tbl_rdata)
  );

  // classifier
  logic query_valid;
  logic [ROW_W-1:0] query_row;
  logic [ROW_W-1:0] window_base;
  logic [2:0] window_size;
  logic [NUM_BANKS-1:0] query_busy;
  logic [NUM_BANKS-1:0] window_busy;
  logic su_valid;
  logic [BANK_W-1:0] su_bank;
  logic [ROW_W-1:0] su_row;
  logic [1:0] su_op;
  logic reserve_valid;
  logic [NUM_BANKS-1:0] reserve_hot;
  logic [BANK_W-1:0] reserve_bank;
  logic [ROW_W-1:0] reserve_row;
  logic drop_credit_valid;
  logic [PLANE_W-1:0] drop_credit_plane;
  logic count_accept;
  logic [PLANE_W-1:0] count_accept_plane;
  logic [5:0] count_drop;
  logic [SEQ_W-1:0] count_missing;
  logic count_restart;
  logic count_refused;

  ers_classifier #(
    .NUM_BANKS (NUM_BANKS)
  ) u_classifier (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase            (phase[PHASE_CLASSIFIER]),
    .timebase         (now),
    .cfg_enable       (cfg_enable),
    .cls_request      (cls_request),
    .cell_conn        (cell_conn),
    .cell_seq         (cell_seq),
    .cell_timestamp   (cell_timestamp),
    .cell_hdr_error   (cell_hdr_error),
    .cls_take         (cls_take),
    .result_valid     (result_valid),
    .result_accept    (result_accept),
    .result_retry     (result_retry),
    .result_bank      (result_bank),
    .result_row       (result_row),
    .result_due       (result_due),
    .treq_valid       (treq_valid),
    .treq_write       (treq_write),
    .treq_conn        (treq_conn),
    .treq_wdata       (treq_wdata),
    .tack             (tack),
    .tack_data        (tack_data),
    .tack_refused     (tack_refused),
    .tbl_read_request (tbl_read_request),
    .tbl_read_conn    (tbl_read_conn),
    .tbl_read_grant   (tbl_read_grant),
    .tbl_rdata        (tbl_rdata),
    .tbl_wr_valid     (tbl_wr_valid),
    .tbl_wr_row       (tbl_wr_row),
    .tbl_wr_data      (tbl_wr_data),
    .entry_write      (entry_write),
    .entry_write_conn (entry_write_conn),
    .entry_write_data (entry_write_data),
    .cache_valid      (cache_valid),
    .cache_conn       (cache_conn),
    .cache_entry      (cache_entry),
    .buffer_valid     (buffer_valid),
    .buffer_conn      (buffer_conn),
    .buffer_entry     (buffer_entry),
    .upd_valid        (upd_valid),
    .upd_idx          (upd_idx),
    .upd_expected     (upd_expected),
    .cache_write      (),
    .cache_write_hot  (),
    .query_valid      (query_valid),
    .query_row        (query_row),
    .window_base      (window_base),
    .window_size      (window_size),
    .query_busy       (query_busy),
    .window_busy      (window_busy),
    .su_valid         (su_valid),
    .su_bank          (su_bank),
    .su_row           (su_row),
    .su_op            (su_op),
    .reserve_valid    (reserve_valid),
    .reserve_hot      (reserve_hot),
    .reserve_bank     (reserve_bank),
    .reserve_row      (reserve_row),
    .credit_valid     (drop_credit_valid),
    .credit_plane     (drop_credit_plane),
    .count_accept     (count_accept),
    .count_plane      (count_accept_plane),
    .count_drop       (count_drop),
    .count_missing    (count_missing),
    .count_restart    (count_restart),
    .count_refused    (count_refused)
  );

  // write crossbar
  logic ins_valid;
  logic [TIME_W-1:0] ins_due;
  logic [NUM_BANKS-1:0] store_valid;
  logic [NUM_BANKS-1:0] abandon_valid;
  logic [ROW_W-1:0] store_row;
  logic [3:0][127:0] store_payload;
  logic [DESC_W-1:DESC_PLANE_LSB] store_fields;
  logic ev_valid;
  logic [CONN_W-1:0] ev_conn;
  logic count_discard;
  logic [PLANE_W-1:0] count_discard_plane;

  ers_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .phase           (phase[PHASE_CROSSBAR]),
    .store_request   (store_request),
    .abandon_request (abandon_request),
    .slot_bank       (slot_bank),
    .slot_row        (slot_row),
    .slot_due        (slot_due),
    .slot_conn       (slot_conn),
    .slot_seq        (slot_seq),
    .write_select    (write_select),
    .payload         (payload),
    .store_take      (store_take),
    .abandon_take    (abandon_take),
    .ins_valid       (ins_valid),
    .ins_due         (ins_due),
    .store_valid     (store_valid),
    .abandon_valid   (abandon_valid),
    .store_row       (store_row),
    .store_payload   (store_payload),
    .store_fields    (store_fields),
    .ev_valid        (ev_valid),
    .ev_conn         (ev_conn),
    .count_discard   (count_discard),
    .count_plane     (count_discard_plane)
  );

  // scheduler
  logic [1:0] ins_kind;
  logic [19:0] fine_load;
  logic [15:0] coarse_load;
  logic walk_load;
  logic [NUM_BANKS-1:0] fine_hold;
  logic [NUM_BANKS-1:0] coarse_hold;
  logic [NUM_BANKS-1:0] read_busy;
  logic [NUM_BANKS-1:0] rescue_req;
  logic [ROW_W-1:0] rescue_row;
  logic [NUM_BANKS-1:0] rescue_valid;
  logic [NUM_BANKS-1:0] drain_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:DESC_PLANE_LSB] desc_data;
  logic [NUM_BANKS-1:0] hold_take;
  logic room_ahead;
  logic rel_valid;
  logic [BANK_W-1:0] rel_bank;
  logic [ROW_W-1:0] rel_row;
  logic [CONN_W-1:0] rel_conn;
  logic [SEQ_W-1:0] rel_seq;
  logic [PLANE_W-1:0] rel_plane;
  logic [3:0] cnt_missing;
  logic cnt_late_release;
  logic cnt_rescue;
  logic cnt_mismatch_stale;
  logic cnt_released;

  ers_sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sched (
    .clk                (core_clk),
    .rst                (rst),
    .phase              (phase[PHASE_SCHED]),
    .now                (now),
    .ins_valid          (ins_valid),
    .ins_due            (ins_due),
    .ins_kind           (ins_kind),
    .fine_load          (fine_load),
    .coarse_load        (coarse_load),
    .walk_load          (walk_load),
    .fine_hold          (fine_hold),
    .coarse_hold        (coarse_hold),
    .read_busy          (read_busy),
    .rescue_req         (rescue_req),
    .rescue_row         (rescue_row),
    .rescue_valid       (rescue_valid),
    .drain_valid        (drain_valid),
    .desc_data          (desc_data),
    .hold_take          (hold_take),
    .room_ahead         (room_ahead),
    .store_hot          (store_valid),
    .abandon_hot        (abandon_valid),
    .store_row          (store_row),
    .res_valid          (reserve_valid),
    .res_hot            (reserve_hot),
    .res_bank           (reserve_bank),
    .res_row            (reserve_row),
    .su_valid           (su_valid),
    .su_bank            (su_bank),
    .su_row             (su_row),
    .su_op              (su_op),
    .rel_valid          (rel_valid),
    .rel_bank           (rel_bank),
    .rel_row            (rel_row),
    .rel_conn           (rel_conn),
    .rel_seq            (rel_seq),
    .rel_plane          (rel_plane),
    .acq_valid          (acq_valid),
    .acq_conn           (acq_conn),
    .acq_ready          (acq_ready),
    .acq_filled         (acq_filled),
    .acq_idx            (acq_idx),
    .deref_valid        (deref_valid),
    .deref_idx          (deref_idx),
    .cache_entry        (cache_entry),
    .cache_ready        (cache_ready),
    .upd_valid          (upd_valid),
    .upd_idx            (upd_idx),
    .upd_expected       (upd_expected),
    .upd_clean          (upd_clean),
    .ev_valid           (ev_valid),
    .ev_conn            (ev_conn),
    .cnt_missing        (cnt_missing),
    .cnt_late_release   (cnt_late_release),
    .cnt_rescue         (cnt_rescue),
    .cnt_mismatch_stale (cnt_mismatch_stale),
    .cnt_released       (cnt_released)
  );

  // banks
  localparam int READ_W = 1 + CONN_W + SEQ_W + PAYLOAD_W;

  logic [NUM_BANKS-1:0][READ_W-1:0] bank_read;
  logic su_done;

  assign su_done = su_op == SU_RESCUE;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic capture_valid;
    logic [CONN_W+SEQ_W-1:0] capture_tag;
    logic [3:0][127:0] capture_payload;

    ers_bank u_bank (
      .core_clk        (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[21 + 2 * b +: 2]),
      .scan_out        (scan_out[21 + 2 * b +: 2]),
      .store_valid     (store_valid[b]),
      .abandon_valid   (abandon_valid[b]),
      .store_row       (store_row),
      .store_payload   (store_payload),
      .store_fields    (store_fields),
      .store_kind      (ins_kind),
      .store_period    (ins_due[12:4]),
      .read_valid      (rel_valid && (rel_bank == BANK_W'(b))),
      .read_row        (rel_row),
      .capture_valid   (capture_valid),
      .capture_tag     (capture_tag),
      .capture_payload (capture_payload),
      .reserve_valid   (reserve_hot[b]),
      .reserve_row     (reserve_row),
      .su_valid        (su_valid && (su_bank == BANK_W'(b))),
      .su_row          (su_row),
      .su_done         (su_done),
      .query_valid     (query_valid),
      .query_row       (query_row),
      .query_busy      (query_busy[b]),
      .window_base     (window_base),
      .window_size     (window_size),
      .window_busy     (window_busy[b]),
      .fine_next       (fine_load),
      .coarse_next     (coarse_load),
      .walk_next       (walk_load),
      .fine_hold       (fine_hold[b]),
      .coarse_hold     (coarse_hold[b]),
      .read_busy       (read_busy[b]),
      .rescue_req      (rescue_req[b]),
      .rescue_row      (rescue_row),
      .rescue_valid    (rescue_valid[b]),
      .drain_valid     (drain_valid[b]),
      .desc_data       (desc_data[b]),
      .hold_take       (hold_take[b]),
      .room_ahead      (room_ahead)
    );

    assign bank_read[b] = {capture_valid, capture_tag, capture_payload};
  end

  // Read merge along the spine, west to east, into the group register at the east end. The banks stand in two
  // rows, and column c holds bank c south of the spine and bank c + NUM_BANKS / 2 north of it, so the list
  // below gives the banks in the order in which they join the merge. A bank that is not read drives zeros.
  localparam int HALF = NUM_BANKS / 2;
  localparam int MERGE_ORDER [8] = '{0, HALF, 1, HALF + 1, 2, HALF + 2, 3, HALF + 3};

  logic [HALF:0][READ_W-1:0] merge;

  assign merge[0] = '0;

  for (genvar c = 0; c < HALF; c++) begin : g_merge
    assign merge[c + 1] = merge[c] | bank_read[MERGE_ORDER[2 * c]] | bank_read[MERGE_ORDER[2 * c + 1]];
  end

  // output
  logic release_credit_valid;
  logic [PLANE_W-1:0] release_credit_plane;
  logic count_mismatch;

  ers_output u_output (
    .clk            (core_clk),
    .rst            (rst),
    .rel_valid      (rel_valid),
    .rel_conn       (rel_conn),
    .rel_seq        (rel_seq),
    .rel_plane      (rel_plane),
    .read_valid     (merge[HALF][READ_W-1]),
    .read_tag       (merge[HALF][PAYLOAD_W +: CONN_W + SEQ_W]),
    .read_payload   (merge[HALF][PAYLOAD_W-1:0]),
    .out_valid      (out_valid),
    .out_conn       (out_conn),
    .out_data       (out_data),
    .credit_valid   (release_credit_valid),
    .credit_plane   (release_credit_plane),
    .count_mismatch (count_mismatch)
  );

  ers_credit u_credit (
    .clk           (core_clk),
    .rst           (rst),
    .drop_valid    (drop_credit_valid),
    .drop_plane    (drop_credit_plane),
    .release_valid (release_credit_valid),
    .release_plane (release_credit_plane),
    .cr_return     (cr_return)
  );

  // counter increments
  always_comb begin
    cnt_inc = '0;
    for (int p = 0; p < LINKS; p++) begin
      cnt_inc[CNT_ACCEPTED0 + p] = CNT_ADD_W'(count_accept && (count_accept_plane == PLANE_W'(p)));
      cnt_inc[CNT_LINK_DISCARD0 + p] = CNT_ADD_W'(count_discard && (count_discard_plane == PLANE_W'(p)));
      cnt_inc[CNT_FRAME_ERROR0 + p] = CNT_ADD_W'(frame_error[p]);
      cnt_inc[CNT_CRC_ERROR0 + p] = CNT_ADD_W'(crc_error[p]);
    end
    cnt_inc[CNT_RELEASED] = CNT_ADD_W'(cnt_released);
    cnt_inc[CNT_DROP_HEADER] = CNT_ADD_W'(count_drop[0]);
    cnt_inc[CNT_DROP_DISABLED] = CNT_ADD_W'(count_drop[1]);
    cnt_inc[CNT_DROP_EARLY] = CNT_ADD_W'(count_drop[2]);
    cnt_inc[CNT_DROP_DUPLICATE] = CNT_ADD_W'(count_drop[3]);
    cnt_inc[CNT_DROP_BEYOND] = CNT_ADD_W'(count_drop[4]);
    cnt_inc[CNT_DROP_LATE] = CNT_ADD_W'(count_drop[5]);
    cnt_inc[CNT_MISSING] = count_missing + CNT_ADD_W'(cnt_missing);
    cnt_inc[CNT_RESTART] = CNT_ADD_W'(count_restart);
    cnt_inc[CNT_LATE_RELEASE] = CNT_ADD_W'(cnt_late_release);
    cnt_inc[CNT_RESCUE] = CNT_ADD_W'(cnt_rescue);
    cnt_inc[CNT_MISMATCH] = CNT_ADD_W'(count_mismatch) + CNT_ADD_W'(cnt_mismatch_stale);
    cnt_inc[CNT_TABLE_REFUSED] = CNT_ADD_W'(count_refused);
  end

  // Set by the first reset edge and read by the assertions alone, which must not judge a random start state
  // before it, nor a word lost to a reset in the read path. The initial values hold only in simulation, and
  // synthesis drops the unread registers.
  logic reset_seen;
  logic [2:0] reset_age;

  initial begin
    reset_seen = 1'b0;
    reset_age = 3'd0;
  end

  always @(posedge core_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      reset_age <= 3'd0;
    end else if (reset_age != 3'd6) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  // Release latency: the command follows its decision by one cycle and its word by five more. A word whose
  // descriptor does not match is suppressed and counted in that cycle instead.
  release_word_latency: assert property (@(posedge core_clk) disable iff (rst || !reset_seen || reset_age != 3'd6)
                                         $past(rel_valid, 5) |-> (out_valid && out_conn == $past(rel_conn, 5)) ||
                                                                 count_mismatch);
  word_has_release: assert property (@(posedge core_clk) disable iff (rst || !reset_seen || reset_age != 3'd6)
                                     out_valid |-> $past(rel_valid, 5));

  // Every bank's slot-state array equals the release step's copy of the cycle before. The comparison starts
  // after two reset cycles in a row, since both arrays are cleared by the first and the copy of the cycle
  // before is judged only from the second.
  logic reset_last;
  logic reset_held;

  initial begin
    reset_last = 1'b0;
    reset_held = 1'b0;
  end

  always @(posedge core_clk) begin
    reset_last <= rst;
    if (rst && reset_last) begin
      reset_held <= 1'b1;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_copy_check
    slot_copy_matches: assert property (@(posedge core_clk) disable iff (rst || !reset_held)
                                        g_bank[b].u_bank.u_slots.state == $past(u_sched.u_slot_copy.state[b]));
  end

endmodule
