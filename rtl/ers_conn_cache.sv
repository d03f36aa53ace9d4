module ers_conn_cache
  import ers_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // scheduler side
  input  logic                               acq_valid,
  input  logic [CONN_W-1:0]                  acq_conn,
  output logic                               acq_ready,
  output logic [NQ_W-1:0]                    acq_idx,
  input  logic                               deref_valid,
  input  logic [NQ_W-1:0]                    deref_idx,
  input  logic                               upd_valid,
  input  logic [NQ_W-1:0]                    upd_idx,
  input  logic [SEQ_W-1:0]                   upd_expected,
  output logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
  output logic [NQ_ENTRIES-1:0]              cache_valid,
  output logic [NQ_ENTRIES-1:0][CONN_W-1:0]  cache_conn,

  // classifier side
  input  logic [ENTRY_W-1:0]                 cache_write_data,
  input  logic                               entry_write,
  input  logic [CONN_W-1:0]                  entry_write_conn,

  // table side
  output logic                               wb_request,
  output logic [CONN_W-1:0]                  wb_conn,
  output logic [ENTRY_W-1:0]                 wb_data,
  input  logic                               wb_grant,
  output logic                               fill_request,
  output logic [CONN_W-1:0]                  fill_conn,
  input  logic                               fill_grant,
  input  logic [3:0][ENTRY_W-1:0]            tbl_rdata
);

  logic [NQ_ENTRIES-1:0] filling;
  logic [NQ_ENTRIES-1:0] dirty;
  logic [NQ_ENTRIES-1:0][5:0] refcount;

  // lowest set bit, in a prefix tree
  function automatic logic [NQ_ENTRIES-1:0] lowest(input logic [NQ_ENTRIES-1:0] candidates);
    logic [NQ_ENTRIES-1:0] below;
    below = candidates << 1;
    for (int step = 1; step < NQ_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = candidates & ~below;
  endfunction

  // fill, one at a time; the next one is allocated in the data cycle of the last
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_WAIT,
    FILL_DATA
  } fill_state_t;

  fill_state_t fill_state;
  logic [NQ_ENTRIES-1:0] fill_hot;
  logic [CONN_W-1:0] fill_conn_q;
  logic fill_snoop;
  logic [ENTRY_W-1:0] fill_snoop_data;
  logic fill_hit;
  logic allocate;
  logic fill_done;
  logic [ENTRY_W-1:0] fill_data;

  // lookup; a connection whose fill data arrives in this cycle is ready at once
  logic [NQ_ENTRIES-1:0] hit;
  logic [NQ_ENTRIES-1:0] present;

  always_comb begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      hit[i] = (cache_valid[i] || (fill_done && fill_hot[i])) && (cache_conn[i] == acq_conn);
      present[i] = (cache_valid[i] || filling[i]) && (cache_conn[i] == acq_conn);
    end
    acq_idx = '0;
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      acq_idx = acq_idx | (hit[i] ? NQ_W'(i) : '0);
    end
  end

  assign acq_ready = acq_valid && (hit != '0);

  // Victim for a miss, an empty entry first. An entry that the acquire takes in this cycle still shows a
  // count of 0, so it is kept out, since the allocation would otherwise win and hand the new near-queue
  // entry the index of another connection.
  logic [NQ_ENTRIES-1:0] empty;
  logic [NQ_ENTRIES-1:0] reusable;
  logic [NQ_ENTRIES-1:0] victim_hot;
  logic victim_valid;

  always_comb begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      empty[i] = !cache_valid[i] && !filling[i];
      reusable[i] = cache_valid[i] && (refcount[i] == 6'd0) && !dirty[i] && !(acq_valid && hit[i]);
    end
    victim_hot = lowest((empty != '0) ? empty : reusable);
    victim_valid = (empty | reusable) != '0;
  end

  // a miss is allocated in the next cycle, so that the scheduler's late acquire stays off the table
  // arbitration; only this allocation can make the connection present in between, and a read without a
  // victim is dropped
  logic miss_q;
  logic [CONN_W-1:0] miss_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q <= 1'b0;
    end else begin
      miss_q <= acq_valid && (present == '0);
    end
    miss_conn <= acq_conn;
  end

  assign allocate = miss_q && victim_valid && ((fill_state == FILL_IDLE) || (fill_state == FILL_DATA));
  assign fill_request = allocate || (fill_state == FILL_REQUEST);
  assign fill_conn = (fill_state == FILL_REQUEST) ? fill_conn_q : miss_conn;
  assign fill_done = (fill_state == FILL_DATA);

  // only the classifier writes a connection that is being filled, since a write-back needs a valid entry and
  // a valid entry makes the connection present
  assign fill_hit = entry_write && (entry_write_conn == fill_conn_q);

  always_comb begin
    if (fill_hit) begin
      fill_data = cache_write_data;
    end else if (fill_snoop) begin
      fill_data = fill_snoop_data;
    end else begin
      fill_data = tbl_rdata[fill_conn_q[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (allocate) begin
            fill_state <= fill_grant ? FILL_WAIT : FILL_REQUEST;
          end
        end
        FILL_REQUEST: begin
          if (fill_grant) begin
            fill_state <= FILL_WAIT;
          end
        end
        FILL_WAIT: fill_state <= FILL_DATA;
        default: begin
          if (allocate) begin
            fill_state <= fill_grant ? FILL_WAIT : FILL_REQUEST;
          end else begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_hot <= victim_hot;
      fill_conn_q <= miss_conn;
    end
    if (fill_state == FILL_WAIT) begin
      fill_snoop <= fill_hit;
      fill_snoop_data <= cache_write_data;
    end
  end

  // write-back candidate and its data, taken one cycle ahead, since an entry with no reference does not
  // change; the pick moves off the entry in flight when another one waits, so it does not wait for the grant
  logic [NQ_ENTRIES-1:0] needs_wb;
  logic [NQ_ENTRIES-1:0] wb_hot;
  logic [NQ_ENTRIES-1:0] wb_other;
  logic [NQ_ENTRIES-1:0] wb_candidates;
  logic [NQ_ENTRIES-1:0] wb_pick;
  logic [CONN_W-1:0] wb_pick_conn;
  logic [ENTRY_W-1:0] wb_pick_data;

  always_comb begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      needs_wb[i] = cache_valid[i] && dirty[i] && (refcount[i] == 6'd0);
    end
    wb_other = needs_wb & ~wb_hot;
    wb_candidates = (wb_other != '0) ? wb_other : needs_wb;
    wb_pick = lowest(wb_candidates);
    wb_pick_conn = '0;
    wb_pick_data = '0;
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      wb_pick_conn = wb_pick_conn | (wb_pick[i] ? cache_conn[i] : '0);
      wb_pick_data = wb_pick_data | (wb_pick[i] ? cache_entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_hot <= '0;
    end else begin
      wb_hot <= wb_pick;
    end
    wb_conn <= wb_pick_conn;
    wb_data <= wb_pick_data;
  end

  assign wb_request = (needs_wb & wb_hot) != '0;

  // Entries. A classifier write goes to the valid entry of its connection in the cycle of the write, which
  // may have been filled since the classifier's lookup. A write to an unused entry drops the copy, since the
  // table holds the new entry.
  for (genvar i = 0; i < NQ_ENTRIES; i++) begin : g_entry
    logic take;
    logic drop;
    logic update;
    logic write;
    logic fill_here;
    logic invalidate;
    logic enable_q;
    logic [SEQ_W-1:0] expected_q;
    logic [ENTRY_W-1:ENT_EXP_LSB+SEQ_W] high_q;
    logic [ENT_EXP_LSB-1:1] low_q;
    logic [5:0] refcount_up;
    logic [5:0] refcount_down;

    assign refcount_up = refcount[i] + 6'd1;
    assign refcount_down = refcount[i] - 6'd1;

    assign take = acq_valid && hit[i];
    assign drop = deref_valid && (deref_idx == NQ_W'(i));
    assign update = upd_valid && (upd_idx == NQ_W'(i));
    assign write = entry_write && cache_valid[i] && (cache_conn[i] == entry_write_conn);
    assign fill_here = fill_done && fill_hot[i];
    assign invalidate = write && (refcount[i] == 6'd0) && !take;

    always_ff @(posedge clk) begin
      if (rst) begin
        cache_valid[i] <= 1'b0;
        filling[i] <= 1'b0;
        dirty[i] <= 1'b0;
        refcount[i] <= 6'd0;
      end else if (allocate && victim_hot[i]) begin
        cache_valid[i] <= 1'b0;
        filling[i] <= 1'b1;
        dirty[i] <= 1'b0;
        refcount[i] <= 6'd0;
      end else begin
        if (fill_here) begin
          cache_valid[i] <= 1'b1;
          filling[i] <= 1'b0;
        end else if (invalidate) begin
          cache_valid[i] <= 1'b0;
        end
        if (update) begin
          dirty[i] <= 1'b1;
        end else if (invalidate || (wb_grant && wb_hot[i])) begin
          dirty[i] <= 1'b0;
        end
        if (take && !drop) begin
          refcount[i] <= refcount_up;
        end else if (drop && !take) begin
          refcount[i] <= refcount_down;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && victim_hot[i]) begin
        cache_conn[i] <= miss_conn;
      end
      if (fill_here) begin
        enable_q <= fill_data[ENT_ENABLE];
      end else if (write) begin
        enable_q <= cache_write_data[ENT_ENABLE];
      end
    end

    // fields that only a fill changes
    logic static_clk;

    ers_clock_gate u_gate_static (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .gclk        (static_clk)
    );

    always_ff @(posedge static_clk) begin
      high_q <= fill_data[ENTRY_W-1:ENT_EXP_LSB+SEQ_W];
      low_q <= fill_data[ENT_EXP_LSB-1:1];
    end

    // expected number, from a fill, the scheduler or the classifier
    logic expected_clk;

    ers_clock_gate u_gate_expected (
      .clk         (clk),
      .enable      (fill_here || update || write),
      .test_enable (scan_en),
      .gclk        (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
      if (fill_here) begin
        expected_q <= fill_data[ENT_EXP_LSB +: SEQ_W];
      end else if (update) begin
        expected_q <= upd_expected;
      end else begin
        expected_q <= cache_write_data[ENT_EXP_LSB +: SEQ_W];
      end
    end

    assign cache_entry[i] = {high_q, expected_q, low_q, enable_q};
  end

endmodule
