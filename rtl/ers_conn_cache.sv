module ers_conn_cache
  import ers_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               phase,

  // scheduler side
  input  logic                               acq_valid,
  input  logic [CONN_W-1:0]                  acq_conn,
  output logic                               acq_ready,
  output logic                               acq_filled,
  output logic [NQ_W-1:0]                    acq_idx,
  input  logic                               deref_valid,
  input  logic [NQ_W-1:0]                    deref_idx,
  input  logic                               upd_valid,
  input  logic [NQ_W-1:0]                    upd_idx,
  input  logic [SEQ_W-1:0]                   upd_expected,
  input  logic                               upd_clean,
  output logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry,
  output logic [NQ_ENTRIES-1:0]              cache_valid,
  output logic [NQ_ENTRIES-1:0]              cache_ready,
  output logic [NQ_ENTRIES-1:0][CONN_W-1:0]  cache_conn,
  output logic [WB_ENTRIES-1:0]              buffer_valid,
  output logic [WB_ENTRIES-1:0][CONN_W-1:0]  buffer_conn,
  output logic [WB_ENTRIES-1:0][ENTRY_W-1:0] buffer_entry,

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

  function automatic logic [WB_ENTRIES-1:0] lowest_buffer(input logic [WB_ENTRIES-1:0] candidates);
    logic [WB_ENTRIES-1:0] below;
    below = candidates << 1;
    for (int step = 1; step < WB_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_buffer = candidates & ~below;
  endfunction

  // two fills in flight; a fill is allocated while no other one waits for its grant
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_WAIT,
    FILL_DATA
  } fill_state_t;

  fill_state_t fill_state [2];
  logic [1:0][NQ_ENTRIES-1:0] slot_hot;
  logic [1:0][CONN_W-1:0] slot_conn;
  logic [1:0] slot_snoop;
  logic [1:0][ENTRY_W-1:0] slot_snoop_data;
  logic [1:0] slot_hit;
  logic [1:0] slot_free;
  logic [1:0] slot_data;
  logic [1:0] slot_allocate;
  logic allocate;
  logic requesting;
  logic [CONN_W-1:0] request_conn;
  logic fill_done;
  logic [NQ_ENTRIES-1:0] fill_hot;
  logic [ENTRY_W-1:0] fill_data;

  // lookup of a staged cell's connection; an entry under fill is present and takes the reference, and one
  // whose fill data arrives in this cycle is filled at once
  logic [NQ_ENTRIES-1:0] hit;
  logic [NQ_ENTRIES-1:0] present;

  always_comb begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      present[i] = (cache_valid[i] || filling[i]) && (cache_conn[i] == acq_conn);
      hit[i] = present[i] && (cache_valid[i] || fill_hot[i]);
    end
    acq_idx = '0;
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      acq_idx = acq_idx | (present[i] ? NQ_W'(i) : '0);
    end
  end

  assign acq_ready = acq_valid && (present != '0);
  assign acq_filled = acq_valid && (hit != '0);
  assign cache_ready = cache_valid | fill_hot;

  // Victim for a miss, an empty entry first, then a clean one, then the write-back candidate, whose data moves
  // to the write-back buffer. An entry that the lookup takes in this cycle still shows a count of 0, so it is
  // kept out, since the allocation would otherwise win and hand the staged cell the index of another connection.
  logic [NQ_ENTRIES-1:0] empty;
  logic [NQ_ENTRIES-1:0] reusable;
  logic [NQ_ENTRIES-1:0] victim_hot;
  logic victim_valid;
  logic spill;
  logic spill_ready;
  logic cache_wb_request;
  logic buffer_space;
  logic [NQ_ENTRIES-1:0] needs_wb;
  logic [NQ_ENTRIES-1:0] wb_hot;

  assign cache_wb_request = (needs_wb & wb_hot) != '0;
  // A spill is made only in even cycles, since the classifier compares the buffer's connections in the odd
  // cycle before its lookup.
  assign spill_ready = !phase && cache_wb_request && buffer_space && !(acq_valid && ((present & wb_hot) != '0));

  always_comb begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      empty[i] = !cache_valid[i] && !filling[i];
      reusable[i] = cache_valid[i] && (refcount[i] == 6'd0) && !dirty[i] && !(acq_valid && present[i]);
    end
    spill = (empty | reusable) == '0;
    victim_hot = spill ? wb_hot : lowest((empty != '0) ? empty : reusable);
    victim_valid = !spill || spill_ready;
  end

  // A miss is allocated in the next cycle, so that the lookup stays off the table arbitration. The connection
  // is not present until the end of that cycle, so a lookup of it then is not taken as a miss again. A miss
  // without a victim or a free fill is dropped, and the lookup is repeated.
  logic miss_q;
  logic [CONN_W-1:0] miss_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q <= 1'b0;
    end else begin
      miss_q <= acq_valid && (present == '0) && !(miss_q && (miss_conn == acq_conn));
    end
    miss_conn <= acq_conn;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = (fill_state[s] == FILL_IDLE) || (fill_state[s] == FILL_DATA);
      slot_data[s] = fill_state[s] == FILL_DATA;
      // only the classifier writes a connection that is being filled, since a write-back needs a valid entry
      // and a valid entry makes the connection present
      slot_hit[s] = entry_write && (entry_write_conn == slot_conn[s]);
    end
    slot_allocate[0] = slot_free[0];
    slot_allocate[1] = slot_free[1] && !slot_free[0];
  end

  assign allocate = miss_q && victim_valid && (slot_free != 2'b00) && !requesting && (buffer_miss == '0);
  assign fill_request = allocate || requesting;
  assign fill_conn = requesting ? request_conn : miss_conn;

  // the fill that waits for its grant, at most one
  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b0;
    end else if (fill_grant) begin
      requesting <= 1'b0;
    end else if (allocate) begin
      requesting <= 1'b1;
    end
    if (allocate) begin
      request_conn <= miss_conn;
    end
  end

  // grants come one a cycle, so at most one fill is in its data cycle
  assign fill_done = slot_data != 2'b00;
  assign fill_hot = slot_data[0] ? slot_hot[0] : slot_data[1] ? slot_hot[1] : '0;

  always_comb begin
    int s;
    s = slot_data[1] ? 1 : 0;
    if (slot_hit[s]) begin
      fill_data = cache_write_data;
    end else if (slot_snoop[s]) begin
      fill_data = slot_snoop_data[s];
    end else begin
      fill_data = tbl_rdata[slot_conn[s][1:0]];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fill
    logic start;

    assign start = allocate && slot_allocate[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_state[s] <= FILL_IDLE;
      end else if (start) begin
        fill_state[s] <= fill_grant ? FILL_WAIT : FILL_REQUEST;
      end else begin
        case (fill_state[s])
          FILL_REQUEST: begin
            if (fill_grant) begin
              fill_state[s] <= FILL_WAIT;
            end
          end
          FILL_WAIT: fill_state[s] <= FILL_DATA;
          default: fill_state[s] <= FILL_IDLE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        slot_hot[s] <= victim_hot;
        slot_conn[s] <= miss_conn;
      end
      if (fill_state[s] == FILL_WAIT) begin
        slot_snoop[s] <= slot_hit[s];
        slot_snoop_data[s] <= cache_write_data;
      end
    end
  end

  // write-back candidate and its data, taken one cycle ahead, since an entry with no reference does not
  // change; the pick moves off the entry in flight when another one waits, so it does not wait for the grant
  logic [NQ_ENTRIES-1:0] wb_other;
  logic [NQ_ENTRIES-1:0] wb_candidates;
  logic [NQ_ENTRIES-1:0] wb_pick;
  logic [CONN_W-1:0] wb_pick_conn;
  logic [ENTRY_W-1:0] wb_pick_data;
  logic [CONN_W-1:0] wb_conn_q;
  logic [ENTRY_W-1:0] wb_data_q;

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
    wb_conn_q <= wb_pick_conn;
    wb_data_q <= wb_pick_data;
  end

  // Write-back buffer. A miss with neither an empty nor a clean victim takes the write-back candidate, and its
  // connection and data move here from the candidate's registers. The buffer's entries are written back ahead
  // of the cache's own candidate, and the classifier looks them up with the cache. A classifier write to a
  // buffered connection drops the copy, as for a cache entry with no reference. A miss of a buffered connection
  // is not allocated until the copy has left, since its fill would read the table's older entry, and that
  // copy is written back first.
  logic [WB_ENTRIES-1:0] buffer_wanted;
  logic [WB_ENTRIES-1:0] buffer_hot;
  logic [WB_ENTRIES-1:0] buffer_urgent;
  logic [WB_ENTRIES-1:0] buffer_other;
  logic [WB_ENTRIES-1:0] buffer_pick;
  logic [WB_ENTRIES-1:0] buffer_free;
  logic [WB_ENTRIES-1:0] buffer_miss;
  logic [WB_ENTRIES-1:0] buffer_written;
  logic [CONN_W-1:0] buffer_pick_conn;
  logic [ENTRY_W-1:0] buffer_pick_data;
  logic [CONN_W-1:0] buffer_wb_conn;
  logic [ENTRY_W-1:0] buffer_wb_data;
  logic buffer_request;
  logic buffer_grant;
  logic cache_wb_grant;
  logic buffer_load;
  logic miss_written;

  assign miss_written = entry_write && (entry_write_conn == miss_conn);
  assign buffer_free = lowest_buffer(~buffer_valid);
  assign buffer_space = buffer_free != '0;
  assign buffer_load = allocate && spill && !cache_wb_grant && !(entry_write && (entry_write_conn == wb_conn_q));

  always_comb begin
    for (int p = 0; p < WB_ENTRIES; p++) begin
      buffer_miss[p] = buffer_valid[p] && (buffer_conn[p] == miss_conn) && !miss_written;
      buffer_written[p] = entry_write && (buffer_conn[p] == entry_write_conn);
    end
    buffer_urgent = buffer_valid & buffer_wanted;
    buffer_other = buffer_valid & ~buffer_hot;
    if (buffer_urgent != '0) begin
      buffer_pick = lowest_buffer(buffer_urgent);
    end else begin
      buffer_pick = lowest_buffer((buffer_other != '0) ? buffer_other : buffer_valid);
    end
    buffer_pick_conn = '0;
    buffer_pick_data = '0;
    for (int p = 0; p < WB_ENTRIES; p++) begin
      buffer_pick_conn = buffer_pick_conn | (buffer_pick[p] ? buffer_conn[p] : '0);
      buffer_pick_data = buffer_pick_data | (buffer_pick[p] ? buffer_entry[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_hot <= '0;
    end else begin
      buffer_hot <= buffer_pick;
    end
    buffer_wb_conn <= buffer_pick_conn;
    buffer_wb_data <= buffer_pick_data;
  end

  assign buffer_request = (buffer_valid & buffer_hot) != '0;
  assign buffer_grant = wb_grant && buffer_request;
  assign cache_wb_grant = wb_grant && !buffer_request;
  assign wb_request = buffer_request || cache_wb_request;
  assign wb_conn = buffer_request ? buffer_wb_conn : wb_conn_q;
  assign wb_data = buffer_request ? buffer_wb_data : wb_data_q;

  for (genvar p = 0; p < WB_ENTRIES; p++) begin : g_buffer
    logic load;

    assign load = buffer_load && buffer_free[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[p] <= 1'b0;
        buffer_wanted[p] <= 1'b0;
      end else if (load) begin
        buffer_valid[p] <= 1'b1;
        buffer_wanted[p] <= 1'b0;
      end else if (buffer_written[p] || (buffer_grant && buffer_hot[p])) begin
        buffer_valid[p] <= 1'b0;
        buffer_wanted[p] <= 1'b0;
      end else if (miss_q && buffer_miss[p]) begin
        buffer_wanted[p] <= 1'b1;
      end
    end

    logic buffer_clk;

    ers_clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    logic [CONN_W-1:0] conn_q;
    logic [ENTRY_W-1:0] data_q;

    always_ff @(posedge buffer_clk) begin
      conn_q <= wb_conn_q;
      data_q <= wb_data_q;
    end

    assign buffer_conn[p] = conn_q;
    assign buffer_entry[p] = data_q;
  end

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
    logic advance_q;
    logic marked_step;
    logic [SEQ_W-1:0] expected_q;
    logic [ENTRY_W-1:ENT_ADVANCE+1] high_q;
    logic [ENT_ADVANCE-1:ENT_EXP_LSB+SEQ_W] offset_q;
    logic [ENT_EXP_LSB-1:1] low_q;
    logic [5:0] refcount_up;
    logic [5:0] refcount_down;

    assign refcount_up = refcount[i] + 6'd1;
    assign refcount_down = refcount[i] - 6'd1;

    assign take = acq_valid && present[i];
    assign drop = deref_valid && (deref_idx == NQ_W'(i));
    assign update = upd_valid && (upd_idx == NQ_W'(i));
    assign write = entry_write && cache_valid[i] && (cache_conn[i] == entry_write_conn);
    assign fill_here = fill_done && fill_hot[i];
    assign invalidate = write && (refcount[i] == 6'd0) && !take;

    // The release of a restart's cell, or a skip past its free slot, leaves the entry equal to the table's
    // marked form, so it needs no write-back.
    assign marked_step = update && upd_clean && advance_q;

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
        if (update && !marked_step) begin
          dirty[i] <= 1'b1;
        end else if (invalidate || (cache_wb_grant && wb_hot[i])) begin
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

    // advance bit
    always_ff @(posedge clk) begin
      if (rst) begin
        advance_q <= 1'b0;
      end else if (fill_here) begin
        advance_q <= fill_data[ENT_ADVANCE];
      end else if (update) begin
        advance_q <= 1'b0;
      end else if (write) begin
        advance_q <= cache_write_data[ENT_ADVANCE];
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
      high_q <= fill_data[ENTRY_W-1:ENT_ADVANCE+1];
      offset_q <= fill_data[ENT_ADVANCE-1:ENT_EXP_LSB+SEQ_W];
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

    assign cache_entry[i] = {high_q, advance_q, offset_q, expected_q, low_q, enable_q};
  end

endmodule
