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
  logic [1:0] index;

  // the bench ties each link's data lanes to its link number
  assign index = rx_data[1:0];

  assign beat_valid = ers_data_drive_pkg::beat_valid[index];
  assign beat_data = ers_data_drive_pkg::beat_data[index];
  assign link_reset = ers_data_drive_pkg::link_reset[index];
  assign frame_error = 1'b0;
  assign crc_error = 1'b0;
  assign scan_out = '0;
endmodule

module ers_sched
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
  input  logic [TIME_W-1:0]                  ins_due,
  output logic [1:0]                         ins_kind,

  output logic [19:0]                        fine_load,
  output logic [15:0]                        coarse_load,
  output logic                               walk_load,
  input  logic [NUM_BANKS-1:0]               fine_hold,
  input  logic [NUM_BANKS-1:0]               coarse_hold,
  output logic [NUM_BANKS-1:0]               read_busy,
  output logic [NUM_BANKS-1:0]               rescue_req,
  output logic [ROW_W-1:0]                   rescue_row,
  input  logic [NUM_BANKS-1:0]               rescue_valid,
  input  logic [NUM_BANKS-1:0]               drain_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:DESC_PLANE_LSB] desc_data,
  output logic [NUM_BANKS-1:0]               hold_take,
  output logic                               room_ahead,

  input  logic [NUM_BANKS-1:0]               store_hot,
  input  logic [NUM_BANKS-1:0]               abandon_hot,
  input  logic [ROW_W-1:0]                   store_row,
  input  logic                               res_valid,
  input  logic [NUM_BANKS-1:0]               res_hot,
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
  output logic                               upd_clean,

  input  logic                               ev_valid,
  input  logic [CONN_W-1:0]                  ev_conn,

  output logic [3:0]                         cnt_missing,
  output logic                               cnt_late_release,
  output logic                               cnt_rescue,
  output logic                               cnt_mismatch_stale,
  output logic                               cnt_released
);

  assign ins_kind = '0;
  assign fine_load = '0;
  assign coarse_load = '0;
  assign walk_load = 1'b0;
  assign read_busy = '0;
  assign rescue_req = '0;
  assign rescue_row = '0;
  assign hold_take = '0;
  assign room_ahead = 1'b0;
  assign su_valid = ers_data_drive_pkg::su_valid;
  assign su_bank = BANK_W'(ers_data_drive_pkg::su_bank);
  assign su_row = ers_data_drive_pkg::su_row;
  assign su_op = ers_data_drive_pkg::su_op;
  assign rel_valid = ers_data_drive_pkg::rel_valid;
  assign rel_bank = BANK_W'(ers_data_drive_pkg::rel_bank);
  assign rel_row = ers_data_drive_pkg::rel_row;
  assign rel_conn = ers_data_drive_pkg::rel_conn;
  assign rel_seq = ers_data_drive_pkg::rel_seq;
  assign rel_plane = ers_data_drive_pkg::rel_plane;
  assign acq_valid = ers_data_drive_pkg::acq_valid;
  assign acq_conn = ers_data_drive_pkg::acq_conn;
  assign deref_valid = ers_data_drive_pkg::deref_valid;
  assign deref_idx = ers_data_drive_pkg::deref_idx;
  assign upd_valid = ers_data_drive_pkg::upd_valid;
  assign upd_idx = ers_data_drive_pkg::upd_idx;
  assign upd_expected = ers_data_drive_pkg::upd_expected;
  assign upd_clean = 1'b0;
  assign cnt_missing = '0;
  assign cnt_late_release = 1'b0;
  assign cnt_rescue = 1'b0;
  assign cnt_mismatch_stale = 1'b0;
  assign cnt_released = 1'b0;

  // the real copy of the slot states, which the slice's assertion compares with the banks
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][1:0] sq_state;
  logic [1:0]                own_state;
  /* verilator lint_on UNUSEDSIGNAL */

  ers_slot_copy #(
    .NUM_BANKS (NUM_BANKS)
  ) u_slot_copy (
    .clk         (clk),
    .rst         (rst),
    .reserve_hot (res_hot),
    .reserve_row (res_row),
    .store_hot   (store_hot),
    .abandon_hot (abandon_hot),
    .store_row   (store_row),
    .su_valid    (su_valid),
    .su_bank     (su_bank),
    .su_row      (su_row),
    .su_op       (su_op),
    .sq_row      ('0),
    .sq_state    (sq_state),
    .own_bank    ('0),
    .own_row     ('0),
    .own_state   (own_state)
  );
endmodule

module ers_wheel_bank
  import ers_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [19:0]         fine_next,
  input  logic [15:0]         coarse_next,
  input  logic                walk_next,

  input  logic                ins_push,
  input  logic [1:0]          ins_kind,
  input  logic [4:0]          ins_fine_index,
  input  logic [4:0]          ins_coarse_index,
  input  logic [ROW_W-1:0]    ins_row,
  output logic [8:0]          ins_link,

  output logic                dreq_valid,
  output logic                dreq_write,
  output logic [ROW_W-1:0]    dreq_row,
  output logic [DESC_W-1:0]   dreq_wdata,
  input  logic                dreq_grant,
  input  logic                drsp_next,
  input  logic                drsp_valid,
  input  logic [DESC_W-1:0]   drsp_data,
  input  logic                read_busy,

  input  logic                rescue_req,
  input  logic [ROW_W-1:0]    rescue_row,
  output logic                rescue_valid,

  output logic                drain_valid,
  input  logic                hold_take,
  input  logic                room_ahead,

  output logic                fine_hold,
  output logic                coarse_hold
);

  assign ins_link = ers_data_drive_pkg::ins_link;
  assign dreq_valid = 1'b0;
  assign dreq_write = 1'b0;
  assign dreq_row = '0;
  assign dreq_wdata = '0;
  assign rescue_valid = 1'b0;
  assign drain_valid = 1'b0;
  assign fine_hold = 1'b0;
  assign coarse_hold = 1'b0;
endmodule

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
  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign cfg_enable = ers_data_drive_pkg::cfg_enable;
  assign treq_valid = ers_data_drive_pkg::treq_valid;
  assign treq_write = ers_data_drive_pkg::treq_write;
  assign treq_conn = ers_data_drive_pkg::treq_conn;
  assign treq_wdata = ers_data_drive_pkg::treq_wdata;
endmodule
