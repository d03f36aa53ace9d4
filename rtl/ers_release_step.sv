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
  input  logic [TIME_W-1:0]                 now,

  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,

  output logic                              pick_enable,
  output logic                              pick_all,
  output logic [NQ_ENTRIES-1:0]             pick_exclude,
  input  logic                              pick_valid,
  input  logic [NQ_ENTRIES-1:0]             pick_onehot,
  input  logic [CONN_W-1:0]                 pick_conn,
  input  logic [SEQ_W-1:0]                  pick_seq,
  input  logic [TIME_W-1:0]                 pick_due,
  input  logic [PLANE_W-1:0]                pick_plane,
  input  logic [NQ_W-1:0]                   pick_cache,
  input  logic                              rescue_cond,

  output logic [NQ_W-1:0]                   match_cache,
  output logic [NQ_ENTRIES-1:0]             dec_free,
  output logic [NQ_ENTRIES-1:0]             dec_wait,
  output logic                              dec_clear,

  output logic [NUM_BANKS-1:0][ROW_W-1:0]   sq_row,
  input  logic [NUM_BANKS-1:0][1:0]         sq_state,
  output logic [BANK_W-1:0]                 own_bank,
  output logic [ROW_W-1:0]                  own_row,
  input  logic [1:0]                        own_state,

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

  output logic                              upd_valid,
  output logic [NQ_W-1:0]                   upd_idx,
  output logic [SEQ_W-1:0]                  upd_expected,
  output logic                              deref_valid,
  output logic [NQ_W-1:0]                   deref_idx,

  output logic [NUM_BANKS-1:0]              rescue_req,
  output logic [ROW_W-1:0]                  rescue_row,
  input  logic [NUM_BANKS-1:0]              rescue_grant,
  input  logic [NUM_BANKS-1:0]              rescue_rsp_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0]  rsp_data,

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

  phase_matches: assert property (@(posedge clk) disable iff (rst) phase == phase_in);

  // rescue sequencer
  logic [2:0]          rescue_state;
  logic [CONN_W-1:0]   rescue_conn;
  logic [NQ_W-1:0]     rescue_cache;
  logic [NQ_ENTRIES-1:0] rescue_cache_onehot;
  logic [SEQ_W-1:0]    rescue_seq;
  logic [BANK_W-1:0]   rescue_bank;
  logic [ROW_W-1:0]    rescue_slot_row;
  logic [PLANE_W-1:0]  rescue_plane;
  logic [TIME_W-1:0]   rescue_due;

  // pick stage
  logic                  p_valid;
  logic                  p_rescue;
  logic [NQ_ENTRIES-1:0] p_onehot;
  logic [CONN_W-1:0]     p_conn;
  logic [SEQ_W-1:0]      p_seq;
  logic [TIME_W-1:0]     p_due;
  logic [BANK_W-1:0]     p_bank;
  logic [ROW_W-1:0]      p_row;
  logic [PLANE_W-1:0]    p_plane;
  logic [NQ_W-1:0]       p_cache;

  // decision stage
  logic                           d_valid;
  logic                           d_rescue;
  logic [NQ_ENTRIES-1:0]          d_onehot;
  logic [CONN_W-1:0]              d_conn;
  logic [SEQ_W-1:0]               d_seq;
  logic [BANK_W-1:0]              d_bank;
  logic [ROW_W-1:0]               d_row;
  logic [PLANE_W-1:0]             d_plane;
  logic [NQ_W-1:0]                d_cache;
  logic                           d_in_window;
  logic                           d_gap_zero;
  logic                           d_gap_small;
  logic [COUNT_W-1:0]             d_gap_count;
  logic [COUNT_W-1:0]             d_examined;
  logic [NUM_BANKS:0]             d_examined_onehot;
  logic                           d_expected_match;
  logic                           d_due_passed;
  logic                           d_due_next;
  logic                           d_now_parity;
  logic                           d_late_two;
  logic                           d_late_one;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] d_blocks_at;
  logic [NUM_BANKS-1:0][ROW_W-1:0] d_exam_row;
  logic [NUM_BANKS:1][SEQ_W-1:0]  d_expected_plus;
  logic [SEQ_W-1:0]               d_seq_plus;

  // cache entry of the picked connection, or of the rescue connection in odd cycles
  logic [NQ_ENTRIES-1:0] entry_select;
  logic [31:0]           entry_fields;
  logic [SLOT_W-1:0]   base;
  logic [3:0]          size_log;
  logic [SEQ_W-1:0]    expected;
  logic [ROW_W-1:0]    mask;

  // The select is a one-hot register of its own: the picked cell's entry in even cycles and the rescue
  // connection's in odd cycles, so neither the phase nor a decoder sits on this path.
  always_ff @(posedge clk) begin
    if (!phase) begin
      entry_select <= rescue_cache_onehot;
    end else if (rescue_state == RESCUE_READY) begin
      entry_select <= rescue_cache_onehot;
    end else begin
      entry_select <= NQ_ENTRIES'(1) << pick_cache;
    end
  end

  always_comb begin
    entry_fields = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      entry_fields = entry_fields | ({32{entry_select[j]}} & cache_entry[j][31:0]);
    end
  end

  assign base = entry_fields[ENT_BASE_LSB +: SLOT_W];
  assign size_log = entry_fields[ENT_SIZE_LSB +: 4];
  assign expected = entry_fields[ENT_EXP_LSB +: SEQ_W];

  always_comb begin
    if (size_log >= 4'd8) begin
      mask = 8'hff;
    end else begin
      mask = (8'd1 << size_log[2:0]) - 8'd1;
    end
  end

  // slot of the picked cell, and of the expected number for the rescue
  logic [SLOT_W-1:0] own_slot;
  logic [SLOT_W-1:0] expected_slot;

  assign own_slot = base | SLOT_W'(p_seq[ROW_W-1:0] & mask);
  assign expected_slot = base | SLOT_W'(expected[ROW_W-1:0] & mask);

  // distance of the picked cell from the expected number
  logic [SEQ_W-1:0] gap;
  logic             gap_large;
  logic             in_window;

  assign gap = p_seq - expected;
  assign gap_large = |gap[SEQ_W-1:BANK_W];
  assign in_window = (gap & ~{8'h00, mask}) == '0;

  logic [TIME_W-1:0] due_lead;

  assign due_lead = p_due - now;

  // one examined slot per bank: expected + position, position below the gap
  logic [NUM_BANKS-1:0]             exam;
  logic [NUM_BANKS-1:0][BANK_W-1:0] position;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  exam_row;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_exam
    logic              bank_in_window;
    logic              wraps;
    logic [ROW_W-BANK_W-1:0] row_offset;

    assign position[bank] = (BANK_W'(bank) - expected[BANK_W-1:0]) & mask[BANK_W-1:0];
    assign bank_in_window = ((BANK_W'(bank) ^ base[BANK_W-1:0]) & ~mask[BANK_W-1:0]) == '0;
    assign exam[bank] = bank_in_window & (gap_large | (position[bank] < gap[BANK_W-1:0]));
    logic [BANK_W:0] position_sum;
    assign position_sum = {1'b0, expected[BANK_W-1:0]} + {1'b0, position[bank]};
    assign wraps = position_sum[BANK_W];
    assign row_offset = (expected[ROW_W-1:BANK_W] + (ROW_W-BANK_W)'(wraps)) & mask[ROW_W-1:BANK_W];
    assign exam_row[bank] = base[SLOT_W-1:BANK_W] | ROW_W'(row_offset);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (phase) begin
      if (rescue_state == RESCUE_READY) begin
        p_valid <= 1'b1;
      end else if (pick_all) begin
        p_valid <= 1'b0;
      end else begin
        p_valid <= pick_valid;
      end
    end else begin
      d_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      if (rescue_state == RESCUE_READY) begin
        p_rescue <= 1'b1;
        p_onehot <= '0;
        p_conn <= rescue_conn;
        p_seq <= rescue_seq;
        p_due <= rescue_due;
        p_bank <= rescue_bank;
        p_row <= rescue_slot_row;
        p_plane <= rescue_plane;
        p_cache <= rescue_cache;
      end else begin
        p_rescue <= 1'b0;
        p_onehot <= pick_onehot;
        p_conn <= pick_conn;
        p_seq <= pick_seq;
        p_due <= pick_due;
        p_plane <= pick_plane;
        p_cache <= pick_cache;
      end
    end else begin
      d_rescue <= p_rescue;
      d_onehot <= p_onehot;
      d_conn <= p_conn;
      d_seq <= p_seq;
      if (p_rescue) begin
        d_bank <= p_bank;
        d_row <= p_row;
      end else begin
        d_bank <= own_slot[BANK_W-1:0];
        d_row <= own_slot[SLOT_W-1:BANK_W];
      end
      d_plane <= p_plane;
      d_cache <= p_cache;
      d_in_window <= in_window;
      d_gap_zero <= gap == '0;
      d_gap_small <= ~gap_large | (gap == SEQ_W'(NUM_BANKS));
      d_gap_count <= gap[COUNT_W-1:0];
      d_examined <= gap_large ? COUNT_W'(NUM_BANKS) : COUNT_W'(gap[BANK_W-1:0]);
      d_examined_onehot <= gap_large ? (NUM_BANKS + 1)'(1) << NUM_BANKS : (NUM_BANKS + 1)'(1) << gap[BANK_W-1:0];
      d_expected_match <= expected == p_seq;
      d_due_passed <= p_rescue | due_lead[TIME_W-1] | (due_lead == '0);
      d_due_next <= due_lead == TIME_W'(1);
      d_now_parity <= now[0];
      d_late_two <= due_lead[TIME_W-1] & (due_lead != {TIME_W{1'b1}});
      d_late_one <= due_lead == {TIME_W{1'b1}};
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        d_blocks_at[bank] <= exam[bank] ? (NUM_BANKS'(1) << position[bank]) : '0;
      end
      d_exam_row <= exam_row;
      d_seq_plus <= p_seq + SEQ_W'(1);
      for (int k = 1; k <= NUM_BANKS; k++) begin
        d_expected_plus[k] <= expected + SEQ_W'(k);
      end
    end
  end

  assign pick_enable = phase & (rescue_state != RESCUE_READY);
  assign pick_all = (rescue_state == RESCUE_IDLE) & rescue_cond;
  // an entry whose decision waits for its due time may be picked again at once
  assign pick_exclude = (d_valid & (d_due_passed | d_due_next)) ? d_onehot : '0;
  assign match_cache = p_cache;

  // slot queries
  assign sq_row = d_exam_row;
  assign own_bank = d_bank;
  assign own_row = d_row;

  // first examined slot that is reserved or held
  logic [NUM_BANKS-1:0] blocked;
  logic [NUM_BANKS-1:0] blocked_at;
  logic                 any_blocked;
  logic [COUNT_W-1:0]   skip_count;

  logic [NUM_BANKS:0]   skip_onehot;

  always_comb begin
    // a done slot still holds a cell of the previous lap of the window, so its number is missing too
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      blocked[bank] = sq_state[bank][0] ^ sq_state[bank][1];
    end
    blocked_at = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        blocked_at[i] = blocked_at[i] | (blocked[bank] & d_blocks_at[bank][i]);
      end
    end
    any_blocked = |blocked_at;
    skip_onehot = d_examined_onehot;
    skip_count = d_examined;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (blocked_at[i]) begin
        skip_onehot = (NUM_BANKS + 1)'(1) << i;
        skip_count = COUNT_W'(i);
      end
    end
  end

  // decision
  logic own_free;
  logic own_reserved;
  logic own_held;
  logic own_done;
  logic timebase_moved;
  logic due_now;
  logic normal;
  logic rescue_go;
  logic retire;
  logic stale_free;
  logic wait_reserved;
  logic held;
  logic release_direct;
  logic stale_held;
  logic ahead;
  logic release_skip;
  logic skip;
  logic skip_update;
  logic release_any;
  logic free_entry;
  logic late;

  assign own_free = own_state == SLOT_FREE;
  assign own_reserved = own_state == SLOT_RESERVED;
  assign own_held = own_state == SLOT_HELD;
  assign own_done = own_state == SLOT_DONE;

  // the timebase moves by at most one per cycle, so its lowest bit tells whether it moved since the even cycle
  assign timebase_moved = now[0] ^ d_now_parity;
  assign due_now = d_due_passed | (d_due_next & timebase_moved);
  assign normal = phase & d_valid & ~d_rescue & due_now;
  assign rescue_go = phase & d_valid & d_rescue & d_expected_match & own_held;

  assign retire = normal & own_done;
  assign stale_free = normal & own_free;
  assign wait_reserved = normal & own_reserved;
  assign held = normal & own_held;
  assign release_direct = held & d_gap_zero;
  assign stale_held = held & ~d_gap_zero & ~d_in_window;
  assign ahead = held & ~d_gap_zero & d_in_window;
  assign release_skip = ahead & d_gap_small & ~any_blocked;
  assign skip = ahead & ~release_skip;
  assign skip_update = skip & ~skip_onehot[0];

  assign release_any = release_direct | release_skip | rescue_go;
  assign free_entry = retire | stale_free | stale_held | release_direct | release_skip;

  // late is more than 1 ns after the due time at the decision
  assign late = d_late_two | (d_late_one & timebase_moved);

  assign rel_valid = release_any;
  assign rel_bank = d_bank;
  assign rel_row = d_row;
  assign rel_conn = d_conn;
  assign rel_seq = d_seq;
  assign rel_plane = d_plane;

  assign su_valid = release_any | retire | stale_held;
  assign su_bank = d_bank;
  assign su_row = d_row;

  always_comb begin
    if (d_rescue) begin
      su_op = SU_RESCUE;
    end else if (own_done) begin
      su_op = SU_RETIRE;
    end else begin
      su_op = SU_RELEASE;
    end
  end

  assign upd_valid = release_any | skip_update;
  assign upd_idx = d_cache;

  always_comb begin
    if (d_rescue || d_gap_zero || release_skip) begin
      upd_expected = d_seq_plus;
    end else begin
      upd_expected = '0;
      for (int k = 1; k <= NUM_BANKS; k++) begin
        upd_expected = upd_expected | ({SEQ_W{skip_onehot[k]}} & d_expected_plus[k]);
      end
    end
  end

  assign dec_free = free_entry ? d_onehot : '0;
  assign dec_wait = (wait_reserved | (skip & any_blocked)) ? d_onehot : '0;
  assign dec_clear = upd_valid;

  // counter pulses and the dereference leave one cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      deref_valid <= 1'b0;
      cnt_missing <= '0;
      cnt_late_release <= 1'b0;
      cnt_rescue <= 1'b0;
      cnt_mismatch_stale <= 1'b0;
      cnt_released <= 1'b0;
    end else begin
      deref_valid <= free_entry;
      if (release_skip) begin
        cnt_missing <= 4'(d_gap_count);
      end else if (skip_update) begin
        cnt_missing <= 4'(skip_count);
      end else begin
        cnt_missing <= '0;
      end
      cnt_late_release <= release_any & late;
      cnt_rescue <= rescue_go;
      cnt_mismatch_stale <= stale_free | stale_held;
      cnt_released <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    deref_idx <= d_cache;
  end

  // rescue: read the descriptor of the expected slot, then release it in a slot of its own
  logic [CONN_W-1:0]  rescue_desc_conn;
  logic [SEQ_W-1:0]   rescue_desc_seq;
  logic [TIME_W-1:0]  rescue_desc_due;
  logic [PLANE_W-1:0] rescue_desc_plane;

  assign rescue_desc_conn = rsp_data[rescue_bank][DESC_CONN_LSB +: CONN_W];
  assign rescue_desc_seq = rsp_data[rescue_bank][DESC_SEQ_LSB +: SEQ_W];
  assign rescue_desc_due = rsp_data[rescue_bank][DESC_DUE_LSB +: TIME_W];
  assign rescue_desc_plane = rsp_data[rescue_bank][DESC_PLANE_LSB +: PLANE_W];

  always_comb begin
    rescue_req = '0;
    rescue_req[rescue_bank] = rescue_state == RESCUE_REQ;
  end

  assign rescue_row = rescue_slot_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_state <= RESCUE_IDLE;
    end else begin
      case (rescue_state)
        RESCUE_IDLE: begin
          if (phase & pick_all & |pick_onehot) begin
            rescue_state <= RESCUE_ADDR;
          end
        end
        RESCUE_ADDR: begin
          if (phase) begin
            rescue_state <= RESCUE_REQ;
          end
        end
        RESCUE_REQ: begin
          if (rescue_grant[rescue_bank]) begin
            rescue_state <= RESCUE_WAIT;
          end
        end
        RESCUE_WAIT: begin
          if (rescue_rsp_valid[rescue_bank]) begin
            if ((rescue_desc_conn == rescue_conn) && (rescue_desc_seq == rescue_seq)) begin
              rescue_state <= RESCUE_READY;
            end else begin
              rescue_state <= RESCUE_IDLE;
            end
          end
        end
        default: begin
          if (phase) begin
            rescue_state <= RESCUE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((rescue_state == RESCUE_IDLE) && phase) begin
      rescue_conn <= pick_conn;
      rescue_cache <= pick_cache;
      rescue_cache_onehot <= NQ_ENTRIES'(1) << pick_cache;
    end
    if ((rescue_state == RESCUE_ADDR) && phase) begin
      rescue_seq <= expected;
      rescue_bank <= expected_slot[BANK_W-1:0];
      rescue_slot_row <= expected_slot[SLOT_W-1:BANK_W];
    end
    if (rescue_state == RESCUE_WAIT) begin
      rescue_plane <= rescue_desc_plane;
      rescue_due <= rescue_desc_due;
    end
  end

endmodule
