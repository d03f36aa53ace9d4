

module ers_sched_tb;
  import ers_pkg::*;

  parameter int NUM_BANKS = 8;
  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int SLOT_W = ROW_W + BANK_W;
  localparam int PERIOD_PS = 666;
  localparam int CONNS = 16;
  localparam int MAX_CELLS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase = 1'b0;
  logic [TIME_W-1:0] now = '0;

  always #(PERIOD_PS / 2) clk = ~clk;

  // dut ports
  logic                               ins_valid = 1'b0;
  logic [BANK_W-1:0]                  ins_bank = '0;
  logic [ROW_W-1:0]                   ins_row = '0;
  logic [TIME_W-1:0]                  ins_due = '0;
  logic [CONN_W-1:0]                  ins_conn = '0;
  logic [8:0]                         ins_link;
  logic [NUM_BANKS-1:0]               dreq_valid;
  logic [NUM_BANKS-1:0]               dreq_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0]    dreq_row;
  logic [NUM_BANKS-1:0][DESC_W-1:0]   dreq_wdata;
  logic [NUM_BANKS-1:0]               dreq_grant;
  logic [NUM_BANKS-1:0]               drsp_valid;
  logic [NUM_BANKS-1:0][DESC_W-1:0]   drsp_data;
  logic [NUM_BANKS-1:0]               drsp_next;
  logic [NUM_BANKS-1:0]               rescue_grant;
  logic                               res_valid = 1'b0;
  logic [BANK_W-1:0]                  res_bank = '0;
  logic [ROW_W-1:0]                   res_row = '0;
  logic                               su_valid;
  logic [BANK_W-1:0]                  su_bank;
  logic [ROW_W-1:0]                   su_row;
  logic [1:0]                         su_op;
  logic                               rel_valid;
  logic [BANK_W-1:0]                  rel_bank;
  logic [ROW_W-1:0]                   rel_row;
  logic [CONN_W-1:0]                  rel_conn;
  logic [SEQ_W-1:0]                   rel_seq;
  logic [PLANE_W-1:0]                 rel_plane;
  logic                               acq_valid;
  logic [CONN_W-1:0]                  acq_conn;
  logic                               acq_ready;
  logic                               acq_filled;
  logic [NQ_W-1:0]                    acq_idx;
  logic                               deref_valid;
  logic [NQ_W-1:0]                    deref_idx;
  logic [NQ_ENTRIES-1:0][ENTRY_W-1:0] cache_entry;
  logic                               upd_valid;
  logic [NQ_W-1:0]                    upd_idx;
  logic [SEQ_W-1:0]                   upd_expected;
  logic                               ev_valid;
  logic [CONN_W-1:0]                  ev_conn;
  logic [3:0]                         cnt_missing;
  logic                               cnt_late_release;
  logic                               cnt_rescue;
  logic                               cnt_mismatch_stale;
  logic                               cnt_released;

  ers_sched_banks #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .phase              (phase),
    .now                (now),
    .ins_valid          (ins_valid),
    .ins_bank           (ins_bank),
    .ins_row            (ins_row),
    .ins_due            (ins_due),
    .ins_link           (ins_link),
    .dreq_valid         (dreq_valid),
    .dreq_write         (dreq_write),
    .dreq_row           (dreq_row),
    .dreq_wdata         (dreq_wdata),
    .dreq_grant         (dreq_grant),
    .drsp_next          (drsp_next),
    .drsp_valid         (drsp_valid),
    .drsp_data          (drsp_data),
    .rescue_grant       (rescue_grant),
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

  // test selection
  string test_name;
  int    seed;
  int    errors = 0;
  bit    verbose = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // banks: descriptors, slot states, port model
  logic [DESC_W-1:0] desc_mem [NUM_BANKS][256];
  logic [1:0]        slot_state [NUM_BANKS][256];
  logic [NUM_BANKS-1:0] rsp_pipe_valid [3];
  logic [DESC_W-1:0]    rsp_pipe_data [3][NUM_BANKS];
  int                   ready_percent = 80;
  logic                 link_pending = 1'b0;
  logic [BANK_W-1:0]    link_bank = '0;
  logic [ROW_W-1:0]     link_row = '0;

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < 256; r++) begin
        slot_state[b][r] = SLOT_FREE;
        desc_mem[b][r] = '0;
      end
    end
    for (int s = 0; s < 3; s++) begin
      rsp_pipe_valid[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        rsp_pipe_data[s][b] = '0;
      end
    end
  end

  // the bank grants unless its store or its playout read takes the macros; a reservation counts in its
  // own cycle
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      dreq_grant[b] = dreq_valid[b] & ~(ins_valid & (ins_bank == BANK_W'(b))) & ~(rel_valid & (rel_bank == BANK_W'(b)));
      drsp_next[b] = rsp_pipe_valid[1][b];
      drsp_valid[b] = rsp_pipe_valid[2][b];
      drsp_data[b] = rsp_pipe_data[2][b];
    end
  end

  assign ev_valid = ins_valid;
  assign ev_conn = ins_conn;

  // connection table and cache
  logic [ENTRY_W-1:0] table_entry [1024];
  logic               cache_used [NQ_ENTRIES];
  logic [CONN_W-1:0]  cache_conn [NQ_ENTRIES];
  int                 cache_refs [NQ_ENTRIES];
  logic [ENTRY_W-1:0] cache_mem [NQ_ENTRIES];
  logic               cache_ready_allow = 1'b1;

  // the model's entries hold their data from the cycle that allocates them
  logic [NQ_ENTRIES-1:0] cache_ready;

  assign acq_filled = acq_ready;

  always_comb begin
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      cache_ready[j] = cache_used[j];
    end
  end

  always_comb begin
    acq_ready = 1'b0;
    acq_idx = '0;
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      cache_entry[j] = cache_mem[j];
      if (cache_used[j] && cache_conn[j] == acq_conn && cache_ready_allow) begin
        acq_ready = acq_valid;
        acq_idx = NQ_W'(j);
      end
    end
  end

  function automatic logic [ENTRY_W-1:0] read_entry(input int conn);
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      if (cache_used[j] && cache_conn[j] == CONN_W'(conn)) begin
        return cache_mem[j];
      end
    end
    return table_entry[conn];
  endfunction

  function automatic int entry_base(input logic [ENTRY_W-1:0] e);
    return int'(e[ENT_BASE_LSB +: SLOT_W]);
  endfunction

  function automatic int entry_size(input logic [ENTRY_W-1:0] e);
    return 1 << e[ENT_SIZE_LSB +: 4];
  endfunction

  function automatic logic [SEQ_W-1:0] entry_expected(input logic [ENTRY_W-1:0] e);
    return e[ENT_EXP_LSB +: SEQ_W];
  endfunction

  // traffic
  typedef struct {
    int          conn;
    int          seq;
    int          due;
    longint      arrive_ps;
    int          write_delay;
    int          plane;
    bit          burst;
  } cell_t;

  cell_t  cells [$];
  int     next_cell = 0;
  int     base_expected [CONNS];

  typedef struct {
    int conn;
    int seq;
    int due;
    int plane;
    int slot;
    int ready_cycle;
  } write_t;

  write_t writes [$];
  write_t cur_write;

  // scoreboard
  int     pending [longint];
  bit     burst_cell [longint];
  int     burst_count = 0;
  int     burst_first = 0;
  int     burst_last = 0;
  int     pending_count = 0;
  int     accepted = 0;
  int     released = 0;
  int     rescued = 0;
  int     dropped = 0;
  int     dropped_late = 0;
  int     missing_counted = 0;
  int     advance_total = 0;
  int     late_counted = 0;
  int     stale_counted = 0;
  int     released_counted = 0;
  int     max_lateness = 0;
  int     last_progress = 0;
  int     cycle = 0;
  longint time_ps = 0;
  int     timebase_step = 0;
  int     release_slots = 0;
  int     busy_slots = 0;

  function automatic longint key(input int conn, input int seq);
    return longint'(conn) * 65536 + longint'(seq & 16'hffff);
  endfunction

  function automatic int seq_diff(input int a, input int b);
    logic [15:0] d;
    d = 16'(a - b);
    return int'($signed(d));
  endfunction

  function automatic int time_diff(input int a, input int b);
    logic [23:0] d;
    d = 24'(a - b);
    return int'($signed(d));
  endfunction

  // connection setup: window of 2^size_log slots at base, expected number, offset
  task automatic setup_conn(input int conn, input int base, input int size_log, input int expected);
    table_entry[conn] = '0;
    table_entry[conn][ENT_ENABLE] = 1'b1;
    table_entry[conn][ENT_BASE_LSB +: 11] = 11'(base);
    table_entry[conn][ENT_SIZE_LSB +: 4] = 4'(size_log);
    table_entry[conn][ENT_EXP_LSB +: 16] = 16'(expected);
    base_expected[conn] = expected;
  endtask

  // random traffic: per connection strictly increasing timestamps, jittered arrivals,
  // some cells lost, some duplicated, some arriving after their due time
  task automatic make_random(input int per_conn, input int start_ns);
    for (int c = 0; c < CONNS; c++) begin
      int ts;
      int offset;
      int first;
      first = (c == 3) ? 65530 : 100 * c;
      setup_conn(c, c * 64, (c % 4 == 0) ? 5 : 6, first);
      ts = start_ns + $urandom_range(0, 50);
      offset = (c % 5 == 0) ? $urandom_range(20, 60) : $urandom_range(100, 1500);
      for (int i = 0; i < per_conn; i++) begin
        cell_t arrival;
        int    roll;
        ts += $urandom_range(10, 70);
        arrival.conn = c;
        arrival.seq = (first + i) & 16'hffff;
        arrival.due = ts + offset;
        arrival.plane = $urandom_range(0, 3);
        arrival.write_delay = $urandom_range(2, 8);
        arrival.arrive_ps = longint'(ts + $urandom_range(0, 40)) * 1000;
        roll = $urandom_range(0, 99);
        if (roll < 3) begin
          continue;
        end
        if (roll < 5) begin
          arrival.arrive_ps = longint'(arrival.due + $urandom_range(0, 30)) * 1000;
        end
        cells.push_back(arrival);
        if (roll >= 97) begin
          arrival.arrive_ps += longint'($urandom_range(1, 30)) * 1000;
          cells.push_back(arrival);
        end
      end
    end
    cells.sort() with (item.arrive_ps);
  endtask

  // a burst of cells that fall due together on every connection
  task automatic make_burst(input int per_conn, input int due_ns);
    for (int c = 0; c < CONNS; c++) begin
      setup_conn(c, c * 32, 5, 0);
      for (int i = 0; i < per_conn; i++) begin
        cell_t arrival;
        arrival.conn = c;
        arrival.seq = i;
        arrival.due = due_ns + i;
        arrival.plane = c % 4;
        arrival.write_delay = 2;
        arrival.arrive_ps = longint'(due_ns - 1200 + $urandom_range(0, 500)) * 1000;
        cells.push_back(arrival);
      end
    end
    cells.sort() with (item.arrive_ps);
  endtask

  // the slice's workload burst: 64 cells of 12 connections due within 8 ns, stored 400 ns ahead
  task automatic make_playout_burst(input int due_ns);
    int count [12];
    for (int c = 0; c < 12; c++) begin
      setup_conn(c, c * 64, 6, 0);
      count[c] = 0;
    end
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 16; k++) begin
        cell_t arrival;
        int    c;
        c = (k < 12) ? k : k - 12;
        arrival.conn = c;
        arrival.seq = count[c];
        arrival.due = due_ns + count[c];
        arrival.plane = k % 4;
        arrival.write_delay = $urandom_range(2, 6);
        arrival.arrive_ps = longint'(due_ns - 400 + $urandom_range(0, 20)) * 1000;
        arrival.burst = 1'b1;
        count[c]++;
        cells.push_back(arrival);
      end
    end
    cells.sort() with (item.arrive_ps);
  endtask

  // The slice's workload burst as its links deliver it: one cell every 2.5 ns from 400 ns ahead of the due
  // time, so most are stored after their coarse bin was walked and go straight to the fine wheel.
  task automatic make_direct_burst(input int due_ns);
    int count [12];
    int index;
    for (int c = 0; c < 12; c++) begin
      setup_conn(c, c * 64, 6, 65500 + 7 * c);
      count[c] = 0;
    end
    index = 0;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 16; k++) begin
        cell_t arrival;
        int    c;
        c = (k < 12) ? k : k - 12;
        arrival.conn = c;
        arrival.seq = (65500 + 7 * c + count[c]) & 16'hffff;
        arrival.due = due_ns + count[c];
        arrival.plane = k % 4;
        arrival.write_delay = $urandom_range(2, 6);
        arrival.arrive_ps = longint'(due_ns - 400) * 1000 + longint'(index) * 2500;
        arrival.burst = 1'b1;
        count[c]++;
        index++;
        cells.push_back(arrival);
      end
    end
  endtask

  // Eight connections lose 20 numbers each after their first cell, and the cells after each gap fall due
  // together, so the gaps are skipped while later cells of the same connections wait in the near queue.
  task automatic make_gaps(input int due_ns);
    for (int c = 0; c < 8; c++) begin
      setup_conn(c, c * 64, 6, 0);
      for (int i = 0; i < 30; i++) begin
        cell_t arrival;
        if (i >= 1 && i <= 20) begin
          continue;
        end
        arrival.conn = c;
        arrival.seq = i;
        arrival.due = (i == 0) ? due_ns - 100 : due_ns + (i - 21) / 2;
        arrival.plane = c % 4;
        arrival.write_delay = 2;
        arrival.arrive_ps = longint'(due_ns - 300 + 8 * c + i) * 1000;
        cells.push_back(arrival);
      end
    end
    cells.sort() with (item.arrive_ps);
  endtask

  // arrival 0 of connection 0 is written long after its successors, which fill the near queue
  task automatic make_rescue();
    setup_conn(0, 0, 6, 0);
    for (int i = 0; i < 48; i++) begin
      cell_t arrival;
      arrival.conn = 0;
      arrival.seq = i;
      arrival.due = 300 + i;
      arrival.plane = i % 4;
      arrival.write_delay = (i == 0) ? 900 : 2;
      arrival.arrive_ps = (i == 0) ? 60000 : longint'(100 + i) * 1000;
      cells.push_back(arrival);
    end
    cells.sort() with (item.arrive_ps);
  endtask

  // A forward step of the timebase by 1,200 ns leaves F 75 fine periods behind, so the walk of bin C is not
  // enabled while C catches up. One cell is held after its reservation and stored in the first even cycle with
  // bin C under C, its walk not enabled and C at or behind the timebase's coarse period, due in that bin. The
  // cell reaches its list at the end of the next cycle, and C may move in the cycle after that unless the
  // bank's coarse busy register counts the landing store. The due time is set when the store is let go.
  localparam int STEP_NS = 1200;
  localparam int STEP_LATE_NS = STEP_NS + 256;
  int step_store_cycle = -1;
  bit step_reached = 1'b0;

  task automatic make_step();
    cell_t arrival;
    setup_conn(0, 0, 6, 0);
    arrival.conn = 0;
    arrival.seq = 0;
    arrival.due = 0;
    arrival.plane = 0;
    arrival.write_delay = 1 << 30;
    arrival.arrive_ps = 20000;
    arrival.burst = 1'b0;
    cells.push_back(arrival);
  endtask

  task automatic step_stimulus();
    logic [TIME_W-1:0] due;
    wait (!rst && writes.size() == 1);
    repeat (400) @(posedge clk);
    timebase_step = STEP_NS;
    repeat (2) @(posedge clk);
    forever begin
      @(negedge clk);
      // values of the even cycle to come, from the odd cycle before it
      if (phase && !dut.u_sched.walk_enable_next && !dut.u_sched.walk_load &&
          $signed(now[23:8] - dut.u_sched.coarse_load) >= 0) begin
        break;
      end
    end
    due = {dut.u_sched.coarse_load, 8'h80};
    pending[key(writes[0].conn, writes[0].seq)] = int'(due);
    writes[0].due = int'(due);
    writes[0].ready_cycle = 0;
    step_store_cycle = cycle + 1;
    $display("step: store due %0d in cycle %0d, C %0d, F %0d, now %0d", due, step_store_cycle,
             dut.u_sched.coarse_load, dut.u_sched.fine_load, now);
  endtask

  always @(negedge clk) begin
    if (!rst && cycle == step_store_cycle && ins_valid) begin
      step_reached = (dut.u_sched.ins_kind == 2'd2) && (ins_due[23:8] == dut.u_sched.coarse_store) &&
                     dut.u_sched.coarse_open;
    end
  end

  // model of the data path, updated at each clock edge
  always @(posedge clk) begin
    logic ended_phase;
    ended_phase = phase;
    cycle++;
    time_ps += PERIOD_PS;
    now <= TIME_W'(time_ps / 1000 + timebase_step);

    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end

    cache_ready_allow <= $urandom_range(0, 99) < ready_percent;

    rsp_pipe_valid[1] <= rsp_pipe_valid[0];
    rsp_pipe_valid[2] <= rsp_pipe_valid[1];
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_pipe_data[1][b] <= rsp_pipe_data[0][b];
      rsp_pipe_data[2][b] <= rsp_pipe_data[1][b];
    end

    if (!rst) begin
      // descriptor port
      for (int b = 0; b < NUM_BANKS; b++) begin
        rsp_pipe_valid[0][b] <= dreq_grant[b] & ~dreq_write[b];
        rsp_pipe_data[0][b] <= desc_mem[b][dreq_row[b]];
        if (dreq_grant[b] && dreq_write[b]) begin
          desc_mem[b][dreq_row[b]] <= dreq_wdata[b];
          if (dreq_wdata[b][DESC_W-1:9] != desc_mem[b][dreq_row[b]][DESC_W-1:9]) begin
            fail($sformatf("relink changed descriptor bank %0d row %0d", b, dreq_row[b]));
          end
        end
        if (dreq_valid[b] && dreq_write[b] && ins_valid && ins_bank == BANK_W'(b)) begin
          // the bank does not grant here, so nothing to check beyond the grant itself
        end
      end

      // reservation of the classifier, applied at the end of its odd cycle
      if (res_valid) begin
        if (!ended_phase) begin
          fail("reservation in an even cycle");
        end
        slot_state[res_bank][res_row] <= SLOT_RESERVED;
      end
      res_valid <= 1'b0;

      // descriptor link of the store, one cycle after the insert
      if (link_pending) begin
        desc_mem[link_bank][link_row][8:0] <= ins_link;
        if (ins_link[7:0] != 8'd0 && ins_link[8]) begin
          fail("end-of-list link with a row");
        end
      end
      link_pending <= ins_valid;
      link_bank <= ins_bank;
      link_row <= ins_row;

      // store write (even cycles)
      if (ins_valid && verbose) begin
        $display("%0d store %0d/%0d bank %0d row %0d due %0d link %h now %0d", cycle, ins_conn, cur_write.seq, ins_bank, ins_row, ins_due, ins_link, now);
      end
      if (rel_valid && ended_phase && verbose) begin
        $display("%0d release %0d/%0d bank %0d row %0d su %0d now %0d", cycle, rel_conn, rel_seq, rel_bank, rel_row, su_op, now);
      end
      if (upd_valid && !su_valid && ended_phase && verbose) begin
        $display("%0d skip upd %0d idx %0d conn %0d missing", cycle, upd_expected, upd_idx, cache_conn[upd_idx]);
      end
      if (su_valid && ended_phase && verbose) begin
        $display("%0d update bank %0d row %0d op %0d upd %0d %0d idx %0d conn %0d", cycle, su_bank, su_row, su_op, upd_valid, upd_expected, upd_idx, cache_conn[upd_idx]);
      end
      if (ins_valid) begin
        if (ended_phase) begin
          fail("store insert in an odd cycle");
        end
        if (slot_state[ins_bank][ins_row] != SLOT_RESERVED) begin
          fail("store into a slot that is not reserved");
        end
        slot_state[ins_bank][ins_row] <= SLOT_HELD;
        desc_mem[ins_bank][ins_row] <= {ins_conn, cur_write.seq[15:0], ins_due, cur_write.plane[1:0], 3'b000, 9'd0};
      end
      ins_valid <= 1'b0;

      // cache acquire and fill
      if (acq_valid && acq_ready) begin
        if (verbose) begin
          $display("%0d acquire %0d conn %0d refs %0d", cycle, acq_idx, acq_conn, cache_refs[acq_idx] + 1);
        end
        cache_refs[acq_idx] = cache_refs[acq_idx] + 1;
      end else if (acq_valid) begin
        logic hit;
        hit = 1'b0;
        for (int j = 0; j < NQ_ENTRIES; j++) begin
          if (cache_used[j] && cache_conn[j] == acq_conn) begin
            hit = 1'b1;
          end
        end
        if (!hit) begin
          int victim;
          victim = -1;
          for (int j = 0; j < NQ_ENTRIES; j++) begin
            if (victim < 0 && cache_refs[j] == 0 && !cache_used[j]) begin
              victim = j;
            end
          end
          for (int j = 0; j < NQ_ENTRIES; j++) begin
            if (victim < 0 && cache_refs[j] == 0) begin
              victim = j;
            end
          end
          if (victim < 0) begin
            fail("no cache entry to allocate");
          end else begin
            if (cache_used[victim]) begin
              table_entry[cache_conn[victim]] = cache_mem[victim];
            end
            cache_used[victim] <= 1'b1;
            cache_conn[victim] <= acq_conn;
            cache_mem[victim] <= table_entry[acq_conn];
          end
        end
      end
      if (deref_valid) begin
        if (cache_refs[deref_idx] <= 0) begin
          fail("dereference of a cache entry without references");
        end
        cache_refs[deref_idx] = cache_refs[deref_idx] - 1;
        if (verbose) begin
          $display("%0d dereference %0d refs %0d", cycle, deref_idx, cache_refs[deref_idx]);
        end
      end

      if (!ended_phase) begin
        // classifier: one arrival per even cycle
        if (next_cell < cells.size() && cells[next_cell].arrive_ps <= time_ps) begin
          classify(cells[next_cell]);
          next_cell++;
        end
        if (su_valid || rel_valid || upd_valid) begin
          fail("decision output in an even cycle");
        end
      end else begin
        // decision (odd cycles)
        busy_slots++;
        if (rel_valid) begin
          release_slots++;
          check_release();
        end
        if (su_valid) begin
          apply_slot_update();
        end
        if (upd_valid) begin
          apply_update();
        end
        // next even cycle's store write
        for (int w = 0; w < writes.size(); w++) begin
          if (writes[w].ready_cycle <= cycle) begin
            cur_write <= writes[w];
            ins_valid <= 1'b1;
            ins_bank <= BANK_W'(writes[w].slot % NUM_BANKS);
            ins_row <= ROW_W'(writes[w].slot / NUM_BANKS);
            ins_due <= TIME_W'(writes[w].due);
            ins_conn <= CONN_W'(writes[w].conn);
            writes.delete(w);
            break;
          end
        end
      end

      if (cnt_missing != 0) begin
        missing_counted += int'(cnt_missing);
      end
      if (cnt_late_release) begin
        late_counted++;
      end
      if (cnt_mismatch_stale) begin
        stale_counted++;
      end
      if (cnt_released) begin
        released_counted++;
      end
      if (cnt_rescue) begin
        rescued++;
      end
    end
  end

  task automatic classify(input cell_t arrival);
    logic [ENTRY_W-1:0] entry;
    logic [15:0]        distance;
    int                 slot;
    int                 bank;
    int                 row;
    entry = read_entry(arrival.conn);
    if (verbose) begin
      $display("%0d classify %0d/%0d expected %0d", cycle, arrival.conn, arrival.seq, entry_expected(entry));
    end
    distance = int'(16'(arrival.seq) - entry_expected(entry));
    if (int'(distance) >= entry_size(entry)) begin
      dropped++;
      if (distance[15]) begin
        dropped_late++;
      end
      return;
    end
    slot = entry_base(entry) | (arrival.seq & (entry_size(entry) - 1));
    bank = slot % NUM_BANKS;
    row = slot / NUM_BANKS;
    if (slot_state[bank][row] != SLOT_FREE) begin
      dropped++;
      return;
    end
    res_valid <= 1'b1;
    res_bank <= BANK_W'(bank);
    res_row <= ROW_W'(row);
    begin
      write_t w;
      w.conn = arrival.conn;
      w.seq = arrival.seq;
      w.due = arrival.due;
      w.plane = arrival.plane;
      w.slot = slot;
      w.ready_cycle = cycle + arrival.write_delay;
      writes.push_back(w);
    end
    pending[key(arrival.conn, arrival.seq)] = arrival.due;
    if (arrival.burst) begin
      burst_cell[key(arrival.conn, arrival.seq)] = 1'b1;
    end
    pending_count++;
    accepted++;
  endtask

  task automatic check_release();
    logic [DESC_W-1:0] desc;
    longint            k;
    int                due;
    desc = desc_mem[rel_bank][rel_row];
    if (slot_state[rel_bank][rel_row] != SLOT_HELD) begin
      fail("release of a slot that is not held");
    end
    if (desc[DESC_CONN_LSB +: CONN_W] != rel_conn || desc[DESC_SEQ_LSB +: SEQ_W] != rel_seq) begin
      fail($sformatf("release %0d/%0d does not match the descriptor", rel_conn, rel_seq));
    end
    if (desc[DESC_PLANE_LSB +: PLANE_W] != rel_plane) begin
      fail("release plane does not match the descriptor");
    end
    k = key(int'(rel_conn), int'(rel_seq));
    if (!pending.exists(k)) begin
      fail($sformatf("release of %0d/%0d, which is not pending", rel_conn, rel_seq));
      return;
    end
    due = pending[k];
    if (time_diff(int'(now), due) < 0) begin
      fail($sformatf("release of %0d/%0d before its due time", rel_conn, rel_seq));
    end
    if (verbose) begin
      $display("%0d lateness %0d conn %0d seq %0d", cycle, time_diff(int'(now), due), rel_conn, rel_seq);
    end
    if (time_diff(int'(now), due) > max_lateness) begin
      max_lateness = time_diff(int'(now), due);
    end
    foreach (pending[other]) begin
      if (other / 65536 == longint'(rel_conn) && seq_diff(int'(other % 65536), int'(rel_seq)) < 0) begin
        fail($sformatf("release of %0d/%0d ahead of pending %0d", rel_conn, rel_seq, other % 65536));
      end
    end
    if (burst_cell.exists(k)) begin
      if (burst_count == 0) begin
        burst_first = cycle;
      end
      burst_last = cycle;
      burst_count++;
    end
    pending.delete(k);
    pending_count--;
    released++;
    last_progress = cycle;
  endtask

  task automatic apply_slot_update();
    logic [1:0] state;
    state = slot_state[su_bank][su_row];
    case (su_op)
      SU_RELEASE: begin
        if (state != SLOT_HELD) begin
          fail("release update on a slot that is not held");
        end
        slot_state[su_bank][su_row] <= SLOT_FREE;
        if (!rel_valid) begin
          fail("slot freed without a release");
        end
      end
      SU_RESCUE: begin
        if (state != SLOT_HELD) begin
          fail("rescue update on a slot that is not held");
        end
        slot_state[su_bank][su_row] <= SLOT_DONE;
      end
      SU_RETIRE: begin
        if (state != SLOT_DONE) begin
          fail("retire update on a slot that is not done");
        end
        slot_state[su_bank][su_row] <= SLOT_FREE;
      end
      default: begin
        fail("unknown slot update");
      end
    endcase
    if (rel_valid && (rel_bank != su_bank || rel_row != su_row)) begin
      fail("release and slot update name different slots");
    end
  endtask

  task automatic apply_update();
    int          old_expected;
    int          conn;
    int          step;
    logic [15:0] moved;
    conn = int'(cache_conn[upd_idx]);
    old_expected = int'(entry_expected(cache_mem[upd_idx]));
    moved = upd_expected - 16'(old_expected);
    step = int'(moved);
    if (step < 1 || step > NUM_BANKS + 1) begin
      fail($sformatf("expected number of %0d moves by %0d", conn, step));
    end
    for (int s = 0; s < step; s++) begin
      int seq;
      seq = (old_expected + s) & 16'hffff;
      if (pending.exists(key(conn, seq)) && !(rel_valid && int'(rel_seq) == seq && int'(rel_conn) == conn)) begin
        fail($sformatf("expected number of %0d skips pending arrival %0d", conn, seq));
      end
    end
    advance_total += step;
    cache_mem[upd_idx][ENT_EXP_LSB +: SEQ_W] <= upd_expected;
  endtask

  always @(posedge clk) begin
    if (verbose && dut.u_sched.u_release.rescue_state != 0) begin
      $display("%0d rescue state %0d conn %0d cache %0d seq %0d bank %0d row %0d phase %0d expected %0d sel %0d", cycle, dut.u_sched.u_release.rescue_state,
               dut.u_sched.u_release.rescue_conn, dut.u_sched.u_release.rescue_cache, dut.u_sched.u_release.rescue_seq, dut.u_sched.u_release.rescue_bank,
               dut.u_sched.u_release.rescue_slot_row, phase, dut.u_sched.u_release.expected, dut.u_sched.u_release.entry_select);
    end
  end

  always @(posedge clk) begin
    if (verbose && dut.u_sched.u_near.ins_valid) begin
      $display("%0d near insert %0d/%0d due %0d now %0d", cycle, dut.u_sched.u_near.ins_conn, dut.u_sched.u_near.ins_seq, dut.u_sched.u_near.ins_due, now);
    end
    if (verbose && dut.u_sched.u_near.pick_enable) begin
      $display("%0d pickcycle cand %h excl %h valid %h wait %h passed %h now %0d", cycle, dut.u_sched.u_near.offered, dut.u_sched.u_near.pick_exclude, dut.u_sched.u_near.valid, dut.u_sched.u_near.waiting, dut.u_sched.u_near.due_passed, now);
    end
    if (verbose && dut.u_sched.u_release.f_valid && dut.u_sched.u_release.phase) begin
      $display("%0d pick %0d/%0d due %0d now %0d", cycle, dut.u_sched.u_near.fetch_conn, dut.u_sched.u_near.fetch_seq, dut.u_sched.u_near.fetch_due, now);
    end
  end

  // in-order bits against the cached expected numbers, once no insert or update has come for three cycles
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (rst || dut.u_sched.u_near.ins_valid || upd_valid) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles > 3) begin
      for (int j = 0; j < NQ_ENTRIES; j++) begin
        if (dut.u_sched.u_near.valid[j] && dut.u_sched.u_near.in_order[j] !=
            (dut.u_sched.u_near.entry_seq[j] == entry_expected(cache_mem[dut.u_sched.u_near.entry_cache[j]]))) begin
          fail($sformatf("near-queue entry %0d (%0d/%0d) has a stale in-order bit", j, dut.u_sched.u_near.entry_conn[j],
                         dut.u_sched.u_near.entry_seq[j]));
        end
      end
    end
  end

  // Rescue latency from the descriptor port's grant to the release, and decisions lost to a second pick of
  // an entry that its first decision sets waiting. Both are checked in the rescue case, where a full queue of
  // waiting entries with wide gaps is decided again after every store.
  int rescue_grant_cycle = -1;
  int rescue_cycles = 0;
  int cancelled = 0;
  int retried = 0;

  always @(posedge clk) begin
    if (!rst && |rescue_grant) begin
      rescue_grant_cycle = cycle;
    end
    if (!rst && rel_valid && su_valid && su_op == SU_RESCUE && rescue_grant_cycle >= 0) begin
      rescue_cycles = cycle - rescue_grant_cycle;
    end
    if (!rst && dut.u_sched.u_release.d_valid && !dut.u_sched.u_release.phase && dut.u_sched.u_release.q_cancel) begin
      cancelled++;
    end
    if (!rst && !dut.u_sched.u_release.phase && dut.u_sched.u_release.retry_mark) begin
      retried++;
    end
  end

  // oldest-first check of every pick, among the preferred candidates (in order and close to due) when there
  // are any
  always @(posedge clk) begin
    if (!rst && dut.u_sched.u_near.pick_valid && !dut.u_sched.u_near.pick_all && !dut.u_sched.u_near.stuck) begin
      bit any_in_order;
      bit picked_in_order;
      int picked_due;
      picked_due = 0;
      for (int j = 0; j < NQ_ENTRIES; j++) begin
        if (dut.u_sched.u_near.pick_onehot[j]) begin
          picked_due = int'(dut.u_sched.u_near.entry_due[j]);
        end
      end
      any_in_order = 1'b0;
      picked_in_order = |(dut.u_sched.u_near.pick_onehot & dut.u_sched.u_near.in_order & dut.u_sched.u_near.due_close);
      for (int j = 0; j < NQ_ENTRIES; j++) begin
        any_in_order = any_in_order | (dut.u_sched.u_near.candidate[j] & dut.u_sched.u_near.in_order[j] & dut.u_sched.u_near.due_close[j]);
      end
      if (any_in_order && !picked_in_order) begin
        fail("pick passes over a preferred candidate");
      end
      for (int j = 0; j < NQ_ENTRIES; j++) begin
        if (dut.u_sched.u_near.candidate[j] && (dut.u_sched.u_near.in_order[j] & dut.u_sched.u_near.due_close[j]) == picked_in_order &&
            time_diff(picked_due, int'(dut.u_sched.u_near.entry_due[j])) > 0) begin
          fail("pick is not the oldest candidate");
        end
      end
    end
  end

  // run
  initial begin
    int cycles_limit;
    int drained;
    int quiet;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      cache_used[j] = 1'b0;
      cache_conn[j] = '0;
      cache_refs[j] = 0;
      cache_mem[j] = '0;
    end
    for (int c = 0; c < 1024; c++) begin
      table_entry[c] = '0;
    end

    case (test_name)
      "burst": make_burst(24, 2000);
      "playout": make_playout_burst(1500);
      "direct": make_direct_burst(1500);
      "rescue": make_rescue();
      "gaps": make_gaps(1500);
      "step": make_step();
      "stall": begin
        ready_percent = 20;
        make_random(120, 200);
      end
      default: make_random(200, 200);
    endcase
    $display("test %s seed %0d banks %0d cells %0d", test_name, seed, NUM_BANKS, cells.size());

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    if (test_name == "step") begin
      fork
        step_stimulus();
      join_none
    end

    cycles_limit = 400000;
    drained = 0;
    quiet = 0;
    while (cycle < cycles_limit) begin
      @(posedge clk);
      if (next_cell >= cells.size() && writes.size() == 0 && pending_count == 0) begin
        int busy;
        busy = 0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int r = 0; r < 256; r++) begin
            busy += (slot_state[b][r] != SLOT_FREE) ? 1 : 0;
          end
        end
        drained++;
        quiet = (busy == 0) ? quiet + 1 : 0;
        if (quiet > 200 || drained > 20000) begin
          break;
        end
      end
      if (pending_count > 0 && cycle - last_progress > 20000 && next_cell >= cells.size()) begin
        fail($sformatf("no release for 20000 cycles with %0d cells pending", pending_count));
        break;
      end
    end

    // end state
    if (pending_count != 0) begin
      $display("fine pointer %0d coarse pointer %0d walk enable %0d now %0d", dut.u_sched.fine_ptr, dut.u_sched.coarse_ptr, dut.u_sched.walk_enable, now);
      $display("near valid %h waiting %h passed %h stage %0d rescue state %0d", dut.u_sched.u_near.valid, dut.u_sched.u_near.waiting, dut.u_sched.u_near.due_passed, dut.u_sched.u_near.stage_valid, dut.u_sched.u_release.rescue_state);
      $display("bank 0 walk %0d chains %b hold %0d now heads %h %h input %0d", dut.g_bank[0].u_bank.walk_state, dut.g_bank[0].u_bank.chain_busy,
               dut.u_sched.hold_valid[0], dut.g_bank[0].u_bank.now_head[0], dut.g_bank[0].u_bank.now_head[1], dut.g_bank[0].u_bank.now_input);
      for (int i = 0; i < 32; i++) begin
        $display("bank 0 bin %0d coarse %h fine %h", i, dut.g_bank[0].u_bank.coarse_head[i], dut.g_bank[0].u_bank.fine_head[i]);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (slot_state[b][r] != SLOT_FREE) begin
          fail($sformatf("slot bank %0d row %0d left in state %0d", b, r, slot_state[b][r]));
        end
      end
    end
    if (pending_count != 0) begin
      fail($sformatf("%0d accepted cells never released", pending_count));
    end
    if (!dut.u_sched.u_near.empty) begin
      fail("near queue not empty at the end");
    end
    if (released_counted != released) begin
      fail($sformatf("release count %0d against %0d releases", released_counted, released));
    end
    if (advance_total != released + missing_counted) begin
      fail($sformatf("expected numbers moved by %0d, released %0d, missing %0d", advance_total, released, missing_counted));
    end
    if (stale_counted != 0) begin
      fail($sformatf("%0d stale entries", stale_counted));
    end
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      if (cache_refs[j] != 0) begin
        fail($sformatf("cache entry %0d keeps %0d references", j, cache_refs[j]));
      end
    end
    if (test_name == "rescue" && rescued == 0) begin
      fail("the rescue case made no rescue");
    end
    // a later cell of a connection whose gap is being skipped must not be decided against the old number
    if (test_name == "gaps" && retried > 3) begin
      fail($sformatf("%0d decisions taken again after an update of their connection", retried));
    end
    if (test_name == "rescue") begin
      $display("FIGURE rescue_cycles %0d", rescue_cycles);
      $display("FIGURE cancelled_decisions %0d", cancelled);
      if (rescue_cycles > 8) begin
        fail($sformatf("rescue released %0d cycles after its descriptor read", rescue_cycles));
      end
      if (cancelled != 0) begin
        fail($sformatf("%0d decisions of entries picked twice", cancelled));
      end
    end
    if (test_name == "step") begin
      $display("FIGURE step_lateness_ns %0d", max_lateness);
      if (!step_reached) begin
        fail("the step case made no store into bin C before its walk while C could move");
      end
      if (max_lateness > STEP_LATE_NS) begin
        fail($sformatf("the step case released a cell %0d ns after its due time", max_lateness));
      end
    end
    // the burst must leave at one release per slot
    if (burst_count > 1) begin
      real figure;
      figure = real'(burst_last - burst_first) / real'(burst_count - 1);
      $display("FIGURE playout_cycles_per_cell %0.3f", figure);
      if ((test_name == "playout" || test_name == "direct") && figure > 2.0) begin
        fail($sformatf("burst left at %0.3f cycles per cell", figure));
      end
    end
    if ((test_name == "playout" || test_name == "direct") && burst_count != 64) begin
      fail($sformatf("%0d of 64 burst cells released", burst_count));
    end
    if (test_name == "burst" && release_slots * 100 < 90 * (accepted)) begin
      fail("burst released too few cells");
    end
    $display("dropped late %0d", dropped_late);
    $display("accepted %0d released %0d dropped %0d missing %0d late %0d rescued %0d max lateness %0d ns",
             accepted, released, dropped, missing_counted, late_counted, rescued, max_lateness);
    $display("FIGURE retried_decisions %0d", retried);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
