module ers_release_step
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_W = $clog2(NUM_BANKS),
  parameter int SLOT_W = ROW_W + BANK_W
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              phase_in,
  input  logic [1:0]                        now_low,
  input  logic [TIME_W-1:0]                 now_delayed,

  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,

  output logic                              pick_enable,
  output logic                              pick_all,
  output logic [NQ_ENTRIES-1:0]             pick_exclude,
  input  logic                              pick_valid,
  input  logic [NQ_ENTRIES-1:0]             pick_onehot,
  output logic [NQ_ENTRIES-1:0]             fetch_onehot,
  input  logic [CONN_W-1:0]                 fetch_conn,
  input  logic [SEQ_W-1:0]                  fetch_seq,
  input  logic [TIME_W-1:0]                 fetch_due,
  input  logic [PLANE_W-1:0]                fetch_plane,
  input  logic [NQ_W-1:0]                   fetch_cache,
  input  logic [NQ_ENTRIES-1:0]             fetch_same,
  input  logic                              fetch_others,
  input  logic                              fetch_apart,
  input  logic                              rescue_cond,

  output logic [NQ_W-1:0]                   match_cache,
  output logic [NQ_ENTRIES-1:0]             dec_free,
  output logic [NQ_ENTRIES-1:0]             dec_wait,
  output logic                              dec_clear,
  output logic                              wake_valid,

  output logic [NUM_BANKS-1:0][ROW_W-1:0]   sq_row,
  input  logic [NUM_BANKS-1:0][1:0]         sq_state,
  output logic [BANK_W-1:0]                 own_bank,
  output logic [ROW_W-1:0]                  own_row,
  input  logic [1:0]                        own_state,

  input  logic                              res_valid,
  input  logic [BANK_W-1:0]                 res_bank,
  input  logic [ROW_W-1:0]                  res_row,

  output logic                              su_valid,
  output logic [BANK_W-1:0]                 su_bank,
  output logic [ROW_W-1:0]                  su_row,
  output logic [1:0]                        su_op,

  output logic                              rel_valid,
  output logic [BANK_W-1:0]                 rel_bank,
  output logic [ROW_W-1:0]                  rel_row,
  output logic [CONN_W-1:0]                 rel_conn,
  output logic [SEQ_W-1:0]                  rel_seq,
  output logic [PLANE_W-1:0]                rel_plane,
  output logic [NUM_BANKS-1:0]              read_busy,

  output logic                              upd_valid,
  output logic [NQ_W-1:0]                   upd_idx,
  output logic [SEQ_W-1:0]                  upd_expected,
  output logic                              upd_clean,
  output logic                              deref_valid,
  output logic [NQ_W-1:0]                   deref_idx,

  output logic [NUM_BANKS-1:0]              rescue_req,
  output logic [ROW_W-1:0]                  rescue_row,
  input  logic [NUM_BANKS-1:0]              rescue_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:DESC_PLANE_LSB] desc_data,

  output logic [3:0]                        cnt_missing,
  output logic                              cnt_late_release,
  output logic                              cnt_rescue,
  output logic                              cnt_mismatch_stale,
  output logic                              cnt_released
);

  localparam int COUNT_W = BANK_W + 1;

  localparam logic [2:0] RESCUE_IDLE = 3'd0;
  localparam logic [2:0] RESCUE_ADDR = 3'd1;
  localparam logic [2:0] RESCUE_REQ = 3'd2;
  localparam logic [2:0] RESCUE_WAIT = 3'd3;
  localparam logic [2:0] RESCUE_READY = 3'd4;

  // Local slot phase, equal to the slice's phase bit: 0 in the first cycle after reset. The copy keeps the
  // slice's register off the enables of this unit.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Set by the first reset edge and read by the assertion alone, which must not judge a random start state
  // before it. The initial value holds only in simulation, and synthesis drops the unread flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  phase_matches: assert property (@(posedge clk) disable iff (rst || !reset_seen) phase == phase_in);

  // rescue sequencer
  logic [2:0]            rescue_state;
  logic [CONN_W-1:0]     rescue_conn;
  logic [NQ_W-1:0]       rescue_cache;
  logic [SEQ_W-1:0]      rescue_seq;
  logic                  rescue_advance;
  logic [BANK_W-1:0]     rescue_bank;
  logic [ROW_W-1:0]      rescue_slot_row;
  logic [PLANE_W-1:0]    rescue_plane;
  logic [TIME_W-1:0]     rescue_due;

  // pick stage, even cycle
  logic                  f_valid;
  logic                  f_all;
  logic [NQ_ENTRIES-1:0] f_onehot;

  // fetch stage, odd cycle
  logic                  p_valid;
  logic [NQ_ENTRIES-1:0] p_onehot;
  logic [CONN_W-1:0]     p_conn;
  logic [SEQ_W-1:0]      p_seq;
  logic [TIME_W-1:0]     p_due;
  logic [PLANE_W-1:0]    p_plane;
  logic [NQ_W-1:0]       p_cache;
  logic [SLOT_W-1:0]     p_base;
  logic [ROW_W-1:0]      p_mask;
  logic [SEQ_W-1:0]      p_expected;
  logic                  p_advance;
  logic                  p_soon;
  logic                  p_chain;
  logic [SEQ_W-1:0]      p_seq_next;
  logic                  p_void_decided;
  logic                  p_void_prepared;

  // prepare stage, even cycle; these registers hold through the query and the decision
  logic                                d_valid;
  logic                                d_rescue;
  logic [NQ_ENTRIES-1:0]               d_onehot;
  logic [CONN_W-1:0]                   d_conn;
  logic [SEQ_W-1:0]                    d_seq;
  logic [BANK_W-1:0]                   d_bank;
  logic [ROW_W-1:0]                    d_row;
  logic [PLANE_W-1:0]                  d_plane;
  logic [NQ_W-1:0]                     d_cache;
  logic                                d_in_window;
  logic                                d_gap_zero;
  logic                                d_gap_small;
  logic                                d_gap_large;
  logic                                d_wide;
  logic [BANK_W:0]                     d_gap_low;
  logic [BANK_W-1:0]                   d_mask_low;
  logic [NUM_BANKS-1:0]                d_bank_in_window;
  logic [NUM_BANKS-1:0][ROW_W-1:0]     d_exam_row;
  logic [SEQ_W-1:0]                    d_expected;
  logic                                d_advance;
  logic [1:0]                          d_now_low;
  logic                                d_lead_le_m2;
  logic                                d_lead_eq_m1;
  logic                                d_lead_le0;
  logic                                d_lead_eq0;
  logic                                d_lead_eq1;
  logic                                d_lead_eq2;
  logic                                d_lead_eq3;
  logic                                d_void;
  logic                                d_lead_near;

  // the last update, for the prepare stage after the fetch stage's cache read missed it
  logic              last_valid;
  logic [NQ_W-1:0]   last_idx;
  logic [SEQ_W-1:0]  last_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (phase) begin
      last_valid <= upd_valid;
    end
    if (phase) begin
      last_idx <= upd_idx;
      last_expected <= upd_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_all <= 1'b0;
    end else if (!phase) begin
      f_valid <= pick_valid & ~pick_all;
      f_all <= pick_all & |pick_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      f_onehot <= pick_onehot;
    end
  end

  assign fetch_onehot = f_onehot;

  // cache entry of the fetched cell's connection
  logic [NQ_W-1:0]       fields_cache;
  logic [NQ_ENTRIES-1:0] entry_select;
  logic [31:0]           entry_fields;
  logic                  entry_advance;
  logic [3:0]            size_log;
  logic [ROW_W-1:0]      mask;
  logic [TIME_W-1:0]     fetch_lead;
  logic                  time_stepped;

  assign fields_cache = fetch_cache;
  assign entry_select = NQ_ENTRIES'(1) << fields_cache;

  always_comb begin
    entry_fields = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      entry_fields = entry_fields | ({32{entry_select[j]}} & cache_entry[j][31:0]);
    end
  end

  always_comb begin
    entry_advance = 1'b0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      entry_advance = entry_advance | (entry_select[j] & cache_entry[j][ENT_ADVANCE]);
    end
  end

  assign size_log = entry_fields[ENT_SIZE_LSB +: 4];
  assign mask = (size_log >= 4'd8) ? 8'hff : ((8'd1 << size_log[2:0]) - 8'd1);
  assign fetch_lead = fetch_due - now_delayed;

  // A pick that passed over an older entry excluded as due at its decision must not be released ahead of it
  // when that decision finds it still waiting for the timebase, which happens when the timebase holds or
  // jumps, or drops it for the order in turn. The fetched due time is compared with those of the entries
  // decided in this slot and in the next.
  logic              f_behind_decided;
  logic              f_behind_prepared;
  logic [TIME_W-1:0] prior_due;
  logic [TIME_W-1:0] after_decided;
  logic [TIME_W-1:0] after_prepared;

  // After a retake the entry under preparation at the pick is the retaken one, whose due time prior_due keeps.
  logic              retake;
  logic              retook;
  logic [TIME_W-1:0] prepared_due;

  assign prepared_due = retook ? prior_due : p_due;
  assign after_decided = prior_due - fetch_due;
  assign after_prepared = prepared_due - fetch_due;

  always_ff @(posedge clk) begin
    if (phase) begin
      prior_due <= prepared_due;
    end
  end

  assign time_stepped = now_low[0] ^ now_delayed[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else if (phase) begin
      p_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      p_cache <= fields_cache;
      p_base <= entry_fields[ENT_BASE_LSB +: SLOT_W];
      p_mask <= mask;
      p_expected <= entry_fields[ENT_EXP_LSB +: SEQ_W];
      p_advance <= entry_advance;
      p_onehot <= f_onehot;
      p_conn <= fetch_conn;
      p_seq <= fetch_seq;
      p_due <= fetch_due;
      p_plane <= fetch_plane;
      p_soon <= fetch_lead[TIME_W-1] | ((fetch_lead[TIME_W-2:2] == '0) & (~&fetch_lead[1:0] | time_stepped));
      p_chain <= p_valid & ~retook & (fetch_cache == p_cache) & (fetch_seq == p_seq_next);
      p_seq_next <= fetch_seq + SEQ_W'(1);
      p_void_decided <= f_behind_decided & after_decided[TIME_W-1];
      p_void_prepared <= f_behind_prepared & after_prepared[TIME_W-1];
    end
  end

  // prepare: the expected number with the update that the cache read missed, the gap and the slots
  logic [SEQ_W-1:0]  expected;
  logic [SLOT_W-1:0] own_slot;
  logic [SEQ_W-1:0]  gap;
  logic              gap_large;
  logic              in_window;
  logic [TIME_W-1:0] due_lead;

  logic advance;

  assign expected = (last_valid && (last_idx == p_cache)) ? last_expected : p_expected;
  assign advance = p_advance & ~(last_valid && (last_idx == p_cache));
  assign own_slot = p_base | SLOT_W'(p_seq[ROW_W-1:0] & p_mask);
  assign gap = p_seq - expected;
  assign gap_large = |gap[SEQ_W-1:BANK_W];
  assign in_window = (gap & ~{8'h00, p_mask}) == '0;
  assign due_lead = (retake ? prior_due : p_due) - now_delayed;

  // one examined slot per bank from the expected number on
  logic [NUM_BANKS-1:0][ROW_W-1:0] exam_row;
  logic [NUM_BANKS-1:0]            bank_in_window;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_exam
    logic                    wraps;
    logic [ROW_W-BANK_W-1:0] row_offset;

    assign bank_in_window[bank] = ((BANK_W'(bank) ^ p_base[BANK_W-1:0]) & ~p_mask[BANK_W-1:0]) == '0;
    assign wraps = (BANK_W'(bank) & p_mask[BANK_W-1:0]) < (expected[BANK_W-1:0] & p_mask[BANK_W-1:0]);
    assign row_offset = (expected[ROW_W-1:BANK_W] + (ROW_W-BANK_W)'(wraps)) & p_mask[ROW_W-1:BANK_W];
    assign exam_row[bank] = p_base[SLOT_W-1:BANK_W] | ROW_W'(row_offset);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else if (!phase) begin
      d_valid <= p_valid | rescue_load | retake;
    end
  end

  // The rescue enters the decision stage straight from its own registers, in an even cycle in which the
  // prepare stage is empty because the pick is held for the whole rescue.
  logic              rescue_load;
  logic              rescue_same;
  logic              prepare_void;
  logic              prepare_dropped;
  logic [TIME_W-1:0] rescue_lead;
  logic              rescue_moved;

  assign rescue_load = ~phase & (rescue_state == RESCUE_READY);
  assign rescue_lead = rescue_due - now_delayed;
  assign rescue_moved = last_valid & (last_idx == rescue_cache) & (last_expected != rescue_seq);

  // A decision dropped for the order leaves its entry offered, so that the entry is not excluded from the
  // pick in its decision cycle and the next decision is not dropped behind it in turn.
  assign prepare_void = p_void_decided | (p_void_prepared & decide_pending);
  assign prepare_dropped = prepare_void & ~retake;

  always_ff @(posedge clk) begin
    if (!phase) begin
      d_rescue <= rescue_load;
      d_now_low <= now_delayed[1:0];
      if (rescue_load) begin
        d_onehot <= '0;
        d_conn <= rescue_conn;
        d_seq <= rescue_seq;
        d_bank <= rescue_bank;
        d_row <= rescue_slot_row;
        d_plane <= rescue_plane;
        d_cache <= rescue_cache;
        d_in_window <= 1'b1;
        d_gap_zero <= rescue_same & ~rescue_moved;
        d_gap_small <= 1'b1;
        d_gap_large <= 1'b0;
        d_wide <= 1'b0;
        d_gap_low <= '0;
        d_bank_in_window <= '0;
        d_expected <= rescue_seq;
        d_advance <= rescue_advance;
        d_lead_le_m2 <= rescue_lead[TIME_W-1] & (rescue_lead != {TIME_W{1'b1}});
        d_lead_eq_m1 <= rescue_lead == {TIME_W{1'b1}};
        d_lead_le0 <= rescue_lead[TIME_W-1] | (rescue_lead == '0);
        d_lead_eq0 <= rescue_lead == '0;
        d_lead_eq1 <= rescue_lead == TIME_W'(1);
        d_lead_eq2 <= rescue_lead == TIME_W'(2);
        d_lead_eq3 <= rescue_lead == TIME_W'(3);
        d_lead_near <= rescue_lead[TIME_W-1] | (rescue_lead <= TIME_W'(3));
      end else begin
        if (!retake) begin
          d_onehot <= p_onehot;
          d_conn <= p_conn;
          d_seq <= p_seq;
          d_bank <= own_slot[BANK_W-1:0];
          d_row <= own_slot[SLOT_W-1:BANK_W];
          d_plane <= p_plane;
          d_cache <= p_cache;
          d_in_window <= in_window;
          d_gap_zero <= gap == '0;
          d_gap_small <= ~gap_large | (gap == SEQ_W'(NUM_BANKS));
          d_gap_large <= gap_large;
          d_wide <= in_window & gap_large & (gap != SEQ_W'(NUM_BANKS));
          d_gap_low <= gap[BANK_W:0];
          d_bank_in_window <= bank_in_window;
          d_expected <= expected;
          d_advance <= advance;
        end else if (q_upd_hit) begin
          // the update that the decision took made the retaken entry the expected one
          d_in_window <= 1'b1;
          d_gap_zero <= 1'b1;
          d_gap_small <= 1'b1;
          d_gap_large <= 1'b0;
          d_wide <= 1'b0;
          d_gap_low <= '0;
          d_expected <= d_seq;
          d_advance <= 1'b0;
        end
        // The lead is taken against the delayed timebase copy, which is one cycle behind the timebase. The
        // decision adds the timebase's movement since then, at most three.
        d_lead_le_m2 <= due_lead[TIME_W-1] & (due_lead != {TIME_W{1'b1}});
        d_lead_eq_m1 <= due_lead == {TIME_W{1'b1}};
        d_lead_le0 <= due_lead[TIME_W-1] | (due_lead == '0);
        d_lead_eq0 <= due_lead == '0;
        d_lead_eq1 <= due_lead == TIME_W'(1);
        d_lead_eq2 <= due_lead == TIME_W'(2);
        d_lead_eq3 <= due_lead == TIME_W'(3);
        d_lead_near <= (due_lead[TIME_W-1] | (due_lead <= TIME_W'(3))) & ~prepare_dropped;
      end
      if (!retake) begin
        d_mask_low <= p_mask[BANK_W-1:0];
        d_exam_row <= exam_row;
      end
      d_void <= ~rescue_load & prepare_dropped;
    end
  end

  // query stage, odd cycle: which examined slot each bank holds, and the expected-number candidates
  logic [NUM_BANKS-1:0]                q_exam;
  logic [NUM_BANKS-1:0][BANK_W-1:0]    q_position;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] q_blocks_at;
  logic [COUNT_W-1:0]                  q_gap_count;
  logic [COUNT_W-1:0]                  q_examined;
  logic [NUM_BANKS:0]                  q_examined_onehot;
  logic [NUM_BANKS:1][SEQ_W-1:0]       q_expected_plus;
  logic [SEQ_W-1:0]                    q_seq_plus;

  always_ff @(posedge clk) begin
    if (phase) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic [BANK_W-1:0] position;
        logic              exam;
        position = (BANK_W'(bank) - d_expected[BANK_W-1:0]) & d_mask_low;
        exam = d_bank_in_window[bank] & (d_gap_large | (position < d_gap_low[BANK_W-1:0]));
        q_exam[bank] <= exam;
        q_position[bank] <= position;
        q_blocks_at[bank] <= exam ? (NUM_BANKS'(1) << position) : '0;
      end
      q_gap_count <= COUNT_W'(d_gap_low);
      q_examined <= d_gap_large ? COUNT_W'(NUM_BANKS) : COUNT_W'(d_gap_low[BANK_W-1:0]);
      q_examined_onehot <= d_gap_large ? (NUM_BANKS + 1)'(1) << NUM_BANKS :
                                         (NUM_BANKS + 1)'(1) << d_gap_low[BANK_W-1:0];
      q_seq_plus <= d_seq + SEQ_W'(1);
      for (int k = 1; k <= NUM_BANKS; k++) begin
        q_expected_plus[k] <= d_expected + SEQ_W'(k);
      end
    end
  end

  // effect stage registers, loaded by the decision in the even cycle and cleared after the odd cycle
  logic                           e_release;
  logic                           e_release_skip;
  logic                           e_su;
  logic                           e_upd_plain;
  logic                           e_upd_clean;
  logic                           e_passed_mark;
  logic                           e_skip;
  logic                           e_free;
  logic                           e_wait_plain;
  logic                           e_wait_skip;
  logic                           e_stale;
  logic                           e_rescue;
  logic                           e_late;
  logic                           e_consumed;
  logic [COUNT_W-1:0]             e_missing;
  logic [NUM_BANKS-1:0]           e_skipped;
  logic [NUM_BANKS-1:0][ROW_W-1:0] e_exam_row;
  logic [NQ_ENTRIES-1:0]          e_onehot;
  logic [BANK_W-1:0]              e_bank;
  logic [ROW_W-1:0]               e_row;
  logic [CONN_W-1:0]              e_conn;
  logic [SEQ_W-1:0]               e_seq;
  logic [PLANE_W-1:0]             e_plane;
  logic [NQ_W-1:0]                e_cache;
  logic [1:0]                     e_su_op;
  logic [SEQ_W-1:0]               e_expected;

  // query stage, odd cycle: slot states of the examined and own slots, registered on their return, and the
  // previous decision, whose updates land at the end of this cycle
  logic [NUM_BANKS-1:0][1:0] q_state;
  logic [1:0]                q_own;
  logic                      q_upd_hit;
  logic                      q_upd_match;
  logic                      q_cancel;
  logic                      q_consumed;

  assign sq_row = d_exam_row;
  assign own_bank = d_bank;
  assign own_row = d_row;

  always_ff @(posedge clk) begin
    q_state <= sq_state;
    q_own <= own_state;
    q_upd_hit <= upd_valid & (upd_idx == d_cache);
    q_upd_match <= upd_expected == d_seq;
    q_consumed <= (e_consumed & |(e_onehot & d_onehot)) | |(consumed_last & d_onehot);
    q_cancel <= (e_consumed & |(e_onehot & d_onehot)) | |(consumed_last & d_onehot) | d_void;
  end

  // Pick exclusions: the entry that the last updates took, the entry under decision when this decision
  // finds it due, and the entry under preparation when it will be due at its decision and the pick has
  // another entry to take. That entry counts as due from a lead of two at the fetch, or three when the
  // timebase stepped in the fetch cycle, which a timebase at the rate of two steps in three cycles reaches
  // by the decision. A slower timebase leaves it not yet due there, and an entry excluded alone would then
  // have lost the pick in between, so it is picked again instead and the second decision finds it taken.
  // Any other entry may be picked again, so that a decision that finds it not yet due, or skips part of a
  // wide gap, is followed by another at once.
  logic [NQ_ENTRIES-1:0] consumed_last;
  logic                  decide_due;
  logic                  prep_due;
  logic                  decide_pending;
  logic                  wide_stops;

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed_last <= '0;
    end else if (phase) begin
      consumed_last <= e_consumed ? e_onehot : '0;
    end
  end

  // The pick is held from the rescue's start to its decision, and a new rescue waits until the wait bits
  // show the updates of the last one.
  logic [2:0] rescue_settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_settle <= '0;
    end else if (rescue_load) begin
      rescue_settle <= 3'd3;
    end else if (rescue_settle != '0) begin
      rescue_settle <= rescue_settle - 3'd1;
    end
  end

  assign pick_enable = ~phase & (rescue_state == RESCUE_IDLE);

  assign pick_all = (rescue_state == RESCUE_IDLE) & ~f_all & rescue_cond & (rescue_settle == '0);
  assign match_cache = d_cache;

  // decision, even cycle: first examined slot that is reserved or held
  logic [NUM_BANKS-1:0] blocked;
  logic [NUM_BANKS-1:0] blocked_at;
  logic                 any_blocked;
  logic [COUNT_W-1:0]   skip_count;
  logic [NUM_BANKS:0]   skip_onehot;

  always_comb begin
    // a done slot still holds a cell of the previous lap of the window, so its number is missing too
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      blocked[bank] = q_state[bank][0] ^ q_state[bank][1];
    end
    blocked_at = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        blocked_at[i] = blocked_at[i] | (blocked[bank] & q_blocks_at[bank][i]);
      end
    end
    any_blocked = |blocked_at;
    skip_onehot = q_examined_onehot;
    skip_count = q_examined;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (blocked_at[i]) begin
        skip_onehot = (NUM_BANKS + 1)'(1) << i;
        skip_count = COUNT_W'(i);
      end
    end
  end

  // A wide gap whose examined slots show a reserved or held one, or whose own slot is not held, waits at
  // this decision, so it is excluded too; otherwise its next step may be picked now.
  assign wide_stops = (q_own != SLOT_HELD) | |(q_exam & blocked);

  // due at this decision by the timebase of the query cycle, or after one more step, which the port
  // register shows in this cycle
  logic [1:0] query_moved;
  logic       q_due_hold;
  logic       q_due_step;

  assign query_moved = now_low - d_now_low;

  always_ff @(posedge clk) begin
    if (phase) begin
      q_due_hold <= d_lead_near & (d_lead_le0 | (d_lead_eq1 & (query_moved != 2'd0)) |
                                   (d_lead_eq2 & query_moved[1]));
      q_due_step <= d_lead_near & (d_lead_le0 | d_lead_eq1 | (d_lead_eq2 & (query_moved != 2'd0)) |
                                   (d_lead_eq3 & query_moved[1]));
    end
  end

  assign decide_due = d_valid & (~d_wide | wide_stops) & (q_due_hold | (q_due_step & time_stepped));
  assign prep_due = p_valid & p_soon & (p_chain ? fetch_others : fetch_apart);

  // An entry excluded as under preparation whose decision finds it not yet due is decided again in the next
  // slot, in place of the entry that the pick took instead when that one is due later or none was taken. The
  // taken entry stays offered, and the retaken one counts as under preparation for this pick, so a timebase
  // slower than two steps in three cycles costs the entry no slot.
  assign retake = ~phase & (rescue_state == RESCUE_IDLE) & f_behind_prepared & (~p_valid | p_void_prepared) &
                  d_valid & ~d_rescue & ~q_cancel & ~q_consumed & ~(q_upd_hit & ~q_upd_match) &
                  ~(q_due_hold | (q_due_step & time_stepped));

  always_ff @(posedge clk) begin
    if (rst) begin
      retook <= 1'b0;
    end else if (!phase) begin
      retook <= retake;
    end
  end
  // Every entry of the connection under preparation is excluded too when that entry is due and neither in
  // order nor the successor of the entry before it. Its decision may move the expected number after their
  // preparation, so their decisions would be taken again. The successor of an entry that is released is
  // decided with the update instead.
  assign pick_exclude = consumed_last | (decide_due ? d_onehot : '0) |
                        (retake ? d_onehot : (prep_due ? p_onehot : '0)) |
                        ((p_valid & p_soon & ~p_chain) ? fetch_same : '0);

  logic [1:0] time_moved;
  logic       due_now;
  logic       late;
  logic       gap_zero;
  logic       retry;
  logic       normal;
  logic       own_free;
  logic       own_reserved;
  logic       own_held;
  logic       own_done;
  logic       rescue_go;
  logic       retire;
  logic       stale_free;
  logic       wait_reserved;
  logic       held;
  logic       release_direct;
  logic       stale_held;
  logic       ahead;
  logic       release_skip;
  logic       skip;
  logic       skip_update;
  logic       skip_wait;

  assign own_free = q_own == SLOT_FREE;
  assign own_reserved = q_own == SLOT_RESERVED;
  assign own_held = q_own == SLOT_HELD;
  assign own_done = q_own == SLOT_DONE;

  // the timebase moves by at most one per cycle, so two low bits give its movement since the lead was taken
  assign time_moved = now_low - d_now_low;
  assign due_now = d_lead_le0 | (d_lead_eq1 & (time_moved != 2'd0)) | (d_lead_eq2 & time_moved[1]) |
                   (d_lead_eq3 & (time_moved == 2'd3));
  assign late = d_lead_le_m2 | (d_lead_eq_m1 & (time_moved != 2'd0)) | (d_lead_eq0 & time_moved[1]) |
                (d_lead_eq1 & (time_moved == 2'd3));

  // The examined slots were chosen with the expected number of the prepare stage. When the previous
  // decision updated the connection, only the in-order case is decided, and otherwise the entry is picked
  // again.
  logic retry_mark;

  // the decided entry stays offered: not yet due, or its decision was dropped for the order
  assign decide_pending = d_valid & ~d_rescue & ~q_consumed & (q_cancel | ~due_now);

  always_ff @(posedge clk) begin
    if (!phase) begin
      f_behind_decided <= decide_due & decide_pending;
      f_behind_prepared <= retake | prep_due;
    end
  end

  assign gap_zero = q_upd_hit ? q_upd_match : d_gap_zero;
  assign retry = q_upd_hit & ~q_upd_match;
  assign retry_mark = d_valid & ~d_rescue & ~q_cancel & retry;
  assign normal = d_valid & ~d_rescue & ~q_cancel & ~retry & due_now;
  assign rescue_go = d_valid & d_rescue & gap_zero & own_held;

  // A rescue wakes its connection's entries in its decision cycle, a cycle ahead of its update, so that the
  // next number can be picked in the cycle after. An entry picked then is prepared with the update. The wake
  // is held off in the query cycle, where rescue_go reads the last decision's slot state and the wait bits
  // would match that decision's connection.
  assign wake_valid = rescue_go & ~phase;

  // a wake comes in the decision cycle, and the wait bits match the connection of the cycle before
  rescue_wakes_own: assert property (@(posedge clk) disable iff (rst || !reset_seen)
                                     wake_valid |-> !phase && d_cache == $past(d_cache));

  // a done slot stays done until its retire, so the retire needs no current expected number
  assign retire = d_valid & ~d_rescue & ~q_cancel & due_now & own_done;
  assign stale_free = normal & own_free;
  assign wait_reserved = normal & own_reserved;
  assign held = normal & own_held;
  assign release_direct = held & gap_zero;
  assign stale_held = held & ~gap_zero & ~d_in_window;
  assign ahead = held & ~gap_zero & d_in_window;
  assign release_skip = ahead & d_gap_small & ~any_blocked;
  assign skip = ahead & ~release_skip;
  assign skip_update = skip & ~skip_onehot[0];
  assign skip_wait = skip & any_blocked;

  // With the advance bit set, the expected number's slot holds the restart's cell until it leaves. A decision
  // that releases that cell, or passes its slot once free, moves the expected number one up to what the table's
  // marked form already means, and a passed slot is not missing.
  logic marked;

  assign marked = d_advance & ~q_upd_hit;

  logic [SEQ_W-1:0] next_expected;

  always_comb begin
    if (d_rescue || gap_zero || release_skip) begin
      next_expected = q_seq_plus;
    end else begin
      next_expected = '0;
      for (int k = 1; k <= NUM_BANKS; k++) begin
        next_expected = next_expected | ({SEQ_W{skip_onehot[k]}} & q_expected_plus[k]);
      end
    end
  end

  // slots passed over by a skip: the positions below the gap, or below the first blocked one
  logic [NUM_BANKS-1:0] skipped;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      skipped[bank] = q_exam[bank] & (release_skip | (COUNT_W'(q_position[bank]) < skip_count));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || phase) begin
      e_release <= 1'b0;
      e_release_skip <= 1'b0;
      e_su <= 1'b0;
      e_upd_plain <= 1'b0;
      e_upd_clean <= 1'b0;
      e_passed_mark <= 1'b0;
      e_skip <= 1'b0;
      e_free <= 1'b0;
      e_wait_plain <= 1'b0;
      e_wait_skip <= 1'b0;
      e_stale <= 1'b0;
      e_rescue <= 1'b0;
      e_late <= 1'b0;
      e_consumed <= 1'b0;
      read_busy <= '0;
    end else begin
      e_release <= release_direct | rescue_go;
      e_release_skip <= release_skip;
      e_su <= release_direct | rescue_go | retire | stale_held;
      e_upd_plain <= release_direct | rescue_go;
      e_upd_clean <= marked & (release_direct | rescue_go | (skip_update & skip_onehot[1]));
      e_passed_mark <= marked & (release_skip | skip_update);
      e_skip <= release_skip | skip_update;
      e_free <= retire | stale_free | stale_held | release_direct;
      e_wait_plain <= wait_reserved | (skip_wait & ~skip_update);
      e_wait_skip <= skip_wait & skip_update;
      e_stale <= stale_free | stale_held;
      e_rescue <= rescue_go;
      e_late <= late;
      e_consumed <= retire | stale_free | stale_held | release_direct | release_skip | wait_reserved | skip_wait |
                    retry_mark;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        read_busy[bank] <= (release_direct | rescue_go | release_skip) & (d_bank == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      e_missing <= release_skip ? q_gap_count : skip_count;
      e_skipped <= skipped;
      e_exam_row <= d_exam_row;
      e_onehot <= d_onehot;
      e_bank <= d_bank;
      e_row <= d_row;
      e_conn <= d_conn;
      e_seq <= d_seq;
      e_plane <= d_plane;
      e_cache <= d_cache;
      e_expected <= next_expected;
      if (d_rescue) begin
        e_su_op <= SU_RESCUE;
      end else if (own_done) begin
        e_su_op <= SU_RETIRE;
      end else begin
        e_su_op <= SU_RELEASE;
      end
    end
  end

  // A reservation by the classifier in the cycle of the updates was decided against the old expected
  // number, so a skip over its slot would strand the cell behind the window. Such a skip is dropped and
  // decided again.
  logic res_hit;
  logic skip_ok;

  assign res_hit = res_valid & e_skipped[res_bank] & (e_exam_row[res_bank] == res_row);
  assign skip_ok = ~res_hit;

  logic release_any;

  assign release_any = e_release | (e_release_skip & skip_ok);

  assign rel_valid = release_any;
  assign rel_bank = e_bank;
  assign rel_row = e_row;
  assign rel_conn = e_conn;
  assign rel_seq = e_seq;
  assign rel_plane = e_plane;

  assign su_valid = e_su | (e_release_skip & skip_ok);
  assign su_bank = e_bank;
  assign su_row = e_row;
  assign su_op = e_su_op;

  assign upd_valid = e_upd_plain | (e_skip & skip_ok);
  assign upd_idx = e_cache;
  assign upd_expected = e_expected;
  assign upd_clean = e_upd_clean;

  assign dec_free = (e_free | (e_release_skip & skip_ok)) ? e_onehot : '0;
  assign dec_wait = (e_wait_plain | (e_wait_skip & skip_ok)) ? e_onehot : '0;
  assign dec_clear = upd_valid;

  // counter pulses and the dereference leave one cycle after the updates
  always_ff @(posedge clk) begin
    if (rst) begin
      deref_valid <= 1'b0;
      cnt_missing <= '0;
      cnt_late_release <= 1'b0;
      cnt_rescue <= 1'b0;
      cnt_mismatch_stale <= 1'b0;
      cnt_released <= 1'b0;
    end else begin
      deref_valid <= e_free | (e_release_skip & skip_ok);
      cnt_missing <= (e_skip & skip_ok) ? 4'(e_missing - COUNT_W'(e_passed_mark)) : '0;
      cnt_late_release <= release_any & e_late;
      cnt_rescue <= e_rescue;
      cnt_mismatch_stale <= e_stale;
      cnt_released <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    deref_idx <= e_cache;
  end

  // rescue: read the descriptor of the expected slot, then release it in a slot of its own
  logic [NQ_ENTRIES-1:0] rescue_select;
  logic [31:0]           rescue_fields;
  logic [SLOT_W-1:0]     rescue_base;
  logic [3:0]            rescue_size_log;
  logic [SEQ_W-1:0]      rescue_expected;
  logic [ROW_W-1:0]      rescue_mask;
  logic [SLOT_W-1:0]     expected_slot;
  logic                  rescue_marked;

  assign rescue_select = NQ_ENTRIES'(1) << rescue_cache;

  logic [NQ_ENTRIES-1:0] marked_entries;

  always_comb begin
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      marked_entries[j] = cache_entry[j][ENT_ADVANCE];
    end
  end

  always_comb begin
    rescue_fields = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      rescue_fields = rescue_fields | ({32{rescue_select[j]}} & cache_entry[j][31:0]);
    end
  end

  assign rescue_base = rescue_fields[ENT_BASE_LSB +: SLOT_W];
  assign rescue_size_log = rescue_fields[ENT_SIZE_LSB +: 4];
  assign rescue_expected = rescue_fields[ENT_EXP_LSB +: SEQ_W];
  assign rescue_marked = |(rescue_select & marked_entries);
  assign rescue_mask = (rescue_size_log >= 4'd8) ? 8'hff : ((8'd1 << rescue_size_log[2:0]) - 8'd1);
  assign expected_slot = rescue_base | SLOT_W'(rescue_expected[ROW_W-1:0] & rescue_mask);

  always_ff @(posedge clk) begin
    rescue_same <= rescue_expected == rescue_seq;
  end

  logic [CONN_W-1:0]  rescue_desc_conn;
  logic [SEQ_W-1:0]   rescue_desc_seq;
  logic [TIME_W-1:0]  rescue_desc_due;
  logic [PLANE_W-1:0] rescue_desc_plane;

  assign rescue_desc_conn = desc_data[rescue_bank][DESC_CONN_LSB +: CONN_W];
  assign rescue_desc_seq = desc_data[rescue_bank][DESC_SEQ_LSB +: SEQ_W];
  assign rescue_desc_due = desc_data[rescue_bank][DESC_DUE_LSB +: TIME_W];
  assign rescue_desc_plane = desc_data[rescue_bank][DESC_PLANE_LSB +: PLANE_W];

  always_comb begin
    rescue_req = '0;
    rescue_req[rescue_bank] = rescue_state == RESCUE_REQ;
  end

  assign rescue_row = rescue_slot_row;

  // the oldest entry's connection comes from the fetch of a pick over every entry
  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_state <= RESCUE_IDLE;
    end else begin
      case (rescue_state)
        RESCUE_IDLE: begin
          if (phase & f_all) begin
            rescue_state <= RESCUE_ADDR;
          end
        end
        RESCUE_ADDR: begin
          rescue_state <= RESCUE_REQ;
        end
        // the bank keeps the request from this pulse to its grant
        RESCUE_REQ: begin
          rescue_state <= RESCUE_WAIT;
        end
        RESCUE_WAIT: begin
          if (rescue_valid[rescue_bank]) begin
            if ((rescue_desc_conn == rescue_conn) && (rescue_desc_seq == rescue_seq)) begin
              rescue_state <= RESCUE_READY;
            end else begin
              rescue_state <= RESCUE_IDLE;
            end
          end
        end
        default: begin
          if (!phase) begin
            rescue_state <= RESCUE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((rescue_state == RESCUE_IDLE) && phase && f_all) begin
      rescue_conn <= fetch_conn;
      rescue_cache <= fetch_cache;
    end
    if (rescue_state == RESCUE_ADDR) begin
      rescue_seq <= rescue_expected;
      rescue_advance <= rescue_marked;
      rescue_bank <= expected_slot[BANK_W-1:0];
      rescue_slot_row <= expected_slot[SLOT_W-1:BANK_W];
    end
    if (rescue_state == RESCUE_WAIT) begin
      rescue_plane <= rescue_desc_plane;
      rescue_due <= rescue_desc_due;
    end
  end

endmodule
