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
  input  logic [BANK_W-1:0]                  ins_bank,
  input  logic [ROW_W-1:0]                   ins_row,
  /* verilator lint_off UNUSEDSIGNAL */
  // the wheel works in 16 ns periods and needs no connection at the store insert
  input  logic [TIME_W-1:0]                  ins_due,
  input  logic [CONN_W-1:0]                  ins_conn,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                         ins_link,

  output logic [NUM_BANKS-1:0]               dreq_valid,
  output logic [NUM_BANKS-1:0]               dreq_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]    dreq_row,
  output logic [NUM_BANKS-1:0][DESC_W-1:0]   dreq_wdata,
  input  logic [NUM_BANKS-1:0]               dreq_grant,
  input  logic [NUM_BANKS-1:0]               drsp_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0]   drsp_data,

  output logic [NUM_BANKS-1:0][ROW_W-1:0]    sq_row,
  input  logic [NUM_BANKS-1:0][1:0]          sq_state,
  output logic [BANK_W-1:0]                  own_bank,
  output logic [ROW_W-1:0]                   own_row,
  input  logic [1:0]                         own_state,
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
  input  logic [NQ_W-1:0]                    acq_idx,
  output logic                               deref_valid,
  output logic [NQ_W-1:0]                    deref_idx,
  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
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

  localparam logic [1:0] KIND_NOW = 2'd0;
  localparam logic [1:0] KIND_FINE = 2'd1;
  localparam logic [1:0] KIND_COARSE = 2'd2;

  // a local copy of the timebase for the wide fan-out of the wheel pointers and the near queue
  logic [TIME_W-1:0] now_copy;

  always_ff @(posedge clk) begin
    now_copy <= now;
  end

  // wheel pointers: fine period and coarse period being drained and walked
  logic [19:0] fine_ptr;
  logic [15:0] coarse_ptr;
  logic        walk_enable;
  logic        walk_soon;
  logic        store_pending;

  logic [NUM_BANKS-1:0] fine_busy;
  logic [NUM_BANKS-1:0] coarse_busy;
  logic [NUM_BANKS-1:0] fine_block;
  logic [NUM_BANKS-1:0] coarse_block;

  logic        fine_advance;
  logic        coarse_advance;
  logic        fine_ready;
  logic        coarse_ready;
  logic        fine_settled;
  logic        coarse_settled;
  logic [19:0] fine_next;
  logic [15:0] coarse_next;
  logic [19:0] walk_lead;
  logic        walk_enable_next;

  // The conditions for a pointer to move are registered, and a pointer moves at most every other cycle,
  // so they always describe the bin that is still current. A pointer stays while a store insert is in
  // flight, since the store reaches its list a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      fine_ready <= 1'b0;
      coarse_ready <= 1'b0;
      fine_settled <= 1'b0;
      coarse_settled <= 1'b0;
    end else begin
      fine_ready <= ~|fine_busy & ~|fine_block & ($signed(now_copy[23:4] - fine_ptr) >= -20'sd1);
      coarse_ready <= ~|coarse_busy & ~|coarse_block & ($signed(now_copy[23:8] - coarse_ptr) >= 0);
      fine_settled <= ~fine_advance;
      coarse_settled <= ~coarse_advance;
    end
  end

  // The coarse pointer also stays in the cycle after a store insert, because a store may go to the bin
  // under the pointer before its walk, and the bin is seen busy only once the store has reached its list.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= ins_valid;
    end
  end

  assign fine_advance = fine_ready & fine_settled & ~ins_valid;
  assign coarse_advance = coarse_ready & coarse_settled & ~ins_valid & ~store_pending;
  assign fine_next = fine_advance ? fine_ptr + 20'd1 : fine_ptr;
  assign coarse_next = coarse_advance ? coarse_ptr + 16'd1 : coarse_ptr;

  // Copies of the pointers for the walk enable, the store insert and each bank, equal to them in every cycle,
  // keep the pointers' fan-out off the rules that compare due times with them.
  logic [19:0] fine_walk;
  logic [15:0] coarse_walk;
  logic [19:0] fine_store;
  logic [15:0] coarse_store;
  logic [NUM_BANKS-1:0][19:0] fine_bank;
  logic [NUM_BANKS-1:0][15:0] coarse_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_ptr <= now[23:4];
      coarse_ptr <= now[23:8];
      fine_walk <= now[23:4];
      coarse_walk <= now[23:8];
      fine_store <= now[23:4];
      coarse_store <= now[23:8];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        fine_bank[bank] <= now[23:4];
        coarse_bank[bank] <= now[23:8];
      end
      walk_enable <= 1'b0;
      walk_soon <= 1'b0;
    end else begin
      fine_ptr <= fine_next;
      coarse_ptr <= coarse_next;
      fine_walk <= fine_next;
      coarse_walk <= coarse_next;
      fine_store <= fine_next;
      coarse_store <= coarse_next;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        fine_bank[bank] <= fine_next;
        coarse_bank[bank] <= coarse_next;
      end
      walk_soon <= walk_enable_next;
      walk_enable <= walk_soon & ~coarse_advance;
    end
  end

  // A coarse bin is walked only when every cell of it lands in the fine wheel or the due-now list, from 13
  // fine periods ahead of the fine pointer, which leaves time for a walk of 25 cells a bank. The lead is
  // taken against the present fine pointer, which can only be behind the next one. The enable is known a
  // cycle ahead (walk_soon), so a store still goes to the bin under the pointer while neither is set: its
  // list update, a cycle after the insert, then comes before the walk's first read.
  logic coarse_open;

  assign walk_lead = {coarse_walk, 4'd0} - fine_walk;
  assign walk_enable_next = ~coarse_advance & (walk_lead[19] | (walk_lead < 20'd14));
  assign coarse_open = ~walk_soon & ~walk_enable;

  // store insert
  logic [1:0]                 ins_kind;
  logic [NUM_BANKS-1:0]       fix_room;
  logic [NUM_BANKS-1:0]       ins_push;
  logic [NUM_BANKS-1:0][8:0]  cand_now;
  logic [NUM_BANKS-1:0][8:0]  cand_fine;
  logic [NUM_BANKS-1:0][8:0]  cand_coarse;
  logic [NUM_BANKS-1:0][8:0]  cand_park;
  logic [8:0]                 ins_head;

  ers_insert_rule u_store_rule (
    .due_period (ins_due[23:4]),
    .fine_ptr   (fine_store),
    .coarse_ptr (coarse_store),
    .coarse_open (coarse_open),
    .kind       (ins_kind)
  );

  always_comb begin
    ins_push = '0;
    ins_push[ins_bank] = ins_valid;
  end

  // The candidate heads of the store's bank and the chosen kind are registered, and the link is selected in
  // the cycle after the store insert, the cycle of the descriptor write. The lists cannot change in between:
  // the bank takes no walker write in either cycle and no list under a pointer is a target.
  logic [1:0] link_kind;
  logic [8:0] link_now;
  logic [8:0] link_fine;
  logic [8:0] link_coarse;
  logic [8:0] link_park;
  logic       link_room;
  logic       link_append;

  always_ff @(posedge clk) begin
    link_room <= fix_room[ins_bank];
    link_kind <= ins_kind;
    link_now <= cand_now[ins_bank];
    link_fine <= cand_fine[ins_bank];
    link_coarse <= cand_coarse[ins_bank];
    link_park <= cand_park[ins_bank];
  end

  always_comb begin
    case (link_kind)
      KIND_NOW: ins_head = link_now;
      KIND_FINE: ins_head = link_fine;
      KIND_COARSE: ins_head = link_coarse;
      default: ins_head = link_park;
    endcase
  end

  // a store to a due-now list or fine bin that holds cells goes to its tail while its bank has a fixup free
  assign link_append = link_room & (((link_kind == KIND_NOW) & link_now[8]) | ((link_kind == KIND_FINE) & link_fine[8]));
  assign ins_link = link_append ? 9'h100 : {~ins_head[8], ins_head[7:0]};

  // banks
  logic [NUM_BANKS-1:0]              rescue_req;
  logic [ROW_W-1:0]                  rescue_row;
  logic [NUM_BANKS-1:0]              rescue_grant;
  logic [NUM_BANKS-1:0]              rescue_rsp_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:0]  rsp_data;
  logic [NUM_BANKS-1:0]              hold_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:0]  hold_desc;
  logic [NUM_BANKS-1:0]              hold_take;
  logic [NUM_BANKS-1:0]              read_busy;
  logic                              room_ahead;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    ers_wheel_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .fine_ptr         (fine_bank[bank]),
      .coarse_ptr       (coarse_bank[bank]),
      .walk_enable      (walk_enable),
      .ins_push         (ins_push[bank]),
      .ins_kind         (ins_kind),
      .ins_fine_index   (ins_due[8:4]),
      .ins_coarse_index (ins_due[12:8]),
      .ins_row          (ins_row),
      .store_append     (link_append),
      .fix_room         (fix_room[bank]),
      .cand_now         (cand_now[bank]),
      .cand_fine        (cand_fine[bank]),
      .cand_coarse      (cand_coarse[bank]),
      .cand_park        (cand_park[bank]),
      .dreq_valid       (dreq_valid[bank]),
      .dreq_write       (dreq_write[bank]),
      .dreq_row         (dreq_row[bank]),
      .dreq_wdata       (dreq_wdata[bank]),
      .dreq_grant       (dreq_grant[bank]),
      .drsp_valid       (drsp_valid[bank]),
      .drsp_data        (drsp_data[bank]),
      .read_busy        (read_busy[bank]),
      .rescue_req       (rescue_req[bank]),
      .rescue_row       (rescue_row),
      .rescue_grant     (rescue_grant[bank]),
      .rescue_rsp_valid (rescue_rsp_valid[bank]),
      .rsp_data         (rsp_data[bank]),
      .hold_valid       (hold_valid[bank]),
      .hold_desc        (hold_desc[bank]),
      .hold_take        (hold_take[bank]),
      .room_ahead       (room_ahead),
      .fine_busy        (fine_busy[bank]),
      .coarse_busy      (coarse_busy[bank]),
      .fine_block       (fine_block[bank]),
      .coarse_block     (coarse_block[bank])
    );
  end

  // near queue
  logic                  pick_enable;
  logic                  pick_all;
  logic [NQ_ENTRIES-1:0] pick_exclude;
  logic                  pick_valid;
  logic [NQ_ENTRIES-1:0] pick_onehot;
  logic [NQ_ENTRIES-1:0] fetch_onehot;
  logic [CONN_W-1:0]     fetch_conn;
  logic [SEQ_W-1:0]      fetch_seq;
  logic [TIME_W-1:0]     fetch_due;
  logic [PLANE_W-1:0]    fetch_plane;
  logic [NQ_W-1:0]       fetch_cache;
  logic [NQ_ENTRIES-1:0] fetch_same;
  logic [NQ_W-1:0]       match_cache;
  logic [NQ_ENTRIES-1:0] dec_free;
  logic [NQ_ENTRIES-1:0] dec_wait;
  logic                  dec_clear;
  logic                  wake_valid;
  logic                  rescue_cond;
  /* verilator lint_off UNUSEDSIGNAL */
  // observed by the testbench only
  logic                  near_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  ers_near_queue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_near (
    .clk          (clk),
    .rst          (rst),
    .now          (now_copy),
    .hold_valid   (hold_valid),
    .hold_desc    (hold_desc),
    .hold_take    (hold_take),
    .acq_valid    (acq_valid),
    .acq_conn     (acq_conn),
    .acq_ready    (acq_ready),
    .acq_idx      (acq_idx),
    .ev_valid     (ev_valid),
    .ev_conn      (ev_conn),
    .pick_enable  (pick_enable),
    .pick_all     (pick_all),
    .pick_exclude (pick_exclude),
    .pick_valid   (pick_valid),
    .pick_onehot  (pick_onehot),
    .fetch_onehot (fetch_onehot),
    .fetch_conn   (fetch_conn),
    .fetch_seq    (fetch_seq),
    .fetch_due    (fetch_due),
    .fetch_plane  (fetch_plane),
    .fetch_cache  (fetch_cache),
    .fetch_same   (fetch_same),
    .cache_entry  (cache_entry),
    .upd_expected (upd_expected),
    .match_cache  (match_cache),
    .dec_free     (dec_free),
    .dec_wait     (dec_wait),
    .dec_clear    (dec_clear),
    .wake_valid   (wake_valid),
    .room_ahead   (room_ahead),
    .rescue_cond  (rescue_cond),
    .empty        (near_empty)
  );

  // release decision
  ers_release_step #(
    .NUM_BANKS (NUM_BANKS)
  ) u_release (
    .clk                (clk),
    .rst                (rst),
    .phase_in           (phase),
    .now_low            (now[1:0]),
    .now_delayed        (now_copy),
    .cache_entry        (cache_entry),
    .pick_enable        (pick_enable),
    .pick_all           (pick_all),
    .pick_exclude       (pick_exclude),
    .pick_valid         (pick_valid),
    .pick_onehot        (pick_onehot),
    .fetch_onehot       (fetch_onehot),
    .fetch_conn         (fetch_conn),
    .fetch_seq          (fetch_seq),
    .fetch_due          (fetch_due),
    .fetch_plane        (fetch_plane),
    .fetch_cache        (fetch_cache),
    .fetch_same         (fetch_same),
    .rescue_cond        (rescue_cond),
    .match_cache        (match_cache),
    .dec_free           (dec_free),
    .dec_wait           (dec_wait),
    .dec_clear          (dec_clear),
    .wake_valid         (wake_valid),
    .sq_row             (sq_row),
    .sq_state           (sq_state),
    .own_bank           (own_bank),
    .own_row            (own_row),
    .own_state          (own_state),
    .res_valid          (res_valid),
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
    .read_busy          (read_busy),
    .upd_valid          (upd_valid),
    .upd_idx            (upd_idx),
    .upd_expected       (upd_expected),
    .deref_valid        (deref_valid),
    .deref_idx          (deref_idx),
    .rescue_req         (rescue_req),
    .rescue_row         (rescue_row),
    .rescue_grant       (rescue_grant),
    .rescue_rsp_valid   (rescue_rsp_valid),
    .rsp_data           (rsp_data),
    .cnt_missing        (cnt_missing),
    .cnt_late_release   (cnt_late_release),
    .cnt_rescue         (cnt_rescue),
    .cnt_mismatch_stale (cnt_mismatch_stale),
    .cnt_released       (cnt_released)
  );

endmodule
