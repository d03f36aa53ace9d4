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
  /* verilator lint_off UNUSEDSIGNAL */
  // the wheel works in 16 ns periods
  input  logic [TIME_W-1:0]                  ins_due,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                         ins_kind,

  // banks' wheel engines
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

  // slot-state updates for the copy of the banks' arrays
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

  logic        fine_advance;
  logic        coarse_advance;
  logic        fine_ready;
  logic        coarse_ready;
  logic        fine_time;
  logic        coarse_time;
  logic        fine_settled;
  logic        coarse_settled;
  logic [19:0] fine_next;
  logic [15:0] coarse_next;
  logic [19:0] walk_lead;
  logic        walk_enable_next;

  // The conditions for a pointer to move are registered, each bank's in the bank for the pointer values that
  // it loads together with these registers, and a pointer moves at most every other cycle, so they always
  // describe the bin that is still current. A pointer stays while a store insert is in flight, since the
  // store reaches its list a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      fine_time <= 1'b0;
      coarse_time <= 1'b0;
      fine_settled <= 1'b0;
      coarse_settled <= 1'b0;
    end else begin
      fine_time <= $signed(now_copy[23:4] - fine_ptr) >= -20'sd1;
      coarse_time <= $signed(now_copy[23:8] - coarse_ptr) >= 0;
      fine_settled <= ~fine_advance;
      coarse_settled <= ~coarse_advance;
    end
  end

  assign fine_ready = ~|fine_hold & fine_time;
  assign coarse_ready = ~|coarse_hold & coarse_time;

  // The coarse pointer also stays in the cycle after a store insert, because a store may go to the bin
  // under the pointer before its walk, and the bank's busy register counts it only from the cycle in which it
  // reaches its list, a cycle after the insert.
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

  // Copies of the pointers for the walk enable and the store insert, equal to them in every cycle, keep the
  // pointers' fan-out off the rules that compare due times with them. Each bank loads its own copies and the
  // walk enable from the values that these registers load, the reset's included.
  logic [19:0] fine_walk;
  logic [15:0] coarse_walk;
  logic [19:0] fine_store;
  logic [15:0] coarse_store;

  assign fine_load = rst ? now[23:4] : fine_next;
  assign coarse_load = rst ? now[23:8] : coarse_next;
  assign walk_load = ~rst & walk_soon & ~coarse_advance;

  always_ff @(posedge clk) begin
    fine_ptr <= fine_load;
    coarse_ptr <= coarse_load;
    fine_walk <= fine_load;
    coarse_walk <= coarse_load;
    fine_store <= fine_load;
    coarse_store <= coarse_load;
    walk_enable <= walk_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_soon <= 1'b0;
    end else begin
      walk_soon <= walk_enable_next;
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

  // store insert; the bank of the store chooses the list link itself
  ers_insert_rule u_store_rule (
    .due_period  (ins_due[23:4]),
    .fine_ptr    (fine_store),
    .coarse_ptr  (coarse_store),
    .coarse_open (coarse_open),
    .kind        (ins_kind)
  );

  // drained cells held for the near queue, one group a bank
  logic [NUM_BANKS-1:0]             hold_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:0] hold_desc;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_hold
    ers_drain_hold u_hold (
      .clk         (clk),
      .rst         (rst),
      .drain_valid (drain_valid[bank]),
      .desc_data   (desc_data[bank]),
      .hold_valid  (hold_valid[bank]),
      .hold_desc   (hold_desc[bank]),
      .hold_take   (hold_take[bank])
    );
  end

  // slot states of every bank, for the release step's queries
  logic [NUM_BANKS-1:0][ROW_W-1:0] sq_row;
  logic [NUM_BANKS-1:0][1:0]       sq_state;
  logic [BANK_W-1:0]               own_bank;
  logic [ROW_W-1:0]                own_row;
  logic [1:0]                      own_state;

  ers_slot_copy #(
    .NUM_BANKS (NUM_BANKS)
  ) u_slot_copy (
    .clk          (clk),
    .rst          (rst),
    .reserve_hot  (res_hot),
    .reserve_row  (res_row),
    .store_hot    (store_hot),
    .abandon_hot  (abandon_hot),
    .store_row    (store_row),
    .su_valid     (su_valid),
    .su_bank      (su_bank),
    .su_row       (su_row),
    .su_op        (su_op),
    .sq_row       (sq_row),
    .sq_state     (sq_state),
    .own_bank     (own_bank),
    .own_row      (own_row),
    .own_state    (own_state)
  );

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
  logic                  fetch_others;
  logic                  fetch_apart;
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
    .acq_filled   (acq_filled),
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
    .fetch_others (fetch_others),
    .fetch_apart  (fetch_apart),
    .cache_entry  (cache_entry),
    .cache_ready  (cache_ready),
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
    .fetch_others       (fetch_others),
    .fetch_apart        (fetch_apart),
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
    .upd_clean          (upd_clean),
    .deref_valid        (deref_valid),
    .deref_idx          (deref_idx),
    .rescue_req         (rescue_req),
    .rescue_row         (rescue_row),
    .rescue_valid       (rescue_valid),
    .desc_data          (desc_data),
    .cnt_missing        (cnt_missing),
    .cnt_late_release   (cnt_late_release),
    .cnt_rescue         (cnt_rescue),
    .cnt_mismatch_stale (cnt_mismatch_stale),
    .cnt_released       (cnt_released)
  );

endmodule
