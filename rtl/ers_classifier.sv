module ers_classifier
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_W = $clog2(NUM_BANKS),
  parameter int SLOT_W = ROW_W + BANK_W
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              phase,
  input  logic [TIME_W-1:0]                 timebase,
  input  logic                              cfg_enable,

  // completed cells
  input  logic [LINKS-1:0]                  cls_request,
  input  logic [LINKS-1:0][CONN_W-1:0]      cell_conn,
  input  logic [LINKS-1:0][SEQ_W-1:0]       cell_seq,
  input  logic [LINKS-1:0][TIME_W-1:0]      cell_timestamp,
  input  logic [LINKS-1:0]                  cell_hdr_error,
  output logic [LINKS-1:0]                  cls_take,

  // outcome per link
  output logic [LINKS-1:0]                  result_valid,
  output logic                              result_accept,
  output logic                              result_retry,
  output logic [BANK_W-1:0]                 result_bank,
  output logic [ROW_W-1:0]                  result_row,
  output logic [TIME_W-1:0]                 result_due,

  // ring table request
  input  logic                              treq_valid,
  input  logic                              treq_write,
  input  logic [CONN_W-1:0]                 treq_conn,
  input  logic [ENTRY_W-1:0]                treq_wdata,
  output logic                              tack,
  output logic [ENTRY_W-1:0]                tack_data,
  output logic                              tack_refused,

  // connection table
  output logic                              tbl_read_request,
  output logic [CONN_W-1:0]                 tbl_read_conn,
  input  logic                              tbl_read_grant,
  input  logic [3:0][ENTRY_W-1:0]           tbl_rdata,
  input  logic [3:0]                        tbl_wr_valid,
  input  logic [3:0][ROW_W-1:0]             tbl_wr_row,
  input  logic [3:0][ENTRY_W-1:0]           tbl_wr_data,
  output logic                              entry_write,
  output logic [CONN_W-1:0]                 entry_write_conn,
  output logic [ENTRY_W-1:0]                entry_write_data,

  // connection cache
  input  logic [NQ_ENTRIES-1:0]             cache_valid,
  input  logic [NQ_ENTRIES-1:0][CONN_W-1:0] cache_conn,
  input  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
  input  logic [WB_ENTRIES-1:0]             buffer_valid,
  input  logic [WB_ENTRIES-1:0][CONN_W-1:0] buffer_conn,
  input  logic [WB_ENTRIES-1:0][ENTRY_W-1:0] buffer_entry,
  input  logic                              upd_valid,
  input  logic [NQ_W-1:0]                   upd_idx,
  input  logic [SEQ_W-1:0]                  upd_expected,
  output logic                              cache_write,
  output logic [NQ_ENTRIES-1:0]             cache_write_hot,

  // slot state queries, registered in the banks at the end of the even cycle and answered from their registers
  // in the next even cycle
  output logic                              query_valid,
  output logic [ROW_W-1:0]                  query_row,
  output logic [ROW_W-1:0]                  window_base,
  output logic [2:0]                        window_size,
  input  logic [NUM_BANKS-1:0]              query_busy,
  input  logic [NUM_BANKS-1:0]              window_busy,
  input  logic                              su_valid,
  input  logic [BANK_W-1:0]                 su_bank,
  input  logic [ROW_W-1:0]                  su_row,
  input  logic [1:0]                        su_op,

  // reservation, applied at the end of the odd cycle after the decision
  output logic                              reserve_valid,
  output logic [NUM_BANKS-1:0]              reserve_hot,
  output logic [BANK_W-1:0]                 reserve_bank,
  output logic [ROW_W-1:0]                  reserve_row,

  // events
  output logic                              credit_valid,
  output logic [PLANE_W-1:0]                credit_plane,
  output logic                              count_accept,
  output logic [PLANE_W-1:0]                count_plane,
  output logic [5:0]                        count_drop,
  output logic [SEQ_W-1:0]                  count_missing,
  output logic                              count_restart,
  output logic                              count_refused
);

  localparam int REQUESTERS = LINKS + 1;
  localparam int RING = LINKS;

  // drop reasons
  localparam int DROP_HEADER = 0;
  localparam int DROP_DISABLED = 1;
  localparam int DROP_EARLY = 2;
  localparam int DROP_DUPLICATE = 3;
  localparam int DROP_BEYOND = 4;
  localparam int DROP_LATE = 5;

  logic even;
  logic odd;

  assign even = !phase;
  assign odd = phase;

  // ring handshake state
  logic ring_busy;
  logic ring_wait_low;
  logic ring_ready;

  assign ring_ready = treq_valid && !ring_busy && !ring_wait_low;

  // selection, round robin over links and ring
  logic [7:0] request;
  logic [2:0] pointer;
  logic [2:0] pick;
  logic pick_valid;

  assign request = {3'b000, ring_ready, cls_request};

  always_comb begin
    pick = 3'd0;
    pick_valid = 1'b0;
    for (int k = REQUESTERS - 1; k >= 0; k--) begin
      logic [3:0] n;
      n = {1'b0, pointer} + 4'(k);
      if (n >= 4'(REQUESTERS)) begin
        n = n - 4'(REQUESTERS);
      end
      if (request[n[2:0]]) begin
        pick = n[2:0];
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    cls_take = '0;
    for (int l = 0; l < LINKS; l++) begin
      cls_take[l] = even && pick_valid && (pick == 3'(l));
    end
  end

  // stage a: selected operation, table read in the odd cycle
  logic a_valid;
  logic a_ring;
  logic [PLANE_W-1:0] a_link;
  logic [CONN_W-1:0] a_conn;
  logic [SEQ_W-1:0] a_seq;
  logic [TIME_W-1:0] a_timestamp;
  logic a_hdr_error;
  logic a_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      pointer <= 3'd0;
    end else if (even) begin
      a_valid <= pick_valid;
      if (pick_valid) begin
        pointer <= (pick == 3'(REQUESTERS - 1)) ? 3'd0 : pick + 3'd1;
      end
    end
  end

  logic a_clk;

  ers_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (even && pick_valid),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_ring <= (pick == 3'(RING));
    a_link <= pick[PLANE_W-1:0];
    a_conn <= (pick == 3'(RING)) ? treq_conn : cell_conn[pick[PLANE_W-1:0]];
    a_seq <= cell_seq[pick[PLANE_W-1:0]];
    a_timestamp <= cell_timestamp[pick[PLANE_W-1:0]];
    a_hdr_error <= cell_hdr_error[pick[PLANE_W-1:0]] && (pick != 3'(RING));
  end

  assign tbl_read_request = a_valid && odd;
  assign tbl_read_conn = a_conn;

  always_ff @(posedge clk) begin
    if (odd) begin
      a_granted <= tbl_read_grant;
    end
  end

  // table writes seen after a read was taken
  function automatic logic snoop_hit(input logic [CONN_W-1:0] conn, input logic [3:0] wr_valid,
                                     input logic [3:0][ROW_W-1:0] wr_row);
    snoop_hit = wr_valid[conn[1:0]] && (wr_row[conn[1:0]] == conn[CONN_W-1:2]);
  endfunction

  // stage b: entry from the table
  logic b_valid;
  logic b_ring;
  logic [PLANE_W-1:0] b_link;
  logic [CONN_W-1:0] b_conn;
  logic [SEQ_W-1:0] b_seq;
  logic [TIME_W-1:0] b_timestamp;
  logic b_hdr_error;
  logic b_granted;
  logic b_snoop;
  logic [ENTRY_W-1:0] b_snoop_data;
  logic [ENTRY_W-1:0] b_entry;
  logic a_hit;
  logic b_hit;

  assign a_hit = snoop_hit(a_conn, tbl_wr_valid, tbl_wr_row);
  assign b_hit = snoop_hit(b_conn, tbl_wr_valid, tbl_wr_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (even) begin
      b_valid <= a_valid;
    end
  end

  logic b_clk;

  ers_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (even && a_valid),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_ring <= a_ring;
    b_link <= a_link;
    b_conn <= a_conn;
    b_seq <= a_seq;
    b_timestamp <= a_timestamp;
    b_hdr_error <= a_hdr_error;
    b_granted <= a_granted;
    b_snoop <= a_hit;
    b_snoop_data <= tbl_wr_data[a_conn[1:0]];
  end

  logic entry_clk;

  ers_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (odd && b_valid),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (b_hit) begin
      b_entry <= tbl_wr_data[b_conn[1:0]];
    end else if (b_snoop) begin
      b_entry <= b_snoop_data;
    end else begin
      b_entry <= tbl_rdata[b_conn[1:0]];
    end
  end

  // entry fields
  logic [3:0] size_log;
  logic [SLOT_W-1:0] slot_mask;
  logic [SLOT_W-1:0] base;
  logic [SLOT_W-1:0] slot;
  logic [15:0] window_mask;
  logic [BANK_W-1:0] bank_care;
  logic [NUM_BANKS-1:0] bank_in_window;

  assign size_log = (b_entry[ENT_SIZE_LSB +: 4] > 4'd8) ? 4'd8 : b_entry[ENT_SIZE_LSB +: 4];
  assign window_mask = ~(16'hffff << size_log);
  assign slot_mask = window_mask[SLOT_W-1:0];
  assign base = b_entry[ENT_BASE_LSB +: SLOT_W];
  assign slot = (base & ~slot_mask) | (b_seq[SLOT_W-1:0] & slot_mask);
  assign bank_care = ~slot_mask[BANK_W-1:0];

  // A bank takes the row of the cell's slot and the window's rows as a base and a log2 size, registers them at
  // the end of this even cycle with the registers of stage c, and answers in the next even cycle.
  assign query_valid = even && b_valid;
  assign query_row = slot[SLOT_W-1:BANK_W];
  assign window_base = base[SLOT_W-1:BANK_W];
  assign window_size = (size_log > 4'(BANK_W)) ? 3'(size_log - 4'(BANK_W)) : 3'd0;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_in_window[b] = ((BANK_W'(b) ^ base[BANK_W-1:0]) & bank_care) == '0;
    end
  end

  // Write-back buffer lookup, one cycle ahead of the cache's. The buffer is loaded only at the end of even
  // cycles, so an entry found in the odd cycle still holds its connection in the lookup, and only those that
  // have been written back or dropped since are masked. A connection has at most one valid entry.
  logic [WB_ENTRIES-1:0] buffer_found;
  logic [WB_ENTRIES-1:0] buffer_match;
  logic [SEQ_W-1:0] buffer_expected;
  logic buffer_advance;

  always_comb begin
    for (int p = 0; p < WB_ENTRIES; p++) begin
      buffer_found[p] = buffer_valid[p] && (buffer_conn[p] == b_conn);
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      buffer_match <= buffer_found;
      buffer_expected <= '0;
      buffer_advance <= 1'b0;
      for (int p = 0; p < WB_ENTRIES; p++) begin
        if (buffer_found[p]) begin
          buffer_expected <= buffer_entry[p][ENT_EXP_LSB +: SEQ_W];
          buffer_advance <= buffer_entry[p][ENT_ADVANCE];
        end
      end
    end
  end

  // cache lookup for stage c; cache updates land only in odd cycles, so those of the next one are forwarded there
  logic [NQ_ENTRIES-1:0] cam_match;
  logic cam_buffer;
  logic cam_hit;
  logic [NQ_W-1:0] cam_idx;
  logic [SEQ_W-1:0] cam_expected;
  logic cam_advance;

  always_comb begin
    cam_hit = 1'b0;
    cam_idx = '0;
    cam_expected = '0;
    cam_advance = 1'b0;
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      cam_match[i] = cache_valid[i] && (cache_conn[i] == b_conn);
      cam_hit = cam_hit | cam_match[i];
      cam_idx = cam_idx | (cam_match[i] ? NQ_W'(i) : '0);
      cam_expected = cam_expected | (cam_match[i] ? cache_entry[i][ENT_EXP_LSB +: SEQ_W] : '0);
      cam_advance = cam_advance | (cam_match[i] & cache_entry[i][ENT_ADVANCE]);
    end
    cam_buffer = (buffer_match & buffer_valid) != '0;
    cam_hit = cam_hit | cam_buffer;
    cam_expected = cam_expected | (cam_buffer ? buffer_expected : '0);
    cam_advance = cam_advance | (cam_buffer & buffer_advance);
  end

  // lead of the due time over this cycle's timebase, timestamp + offset - T in one carry-save step
  logic [TIME_W-1:0] lead_sum;
  logic [TIME_W-2:0] lead_carry;
  logic [TIME_W-1:0] lead;

  always_comb begin
    logic [TIME_W-1:0] offset;
    offset = TIME_W'(b_entry[ENT_OFFSET_LSB +: 12]);
    lead_sum = b_timestamp ^ offset ^ ~timebase;
    lead_carry = (TIME_W-1)'((b_timestamp & offset) | (b_timestamp & ~timebase) | (offset & ~timebase));
    lead = lead_sum + {lead_carry, 1'b1};
  end

  // stage c: slot, due time, window
  logic c_valid;
  logic c_ring;
  logic [PLANE_W-1:0] c_link;
  logic [CONN_W-1:0] c_conn;
  logic [SEQ_W-1:0] c_seq;
  logic c_hdr_error;
  logic c_granted;
  logic c_enable;
  logic [15:0] c_window_mask;
  logic [BANK_W-1:0] c_bank;
  logic [ROW_W-1:0] c_row;
  logic [TIME_W-1:0] c_due;
  logic [NUM_BANKS-1:0] c_bank_in_window;
  logic [SLOT_W-1:0] c_base;
  logic [SLOT_W-1:0] c_slot_mask;
  logic [ENTRY_W-1:ENT_EXP_LSB+SEQ_W] c_entry_high;
  logic [ENT_EXP_LSB-1:0] c_entry_low;
  logic [SEQ_W-1:0] c_table_expected;
  logic c_hit_now;
  logic c_hit;
  logic [NQ_ENTRIES-1:0] c_match;
  logic [NQ_W-1:0] c_idx;
  logic [SEQ_W-1:0] c_cache_expected;
  logic c_cache_advance;
  logic [TIME_W-1:0] c_lead;
  logic [TIME_W-1:0] c_time;


  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (even) begin
      c_valid <= b_valid;
    end
  end

  logic c_clk;

  ers_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (even && b_valid),
    .test_enable (scan_en),
    .gclk        (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_ring <= b_ring;
    c_link <= b_link;
    c_conn <= b_conn;
    c_seq <= b_seq;
    c_hdr_error <= b_hdr_error;
    c_granted <= b_granted;
    c_enable <= b_entry[ENT_ENABLE];
    c_window_mask <= window_mask;
    c_bank <= slot[BANK_W-1:0];
    c_row <= slot[SLOT_W-1:BANK_W];
    c_due <= b_timestamp + TIME_W'(b_entry[ENT_OFFSET_LSB +: 12]);
    c_lead <= lead;
    c_time <= timebase;
    c_hit <= cam_hit;
    c_match <= cam_match;
    c_idx <= cam_idx;
    c_cache_expected <= cam_expected;
    c_cache_advance <= cam_advance;
    c_bank_in_window <= bank_in_window;
    c_base <= base & ~slot_mask;
    c_slot_mask <= slot_mask;
    if (b_hit) begin
      c_entry_high <= tbl_wr_data[b_conn[1:0]][ENTRY_W-1:ENT_EXP_LSB+SEQ_W];
      c_entry_low <= tbl_wr_data[b_conn[1:0]][ENT_EXP_LSB-1:0];
    end else begin
      c_entry_high <= b_entry[ENTRY_W-1:ENT_EXP_LSB+SEQ_W];
      c_entry_low <= b_entry[ENT_EXP_LSB-1:0];
    end
    c_table_expected <= b_hit ? tbl_wr_data[b_conn[1:0]][ENT_EXP_LSB +: SEQ_W]
                              : b_entry[ENT_EXP_LSB +: SEQ_W];
  end

  // outcome of the previous decision, applied in this odd cycle
  logic o_retry;
  logic o_accept;
  logic [PLANE_W-1:0] o_link;
  logic [CONN_W-1:0] o_conn;
  logic [BANK_W-1:0] o_bank;
  logic [ROW_W-1:0] o_row;
  logic [TIME_W-1:0] o_due;
  logic [ENTRY_W-1:0] o_data;
  logic o_refused;
  logic [NQ_ENTRIES-1:0] o_hot;
  logic [LINKS-1:0] apply_result;
  logic apply_reserve;
  logic [NUM_BANKS-1:0] apply_reserve_hot;
  logic apply_credit;
  logic [5:0] apply_drop;
  logic [SEQ_W-1:0] apply_missing;
  logic apply_restart;
  logic apply_table_write;
  logic apply_cache_write;
  logic apply_tack;
  logic apply_ring;

  // time tests for the timebase of stage c and for one and two ns later; the decision takes the one that
  // matches its own timebase, and retries a cell after a timebase jump
  function automatic logic early_test(input logic [TIME_W-1:0] value);
    early_test = !value[TIME_W-1] && (value[TIME_W-2:13] != '0);
  endfunction

  function automatic logic coarse_test(input logic [15:0] value);
    coarse_test = !value[15] && ((value & 16'h7fe0) != '0);
  endfunction

  logic [2:0][TIME_W-1:0] lead_step;
  logic [SEQ_W-1:0] expected_now_late;
  logic advance_now_late;
  logic own_forward;

  // dc = (lead + T[7:0])[23:8], and one less after a carry out of T[7:0]
  logic [1:0][TIME_W-1:0] coarse_step;

  assign coarse_step[0] = c_lead + {16'h0000, c_time[7:0]};
  assign coarse_step[1] = c_lead + {16'hffff, c_time[7:0]};

  assign lead_step[0] = c_lead;
  assign lead_step[1] = c_lead - TIME_W'(1);
  assign lead_step[2] = c_lead - TIME_W'(2);
  // An entry can move from the cache to the write-back buffer between two lookups, so the classifier's own
  // write is forwarded by connection rather than by cache index.
  assign own_forward = apply_cache_write && (o_conn == c_conn);

  // Without a cache hit in stage c the connection has no dirty entry in this cycle, so the only table write to
  // it that can land now is this classifier's own.
  assign c_hit_now = apply_table_write && (o_conn == c_conn);

  always_comb begin
    if (c_hit) begin
      expected_now_late = own_forward ? o_data[ENT_EXP_LSB +: SEQ_W] : c_cache_expected;
      advance_now_late = own_forward ? o_data[ENT_ADVANCE] : c_cache_advance;
    end else if (c_hit_now) begin
      expected_now_late = o_data[ENT_EXP_LSB +: SEQ_W];
      advance_now_late = o_data[ENT_ADVANCE];
    end else begin
      expected_now_late = c_table_expected;
      advance_now_late = c_entry_high[ENT_ADVANCE];
    end
  end

  // the table's own entry, which the classifier's write of this cycle replaces
  logic [SEQ_W-1:0] table_expected_late;
  logic table_advance_late;

  assign table_expected_late = c_hit_now ? o_data[ENT_EXP_LSB +: SEQ_W] : c_table_expected;
  assign table_advance_late = c_hit_now ? o_data[ENT_ADVANCE] : c_entry_high[ENT_ADVANCE];

  // distance to the expected number; the slot tests compare low bits, since s - e = 0 modulo the size is
  // s = e there
  logic [SEQ_W-1:0] distance_late;

  assign distance_late = c_seq - expected_now_late;

  logic [SEQ_W-1:0] c_expected;
  logic [SEQ_W-1:0] c_distance;
  logic [SEQ_W-1:0] c_distance_updated;
  logic [SEQ_W-1:0] c_distance_less;
  logic [SEQ_W-1:0] c_expected_next;
  logic c_advance;
  logic c_own_at_expected;
  logic c_at_expected;
  logic c_table_marks;
  logic c_reserved;
  logic c_reserved_in_window;
  logic [2:0][TIME_W-1:0] c_time_step;
  logic [2:0] c_early;
  logic [2:0] c_ahead;
  logic [15:0] c_coarse;
  logic [15:0] c_coarse_carry;
  logic [2:1] c_coarse_wrap;
  logic su_hit;
  logic [1:0] su_next;

  logic late_clk;

  ers_clock_gate u_gate_late (
    .clk         (clk),
    .enable      (odd && c_valid),
    .test_enable (scan_en),
    .gclk        (late_clk)
  );

  // the previous decision's reservation lands at the end of this cycle, after the queries
  always_ff @(posedge late_clk) begin
    c_reserved <= apply_reserve && (o_bank == c_bank) && (o_row == c_row);
    c_reserved_in_window <= apply_reserve && ((({o_row, o_bank} ^ c_base) & ~c_slot_mask) == '0);
    c_expected <= expected_now_late;
    c_distance <= distance_late;
    c_distance_updated <= c_seq - upd_expected;
    c_distance_less <= c_seq + ~expected_now_late;
    c_expected_next <= expected_now_late + SEQ_W'(1);
    c_advance <= advance_now_late;
    c_own_at_expected <= ((c_seq ^ expected_now_late) & c_window_mask) == '0;
    c_at_expected <= c_seq == expected_now_late;
    c_table_marks <= table_advance_late && (((c_seq ^ table_expected_late) & c_window_mask) == '0) &&
                     (c_seq != table_expected_late);
    for (int k = 0; k < 3; k++) begin
      c_time_step[k] <= c_time + TIME_W'(k);
      c_early[k] <= early_test(lead_step[k]);
      c_ahead[k] <= !lead_step[k][TIME_W-1] && (lead_step[k] != '0);
    end
    c_coarse <= coarse_step[0][TIME_W-1:8];
    c_coarse_carry <= coarse_step[1][TIME_W-1:8];
    c_coarse_wrap[1] <= c_time[7:0] == 8'hff;
    c_coarse_wrap[2] <= c_time[7:1] == 7'h7f;
  end

  // updates of the scheduler in the odd cycle, forwarded to the decision
  logic upd_hit;
  logic [SEQ_W-1:0] upd_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_hit <= 1'b0;
    end else begin
      upd_hit <= upd_valid && (c_match != '0) && (upd_idx == c_idx);
    end
    upd_value <= upd_expected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      su_hit <= 1'b0;
    end else begin
      su_hit <= su_valid && (su_bank == c_bank) && (su_row == c_row);
    end
    su_next <= (su_op == SU_RESCUE) ? SLOT_DONE : SLOT_FREE;
  end

  // decision, even cycle
  logic ring_stale;
  logic [2:0] time_step;
  logic time_jump;
  logic coarse_early;
  logic too_early;
  logic ahead;
  logic [SEQ_W-1:0] distance;
  logic [SEQ_W-1:0] expected_now;
  logic in_window;
  logic behind;
  logic window_empty;
  logic own_busy;
  logic [ENTRY_W-1:0] stored;
  logic advance_now;
  logic released;
  logic [SEQ_W-1:0] normal_expected;
  logic fix;
  logic retry;
  logic accept;
  logic restart;
  logic [5:0] drop;
  logic ring_ok;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      time_step[k] = timebase == c_time_step[k];
    end
    time_jump = time_step == '0;
    if (time_step[0]) begin
      coarse_early = coarse_test(c_coarse);
      too_early = c_early[0];
      ahead = c_ahead[0];
    end else if (time_step[1]) begin
      coarse_early = coarse_test(c_coarse_wrap[1] ? c_coarse_carry : c_coarse);
      too_early = c_early[1];
      ahead = c_ahead[1];
    end else begin
      coarse_early = coarse_test(c_coarse_wrap[2] ? c_coarse_carry : c_coarse);
      too_early = c_early[2];
      ahead = c_ahead[2];
    end
    too_early = too_early || coarse_early;
  end

  // With the advance bit set, the expected number's cell came with a restart, and the number after it is the
  // expected one once that cell's slot is free. The classifier knows this when the window is empty or its own
  // slot is that slot, and in every other case the outcome does not depend on it. A copy of that cell that is
  // not yet due shows that the cell never left, since a released cell was due, so the slot was freed by a reset
  // and the copy takes it again. A scheduler update of the same cycle clears the bit.
  assign advance_now = !upd_hit && c_advance;
  assign window_empty = ((window_busy & c_bank_in_window) == '0) && !c_reserved_in_window;
  assign own_busy = su_hit ? (su_next != SLOT_FREE) : (c_reserved || query_busy[c_bank]);
  assign released = advance_now && !(c_at_expected && ahead) && (window_empty || (c_own_at_expected && !own_busy));
  assign distance = upd_hit ? c_distance_updated : (released ? c_distance_less : c_distance);
  assign expected_now = upd_hit ? upd_value : c_expected;
  assign normal_expected = advance_now ? c_expected_next : expected_now;
  assign in_window = upd_hit ? ((c_distance_updated & ~c_window_mask) == '0) :
                     released ? ((c_distance_less & ~c_window_mask) == '0) : ((c_distance & ~c_window_mask) == '0);
  assign behind = upd_hit ? c_distance_updated[SEQ_W-1] : released ? c_distance_less[SEQ_W-1] : c_distance[SEQ_W-1];
  assign stored = {c_entry_high[ENTRY_W-1:ENT_ADVANCE+1], advance_now, c_entry_high[ENT_ADVANCE-1:ENT_EXP_LSB+SEQ_W],
                   expected_now, c_entry_low};
  assign retry = !c_granted || ring_stale || (time_jump && !c_ring);

  always_comb begin
    drop = '0;
    accept = 1'b0;
    restart = 1'b0;
    if (c_hdr_error) begin
      drop[DROP_HEADER] = 1'b1;
    end else if (!cfg_enable || !c_enable) begin
      drop[DROP_DISABLED] = 1'b1;
    end else if (too_early) begin
      drop[DROP_EARLY] = 1'b1;
    end else if (in_window) begin
      if (own_busy) begin
        drop[DROP_DUPLICATE] = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end else if (!behind) begin
      if (window_empty && ahead) begin
        accept = 1'b1;
        restart = 1'b1;
      end else begin
        drop[DROP_BEYOND] = 1'b1;
      end
    end else begin
      if (window_empty && ahead) begin
        accept = 1'b1;
        restart = 1'b1;
      end else begin
        drop[DROP_LATE] = 1'b1;
      end
    end
  end

  // Another cell accepted into the slot that the table's advance bit names would make that bit read as the
  // restart's cell still waiting, so the entry is written with the bit cleared, whatever the cache holds.
  assign fix = accept && !restart && c_table_marks;

  // A write that keeps window and offset takes only the enable bit, so a read-and-write enable never moves the
  // expected number. A write that changes them replaces a disabled entry whose window is empty. The window test
  // comes late from the banks, so it enters the select last.
  logic ring_free;
  logic ring_keeps;
  logic ring_replace;
  logic [ENTRY_W-1:0] ring_entry;

  assign ring_free = !stored[ENT_ENABLE] && window_empty;
  assign ring_keeps = (treq_wdata[ENT_EXP_LSB-1:ENT_BASE_LSB] == stored[ENT_EXP_LSB-1:ENT_BASE_LSB]) && (treq_wdata[ENT_OFFSET_LSB+11:ENT_OFFSET_LSB] == stored[ENT_OFFSET_LSB+11:ENT_OFFSET_LSB]);
  assign ring_ok = !treq_write || ring_free || ring_keeps;
  assign ring_replace = (treq_write && !stored[ENT_ENABLE] && !ring_keeps) && window_empty;
  assign ring_entry = ring_replace ? {treq_wdata[ENTRY_W-1:ENT_ADVANCE+1], 1'b0, treq_wdata[ENT_ADVANCE-1:0]}
                                   : {stored[ENTRY_W-1:ENT_ENABLE+1], treq_wdata[ENT_ENABLE]};

  // stage o: outcome; the apply registers are loaded in every cycle, so they pulse in the odd cycle
  logic cell_taken;
  logic ring_taken;
  logic ring_write;

  assign cell_taken = even && c_valid && !c_ring && !retry;
  assign ring_taken = even && c_valid && c_ring && !retry && treq_valid;
  assign ring_write = ring_taken && treq_write && ring_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_stale <= 1'b0;
      apply_result <= '0;
      apply_reserve <= 1'b0;
      apply_reserve_hot <= '0;
      apply_credit <= 1'b0;
      apply_drop <= '0;
      apply_restart <= 1'b0;
      apply_table_write <= 1'b0;
      apply_cache_write <= 1'b0;
      apply_tack <= 1'b0;
      apply_ring <= 1'b0;
    end else begin
      if (even) begin
        ring_stale <= ring_write;
      end
      for (int l = 0; l < LINKS; l++) begin
        apply_result[l] <= even && c_valid && !c_ring && (c_link == PLANE_W'(l));
      end
      apply_reserve <= cell_taken && accept;
      for (int b = 0; b < NUM_BANKS; b++) begin
        apply_reserve_hot[b] <= cell_taken && accept && (c_bank == BANK_W'(b));
      end
      apply_credit <= cell_taken && (drop != '0);
      apply_drop <= cell_taken ? drop : '0;
      apply_restart <= cell_taken && restart;
      apply_table_write <= (cell_taken && (restart || fix)) || ring_write;
      apply_cache_write <= ((cell_taken && (restart || fix)) || ring_write) && c_hit;
      apply_tack <= ring_taken;
      apply_ring <= even && c_valid && c_ring;
    end
  end

  always_ff @(posedge clk) begin
    apply_missing <= (cell_taken && restart && !behind) ? distance : '0;
  end

  logic o_clk;

  ers_clock_gate u_gate_o (
    .clk         (clk),
    .enable      (even && c_valid),
    .test_enable (scan_en),
    .gclk        (o_clk)
  );

  always_ff @(posedge o_clk) begin
    o_retry <= retry;
    o_accept <= !c_ring && !retry && accept;
    o_link <= c_link;
    o_conn <= c_conn;
    o_bank <= c_bank;
    o_row <= c_row;
    o_due <= c_due;
    o_hot <= c_match & cache_valid;
    o_refused <= c_ring && !ring_ok;
    if (c_ring) begin
      o_data <= (treq_write && ring_ok) ? ring_entry : stored;
    end else if (restart) begin
      o_data <= {stored[ENTRY_W-1:ENT_ADVANCE+1], 1'b1, stored[ENT_ADVANCE-1:ENT_EXP_LSB+SEQ_W], c_seq,
                 stored[ENT_EXP_LSB-1:0]};
    end else begin
      o_data <= {stored[ENTRY_W-1:ENT_ADVANCE+1], 1'b0, stored[ENT_ADVANCE-1:ENT_EXP_LSB+SEQ_W], normal_expected,
                 stored[ENT_EXP_LSB-1:0]};
    end
  end

  assign result_valid = apply_result;
  assign result_accept = o_accept;
  assign result_retry = o_retry;
  assign result_bank = o_bank;
  assign result_row = o_row;
  assign result_due = o_due;

  // o_conn and o_data hold through the next even cycle, in which the table makes a write that a read deferred
  assign entry_write = apply_table_write;
  assign entry_write_conn = o_conn;
  assign entry_write_data = o_data;
  assign cache_write = apply_cache_write;
  assign cache_write_hot = o_hot;

  assign reserve_valid = apply_reserve;
  assign reserve_hot = apply_reserve_hot;
  assign reserve_bank = o_bank;
  assign reserve_row = o_row;

  assign tack = apply_tack;
  assign tack_data = o_data;
  assign tack_refused = o_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_busy <= 1'b0;
      ring_wait_low <= 1'b0;
    end else begin
      if (even && pick_valid && (pick == 3'(RING))) begin
        ring_busy <= 1'b1;
      end else if (apply_ring) begin
        ring_busy <= 1'b0;
      end
      if (tack) begin
        ring_wait_low <= 1'b1;
      end else if (!treq_valid) begin
        ring_wait_low <= 1'b0;
      end
    end
  end

  // counts and credits
  assign credit_valid = apply_credit;
  assign credit_plane = o_link;
  assign count_accept = apply_reserve;
  assign count_plane = o_link;
  assign count_drop = apply_drop;
  assign count_missing = apply_missing;
  assign count_restart = apply_restart;
  assign count_refused = tack && o_refused;

endmodule
