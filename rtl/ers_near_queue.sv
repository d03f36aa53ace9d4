module ers_near_queue
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [TIME_W-1:0]                 now,

  input  logic [NUM_BANKS-1:0]              hold_valid,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0]  hold_desc,
  output logic [NUM_BANKS-1:0]              hold_take,

  output logic                              acq_valid,
  output logic [CONN_W-1:0]                 acq_conn,
  input  logic                              acq_ready,
  input  logic                              acq_filled,
  input  logic [NQ_W-1:0]                   acq_idx,

  input  logic                              ev_valid,
  input  logic [CONN_W-1:0]                 ev_conn,

  input  logic                              pick_enable,
  input  logic                              pick_all,
  input  logic [NQ_ENTRIES-1:0]             pick_exclude,
  output logic                              pick_valid,
  output logic [NQ_ENTRIES-1:0]             pick_onehot,
  input  logic [NQ_ENTRIES-1:0]             fetch_onehot,
  output logic [CONN_W-1:0]                 fetch_conn,
  output logic [SEQ_W-1:0]                  fetch_seq,
  output logic [TIME_W-1:0]                 fetch_due,
  output logic [PLANE_W-1:0]                fetch_plane,
  output logic [NQ_W-1:0]                   fetch_cache,
  output logic [NQ_ENTRIES-1:0]             fetch_same,
  output logic                              fetch_others,
  output logic                              fetch_apart,

  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
  input  logic [NQ_ENTRIES-1:0]             cache_ready,
  input  logic [SEQ_W-1:0]                  upd_expected,
  input  logic [NQ_W-1:0]                   match_cache,
  input  logic [NQ_ENTRIES-1:0]             dec_free,
  input  logic [NQ_ENTRIES-1:0]             dec_wait,
  input  logic                              dec_clear,
  input  logic                              wake_valid,

  output logic                              rescue_cond,
  output logic                              room_ahead,
  output logic                              empty
);

  // entries
  logic [NQ_ENTRIES-1:0] valid;
  logic [NQ_ENTRIES-1:0] waiting;
  logic [NQ_ENTRIES-1:0] due_passed;
  logic [NQ_ENTRIES-1:0] in_order;
  logic [NQ_ENTRIES-1:0] due_close;
  logic [6:0]            entry_lead [NQ_ENTRIES];
  logic [CONN_W-1:0]     entry_conn [NQ_ENTRIES];
  logic [SEQ_W-1:0]      entry_seq [NQ_ENTRIES];
  logic [TIME_W-1:0]     entry_due [NQ_ENTRIES];
  logic [PLANE_W-1:0]    entry_plane [NQ_ENTRIES];
  logic [NQ_W-1:0]       entry_cache [NQ_ENTRIES];

  // Three staging registers in front of the near queue. A drainer's cell is taken while a register is free at
  // the start of the cycle, so the take does not wait for the cache's answer. Each staged cell looks its
  // connection up in the cache once, which takes a reference to the connection's entry or starts a fill, and
  // enters the near queue once that entry holds its data. The lookups go round the registers, so that the
  // fills of several staged cells are under way together.
  localparam int STAGES = 3;

  logic [STAGES-1:0]     stage_valid;
  logic [STAGES-1:0]     stage_held;
  logic [NQ_W-1:0]       stage_cache [STAGES];
  logic [CONN_W-1:0]     stage_conn [STAGES];
  logic [SEQ_W-1:0]      stage_seq [STAGES];
  logic [TIME_W-1:0]     stage_due [STAGES];
  logic [PLANE_W-1:0]    stage_plane [STAGES];
  logic [6:0]            stage_count [STAGES];
  logic [STAGES-1:0]     stage_ready;
  logic [STAGES-1:0]     stage_tail;
  logic [STAGES-1:0]     stage_valid_next;
  logic [STAGES-1:0]     stage_held_next;
  logic [STAGES-1:0]     look_hot;
  logic [STAGES-1:0]     look_from;
  logic [STAGES-1:0]     look_last;
  logic [STAGES-1:0]     look_select;
  logic [STAGES-1:0]     take_hot;
  logic                  look_take;

  // cell taken from a register, inserted in the next cycle
  logic                  ins_valid;
  logic [CONN_W-1:0]     ins_conn;
  logic [SEQ_W-1:0]      ins_seq;
  logic [TIME_W-1:0]     ins_due;
  logic [PLANE_W-1:0]    ins_plane;
  logic [NQ_W-1:0]       ins_cache;
  logic                  ins_update;
  logic [6:0]            ins_count_taken;

  logic [5:0] used;
  logic       room;
  logic       full;
  logic       accept;
  logic       stage_load;
  logic [NQ_W-1:0] take_cache;

  // an insert needs an entry left after the insert still pending
  assign room = (used <= 6'd30) | ((used == 6'd31) & ~ins_valid);
  assign full = &valid;
  assign empty = ~|valid & ~|stage_valid & ~ins_valid;
  assign stage_load = ~&stage_valid;

  // lookup of the register chosen in the cycle before
  always_comb begin
    acq_conn = '0;
    for (int k = 0; k < STAGES; k++) begin
      acq_conn = acq_conn | (look_hot[k] ? stage_conn[k] : '0);
    end
  end

  assign acq_valid = look_hot != '0;

  // a held cell whose entry holds its data enters first, else the cell looked up now when it is cached
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      stage_ready[k] = stage_held[k] & cache_ready[stage_cache[k]];
    end
    look_take = (stage_ready == '0) & acq_filled;
    take_hot = look_take ? look_hot : (stage_ready & (~stage_ready + STAGES'(1)));
    take_cache = acq_idx;
    for (int k = 0; k < STAGES; k++) begin
      if (take_hot[k] & stage_held[k]) begin
        take_cache = stage_cache[k];
      end
    end
  end

  assign accept = room & (take_hot != '0);

  // first free register
  always_comb begin
    stage_tail = '0;
    for (int k = STAGES - 1; k >= 0; k--) begin
      if (!stage_valid[k]) begin
        stage_tail = '0;
        stage_tail[k] = 1'b1;
      end
    end
  end

  // round robin over the drainers: the lowest holding bank above the last winner, else the lowest
  logic [NUM_BANKS-1:0] rr_above;
  logic [NUM_BANKS-1:0] hold_above;
  logic [NUM_BANKS-1:0] winner;
  logic                 any_hold;
  logic [DESC_W-1:0]    winner_desc;

  assign hold_above = hold_valid & rr_above;
  assign any_hold = |hold_valid;

  always_comb begin
    if (|hold_above) begin
      winner = hold_above & (~hold_above + NUM_BANKS'(1));
    end else begin
      winner = hold_valid & (~hold_valid + NUM_BANKS'(1));
    end
  end

  always_comb begin
    winner_desc = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      winner_desc = winner_desc | ({DESC_W{winner[bank]}} & hold_desc[bank]);
    end
  end

  assign hold_take = stage_load ? winner : '0;

  // The next lookup goes to the first register after the last one looked up that will need it. It is chosen
  // from the registers' next state and registered, so that the lookup starts the cache's compare from flops.
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      if (stage_load & any_hold & stage_tail[k]) begin
        stage_valid_next[k] = 1'b1;
        stage_held_next[k] = 1'b0;
      end else if (accept & take_hot[k]) begin
        stage_valid_next[k] = 1'b0;
        stage_held_next[k] = 1'b0;
      end else begin
        stage_valid_next[k] = stage_valid[k];
        stage_held_next[k] = stage_held[k] | (look_hot[k] & acq_ready);
      end
    end
    look_from = acq_valid ? look_hot : look_last;
    look_select = '0;
    for (int from = 0; from < STAGES; from++) begin
      logic [STAGES-1:0] need;
      logic [STAGES-1:0] first;
      need = stage_valid_next & ~stage_held_next;
      first = '0;
      for (int step = STAGES; step >= 1; step--) begin
        if (need[(from + step) % STAGES]) begin
          first = '0;
          first[(from + step) % STAGES] = 1'b1;
        end
      end
      look_select = look_select | (look_from[from] ? first : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_above <= '0;
      stage_valid <= '0;
      stage_held <= '0;
      look_hot <= '0;
      look_last <= STAGES'(1) << (STAGES - 1);
      ins_valid <= 1'b0;
    end else begin
      if (stage_load & any_hold) begin
        rr_above <= ~(winner | (winner - NUM_BANKS'(1)));
      end
      stage_valid <= stage_valid_next;
      stage_held <= stage_held_next;
      look_hot <= look_select;
      look_last <= look_from;
      ins_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (stage_load & stage_tail[k]) begin
        stage_conn[k] <= winner_desc[DESC_CONN_LSB +: CONN_W];
        stage_seq[k] <= winner_desc[DESC_SEQ_LSB +: SEQ_W];
        stage_due[k] <= winner_desc[DESC_DUE_LSB +: TIME_W];
        stage_plane[k] <= winner_desc[DESC_PLANE_LSB +: PLANE_W];
      end
      if (look_hot[k] & acq_ready) begin
        stage_cache[k] <= acq_idx;
      end
    end
    ins_conn <= '0;
    ins_seq <= '0;
    ins_due <= '0;
    ins_plane <= '0;
    ins_count_taken <= '0;
    for (int k = 0; k < STAGES; k++) begin
      if (take_hot[k]) begin
        ins_conn <= stage_conn[k];
        ins_seq <= stage_seq[k];
        ins_due <= stage_due[k];
        ins_plane <= stage_plane[k];
        ins_count_taken <= stage_count[k];
      end
    end
    ins_cache <= take_cache;
    ins_update <= take_cache == match_cache;
  end

  // An entry is in order when it holds its connection's expected number. The pick prefers such entries,
  // since the others would mostly wait for a cell still in the wheel. It is a hint like the lead count.
  logic [SEQ_W-1:0] ins_expected;
  logic             ins_in_order;

  always_comb begin
    ins_expected = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      ins_expected = ins_expected | ((ins_cache == NQ_W'(j)) ? cache_entry[j][ENT_EXP_LSB +: SEQ_W] : '0);
    end
    if (dec_clear & ins_update) begin
      ins_expected = upd_expected;
    end
  end

  assign ins_in_order = ins_seq == ins_expected;

  // first free entry
  logic [NQ_ENTRIES-1:0] free_onehot;

  always_comb begin
    free_onehot = '0;
    for (int j = NQ_ENTRIES - 1; j >= 0; j--) begin
      if (!valid[j]) begin
        free_onehot = '0;
        free_onehot[j] = 1'b1;
      end
    end
  end

  // the count takes a free one cycle late, which only delays an acquire
  logic freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      room_ahead <= 1'b0;
      freed <= 1'b0;
    end else begin
      used <= used + 6'(ins_valid) - 6'(freed);
      room_ahead <= used <= 6'd15;
      freed <= |dec_free;
    end
  end

  logic [NQ_ENTRIES-1:0] candidate;
  logic [NQ_ENTRIES-1:0] lowest;
  logic                  stuck;

  // due-time comparisons of the cell being inserted
  logic [NQ_ENTRIES-1:0] ins_older;
  logic                  ins_passed;

  for (genvar k = 0; k < NQ_ENTRIES; k++) begin : g_compare
    logic [TIME_W-1:0] difference;
    assign difference = ins_due - entry_due[k];
    assign ins_older[k] = difference[TIME_W-1];
  end

  // Each entry counts down the nanoseconds to its due time, from at most 127, as the timebase moves
  // (by at most one a cycle). The count of a staged cell is taken a cycle ahead of its insert. Entries are
  // offered to the pick from 7 ns before their due time by the delayed timebase copy, which covers the
  // count's own lag and the four cycles from pick to decision at a timebase that steps in every cycle. The
  // count is only a hint, so a count that is off after a jump of the timebase mis-times a pick.
  logic [6:0]        ins_count;
  logic              now_parity;
  logic              now_moved;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_count
    logic [TIME_W-1:0] lead;
    assign lead = stage_due[k] - now;
    assign stage_count[k] = lead[TIME_W-1] ? 7'd0 : ((lead[TIME_W-2:7] != '0) ? 7'd127 : lead[6:0]);
  end
  assign ins_count = (now_moved && ins_count_taken != 7'd0) ? ins_count_taken - 7'd1 : ins_count_taken;
  assign ins_passed = ins_count <= 7'd7;

  always_ff @(posedge clk) begin
    now_parity <= now[0];
  end

  assign now_moved = now[0] ^ now_parity;

  // Only an in-order entry that is within 3 ns of its due time is preferred. An earlier one would often be
  // found not yet due at its decision, and the slot is then lost to an older entry that is due.
  ers_age_matrix u_age (
    .clk        (clk),
    .ins_enable (ins_valid),
    .ins_onehot (free_onehot),
    .ins_older  (ins_older),
    .candidate  (candidate),
    .prefer     (in_order & due_close),
    .pick       (pick_onehot)
  );

  // wait bits
  logic                  event_valid;
  logic [CONN_W-1:0]     event_conn;
  logic [NQ_ENTRIES-1:0] match;
  logic                  ins_match;

  assign ins_match = ins_cache == match_cache;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_conn <= ev_conn;
  end

  for (genvar j = 0; j < NQ_ENTRIES; j++) begin : g_entry
    logic [6:0] count_next;
    logic              clear_event;
    logic              clear_insert;
    logic              clear_update;
    logic              clear_wake;
    logic              insert;

    assign count_next = (now_moved && entry_lead[j] != 7'd0) ? entry_lead[j] - 7'd1 : entry_lead[j];
    assign clear_event = event_valid & (entry_conn[j] == event_conn);
    assign clear_insert = ins_valid & valid[j] & (entry_cache[j] == ins_cache);
    assign clear_update = dec_clear & match[j] & ~dec_wait[j];
    assign clear_wake = wake_valid & match[j];
    assign insert = ins_valid & free_onehot[j];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[j] <= 1'b0;
        waiting[j] <= 1'b0;
      end else begin
        valid[j] <= (valid[j] & ~dec_free[j]) | insert;
        waiting[j] <= ((waiting[j] & ~clear_update) | dec_wait[j]) & ~clear_event & ~clear_insert & ~clear_wake & ~insert;
      end
    end

    // an entry inserted now must see an update of its connection in the next cycle
    always_ff @(posedge clk) begin
      match[j] <= insert ? ins_match : (entry_cache[j] == match_cache);
      if (insert) begin
        due_passed[j] <= ins_passed;
        due_close[j] <= ins_count <= 7'd3;
        entry_lead[j] <= ins_count;
        entry_conn[j] <= ins_conn;
        entry_seq[j] <= ins_seq;
        entry_due[j] <= ins_due;
        entry_plane[j] <= ins_plane;
        entry_cache[j] <= ins_cache;
        in_order[j] <= ins_in_order;
      end else begin
        if (dec_clear & match[j]) begin
          in_order[j] <= entry_seq[j] == upd_expected;
        end
        due_passed[j] <= count_next <= 7'd7;
        due_close[j] <= count_next <= 7'd3;
        entry_lead[j] <= count_next;
      end
    end
  end

  // Candidates, registered a cycle ahead of the pick in an even cycle. Entries change at the end of an odd
  // cycle by the decisions, which the pick excludes itself, so the register misses no more than that and an
  // insert or a wait cleared in the cycle before. A pick that finds none among candidates falls back to the
  // lowest index.
  logic [NQ_ENTRIES-1:0] eligible;
  logic [NQ_ENTRIES-1:0] offered;

  assign eligible = pick_all ? valid : (valid & ~waiting & due_passed);

  always_ff @(posedge clk) begin
    lowest <= eligible & (~eligible + NQ_ENTRIES'(1));
    offered <= stuck ? (eligible & lowest) : eligible;
  end

  assign candidate = offered & ~pick_exclude;

  always_ff @(posedge clk) begin
    if (rst) begin
      stuck <= 1'b0;
    end else if (pick_enable) begin
      stuck <= |candidate & ~|pick_onehot;
    end
  end

  assign pick_valid = pick_enable & |pick_onehot;

  // the picked entry's fields are read in the next cycle; an entry keeps them while it is valid
  always_comb begin
    fetch_conn = '0;
    fetch_seq = '0;
    fetch_due = '0;
    fetch_plane = '0;
    fetch_cache = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      fetch_conn = fetch_conn | ({CONN_W{fetch_onehot[j]}} & entry_conn[j]);
      fetch_seq = fetch_seq | ({SEQ_W{fetch_onehot[j]}} & entry_seq[j]);
      fetch_due = fetch_due | ({TIME_W{fetch_onehot[j]}} & entry_due[j]);
      fetch_plane = fetch_plane | ({PLANE_W{fetch_onehot[j]}} & entry_plane[j]);
      fetch_cache = fetch_cache | ({NQ_W{fetch_onehot[j]}} & entry_cache[j]);
    end
  end

  // Entries of the fetched cell's connection when that cell is not in order, for the pick in the next cycle,
  // and whether that pick is offered an entry other than the fetched one and those that the updates of this
  // cycle take, and one apart from these entries too.
  logic                  fetch_in_order;
  logic [NQ_ENTRIES-1:0] same_next;

  assign fetch_in_order = |(fetch_onehot & in_order);

  always_comb begin
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      same_next[j] = (entry_cache[j] == fetch_cache) & ~fetch_in_order;
    end
  end

  always_ff @(posedge clk) begin
    fetch_same <= same_next;
    fetch_others <= |(eligible & ~fetch_onehot & ~dec_free & ~dec_wait);
    fetch_apart <= |(eligible & ~fetch_onehot & ~same_next & ~dec_free & ~dec_wait);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_cond <= 1'b0;
    end else begin
      rescue_cond <= full & &waiting;
    end
  end

endmodule
