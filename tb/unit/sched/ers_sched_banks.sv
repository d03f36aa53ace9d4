module ers_sched_banks
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               phase,
  input  logic [TIME_W-1:0]                  now,

  input  logic                               ins_valid,
  input  logic [BANK_W-1:0]                  ins_bank,
  input  logic [ROW_W-1:0]                   ins_row,
  input  logic [TIME_W-1:0]                  ins_due,
  output logic [8:0]                         ins_link,

  output logic [NUM_BANKS-1:0]               dreq_valid,
  output logic [NUM_BANKS-1:0]               dreq_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]    dreq_row,
  output logic [NUM_BANKS-1:0][DESC_W-1:0]   dreq_wdata,
  input  logic [NUM_BANKS-1:0]               dreq_grant,
  input  logic [NUM_BANKS-1:0]               drsp_next,
  input  logic [NUM_BANKS-1:0]               drsp_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0]   drsp_data,
  output logic [NUM_BANKS-1:0]               rescue_grant,

  input  logic                               res_valid,
  input  logic [BANK_W-1:0]                  res_bank,
  input  logic [ROW_W-1:0]                   res_row,
  output logic                               su_valid,
  output logic [BANK_W-1:0]                  su_bank,
  output logic [ROW_W-1:0]                   su_row,
  output logic [1:0]                         su_op,

  output logic                               rel_valid,
  output logic [BANK_W-1:0]                  rel_bank,
  output logic [ROW_W-1:0]                   rel_row,
  output logic [CONN_W-1:0]                  rel_conn,
  output logic [SEQ_W-1:0]                   rel_seq,
  output logic [PLANE_W-1:0]                 rel_plane,

  output logic                               acq_valid,
  output logic [CONN_W-1:0]                  acq_conn,
  input  logic                               acq_ready,
  input  logic                               acq_filled,
  input  logic [NQ_W-1:0]                    acq_idx,
  output logic                               deref_valid,
  output logic [NQ_W-1:0]                    deref_idx,
  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
  input  logic [NQ_ENTRIES-1:0]              cache_ready,
  output logic                               upd_valid,
  output logic [NQ_W-1:0]                    upd_idx,
  output logic [SEQ_W-1:0]                   upd_expected,

  input  logic                               ev_valid,
  input  logic [CONN_W-1:0]                  ev_conn,

  output logic [3:0]                         cnt_missing,
  output logic                               cnt_late_release,
  output logic                               cnt_rescue,
  output logic                               cnt_mismatch_stale,
  output logic                               cnt_released
);

  logic [NUM_BANKS-1:0]                         store_hot;
  logic [NUM_BANKS-1:0]                         reserve_hot;
  logic [1:0]                                   ins_kind;
  logic [19:0]                                  fine_load;
  logic [15:0]                                  coarse_load;
  logic                                         walk_load;
  logic [NUM_BANKS-1:0]                         fine_hold;
  logic [NUM_BANKS-1:0]                         coarse_hold;
  logic [NUM_BANKS-1:0]                         read_busy;
  logic [NUM_BANKS-1:0]                         rescue_req;
  logic [ROW_W-1:0]                             rescue_row;
  logic [NUM_BANKS-1:0]                         rescue_valid;
  logic [NUM_BANKS-1:0]                         drain_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:DESC_PLANE_LSB] desc_data;
  logic [NUM_BANKS-1:0]                         hold_take;
  logic                                         room_ahead;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hot
    assign store_hot[b] = ins_valid && (ins_bank == BANK_W'(b));
    assign reserve_hot[b] = res_valid && (res_bank == BANK_W'(b));
  end

  ers_sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sched (
    .clk                (clk),
    .rst                (rst),
    .phase              (phase),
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
    .store_hot          (store_hot),
    .abandon_hot        ('0),
    .store_row          (ins_row),
    .res_valid          (res_valid),
    .res_hot            (reserve_hot),
    .res_bank           (res_bank),
    .res_row            (res_row),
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
    .ev_valid           (ev_valid),
    .ev_conn            (ev_conn),
    .cnt_missing        (cnt_missing),
    .cnt_late_release   (cnt_late_release),
    .cnt_rescue         (cnt_rescue),
    .cnt_mismatch_stale (cnt_mismatch_stale),
    .cnt_released       (cnt_released)
  );

  // each bank gives the link of its own store in the cycle after the insert
  logic [NUM_BANKS-1:0][8:0] bank_link;
  logic [BANK_W-1:0]         link_bank;

  always_ff @(posedge clk) begin
    link_bank <= ins_bank;
  end

  assign ins_link = bank_link[link_bank];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ers_wheel_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .fine_next        (fine_load),
      .coarse_next      (coarse_load),
      .walk_next        (walk_load),
      .ins_push         (store_hot[b]),
      .ins_kind         (ins_kind),
      .ins_fine_index   (ins_due[8:4]),
      .ins_coarse_index (ins_due[12:8]),
      .ins_row          (ins_row),
      .ins_link         (bank_link[b]),
      .dreq_valid       (dreq_valid[b]),
      .dreq_write       (dreq_write[b]),
      .dreq_row         (dreq_row[b]),
      .dreq_wdata       (dreq_wdata[b]),
      .dreq_grant       (dreq_grant[b]),
      .drsp_next        (drsp_next[b]),
      .drsp_valid       (drsp_valid[b]),
      .drsp_data        (drsp_data[b]),
      .read_busy        (read_busy[b]),
      .rescue_req       (rescue_req[b]),
      .rescue_row       (rescue_row),
      .rescue_valid     (rescue_valid[b]),
      .drain_valid      (drain_valid[b]),
      .hold_take        (hold_take[b]),
      .room_ahead       (room_ahead),
      .fine_hold        (fine_hold[b]),
      .coarse_hold      (coarse_hold[b])
    );

    assign desc_data[b] = drsp_data[b][DESC_W-1:DESC_PLANE_LSB];
    assign rescue_grant[b] = u_bank.grant_rescue;
  end

endmodule
