`timescale 1ns / 1ps

module ers_data_tb #(
  parameter int NUM_BANKS = 8
);

  import ers_pkg::*;
  import ers_data_drive_pkg::*;

  localparam logic [TIME_W-1:0] T0 = 24'd10000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [TIME_W-1:0] timebase = T0;
  logic [LINKS-1:0] cr_return;
  logic out_valid;
  logic [CONN_W-1:0] out_conn;
  logic [PAYLOAD_W-1:0] out_data;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [20 + 2 * NUM_BANKS:0] scan_out;

  always #0.333 core_clk = ~core_clk;

  // timebase at 1 ns per ns while running
  bit timebase_running = 1'b0;

  always #1 begin
    if (timebase_running) begin
      timebase = timebase + 24'd1;
    end
  end

  ers_slice #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (1'b0),
    .rx_rst_n0      (1'b1),
    .rx_data0       (32'd0),
    .rx_frame0      (2'd0),
    .rx_clk1        (1'b0),
    .rx_rst_n1      (1'b1),
    .rx_data1       (32'd1),
    .rx_frame1      (2'd0),
    .rx_clk2        (1'b0),
    .rx_rst_n2      (1'b1),
    .rx_data2       (32'd2),
    .rx_frame2      (2'd0),
    .rx_clk3        (1'b0),
    .rx_rst_n3      (1'b1),
    .rx_data3       (32'd3),
    .rx_frame3      (2'd0),
    .cr_return      (cr_return),
    .timebase       (timebase),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .out_valid      (out_valid),
    .out_conn       (out_conn),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int credits [LINKS];
  int outputs = 0;
  int out_cycle = 0;
  logic [CONN_W-1:0] last_out_conn;
  logic [PAYLOAD_W-1:0] last_out_data;
  int stores = 0;
  logic [3:0] last_store_bank;
  logic [ROW_W-1:0] last_store_row;

  // monitors
  int counters [CNT_NUM];

  always @(posedge core_clk) begin
    for (int i = 0; i < CNT_NUM; i++) begin
      counters[i] <= dut.rst ? 0 : counters[i] + int'(dut.cnt_inc[i]);
    end
  end

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < LINKS; p++) begin
      if (cr_return[p]) begin
        credits[p] = credits[p] + 1;
      end
    end
    if (out_valid) begin
      outputs = outputs + 1;
      out_cycle = cycle;
      last_out_conn = out_conn;
      last_out_data = out_data;
    end
    if (dut.store_valid != '0) begin
      stores = stores + 1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (dut.store_valid[b]) begin
          last_store_bank = 4'(b);
        end
      end
      last_store_row = dut.store_row;
    end
  end

  bit debug;
  initial debug = $test$plusargs("debug");

  always @(negedge core_clk) begin
    if (debug && (dut.u_classifier.apply_result != '0 || dut.u_classifier.apply_ring)) begin
      $display("%0d outcome ring=%b link=%0d accept=%b retry=%b drop=%b bank=%0d row=%0d", cycle,
               dut.u_classifier.apply_ring, dut.u_classifier.o_link, dut.u_classifier.o_accept,
               dut.u_classifier.o_retry, dut.u_classifier.apply_drop, dut.u_classifier.o_bank, dut.u_classifier.o_row);
    end
    if (debug && dut.cls_take != '0) begin
      $display("%0d take %b", cycle, dut.cls_take);
    end
  end

  // every decision's time tests against the timebase of its own cycle; after a jump the cell is retried
  int time_checked [3];
  int time_sensitive = 0;
  int time_jumps = 0;

  always @(negedge core_clk) begin
    if (dut.u_classifier.even && dut.u_classifier.c_valid && !dut.u_classifier.c_ring) begin
      logic signed [TIME_W-1:0] lead;
      logic signed [15:0] coarse;
      bit early;
      lead = dut.u_classifier.c_due - dut.now;
      coarse = dut.u_classifier.c_due[TIME_W-1:8] - dut.now[TIME_W-1:8];
      early = (lead > 24'sd8191) || (coarse >= 16'sd32);
      begin
        logic [TIME_W-1:0] earlier;
        logic signed [TIME_W-1:0] lead_before;
        logic signed [15:0] coarse_before;
        earlier = dut.now - 24'd1;
        lead_before = dut.u_classifier.c_due - earlier;
        coarse_before = dut.u_classifier.c_due[TIME_W-1:8] - earlier[TIME_W-1:8];
        if ((((lead_before > 24'sd8191) || (coarse_before >= 16'sd32)) != early) || ((lead_before > 0) != (lead > 0))) begin
          time_sensitive++;
        end
      end
      if (dut.u_classifier.time_jump) begin
        time_jumps++;
        check(dut.u_classifier.retry, "decision after a timebase jump retried");
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (dut.u_classifier.time_step[k]) begin
            time_checked[k]++;
          end
        end
        check(dut.u_classifier.too_early == early, $sformatf("early test at lead %0d, coarse %0d", lead, coarse));
        check(dut.u_classifier.ahead == (lead > 24'sd0), $sformatf("ahead test at lead %0d", lead));
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("MISS %s (cycle %0d)", what, cycle);
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic logic [ENTRY_W-1:0] make_entry(input bit enable, input int base, input int size_log,
                                                    input int expected, input int offset);
    make_entry = {20'd0, 12'(offset), 16'(expected), 4'(size_log), 11'(base), enable};
  endfunction

  function automatic logic [PAYLOAD_W-1:0] make_payload(input int seed);
    logic [PAYLOAD_W-1:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = 32'(seed * 32'h9e3779b1 + k * 32'h01000193);
    end
    make_payload = value;
  endfunction

  task automatic send_cell(input int link, input int conn, input int seq, input int timestamp,
                           input bit hdr_error, input logic [PAYLOAD_W-1:0] payload);
    logic [127:0] header;
    header = {10'(conn), 16'(seq), 24'(timestamp), 62'd0, 16'd0};
    for (int k = 0; k < CELL_BEATS; k++) begin
      logic [63:0] data;
      bit ready;
      if (k == 0) begin
        data = header[127:64];
      end else if (k == 1) begin
        data = header[63:0];
      end else begin
        data = payload[64*(k-2) +: 64];
      end
      beat_valid[link] = 1'b1;
      beat_data[link] = {4'(k), hdr_error && (k > 0), k == 0, data};
      do begin
        ready = dut.beat_ready[link];
        @(negedge core_clk);
      end while (!ready);
    end
    beat_valid[link] = 1'b0;
  endtask

  task automatic table_access(input bit write, input int conn, input logic [ENTRY_W-1:0] data,
                              output logic [ENTRY_W-1:0] result, output bit refused);
    int guard;
    treq_valid = 1'b1;
    treq_write = write;
    treq_conn = 10'(conn);
    treq_wdata = data;
    guard = 0;
    while (!dut.tack && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    check(dut.tack, "table request acknowledged");
    result = dut.tack_data;
    refused = dut.tack_refused;
    @(negedge core_clk);
    treq_valid = 1'b0;
    wait_cycles(2);
  endtask

  task automatic acquire(input int conn, output int idx);
    int guard;
    acq_valid = 1'b1;
    acq_conn = 10'(conn);
    guard = 0;
    while (!dut.acq_ready && guard < 100) begin
      @(negedge core_clk);
      guard++;
    end
    check(dut.acq_ready, "cache acquire ready");
    idx = int'(dut.acq_idx);
    @(negedge core_clk);
    acq_valid = 1'b0;

    // the lookup takes the entry while its fill may still be under way
    while (!dut.cache_valid[idx] && guard < 100) begin
      @(negedge core_clk);
      guard++;
    end
    check(dut.cache_valid[idx], "cache entry filled");
  endtask

  // two misses on one table macro, offered in turn as the near queue does after a miss
  task automatic acquire_pair(input int conn_a, input int conn_b, output int idx_a, output int idx_b,
                              output int cycles);
    bit done_a;
    bit done_b;
    bit turn;
    done_a = 1'b0;
    done_b = 1'b0;
    turn = 1'b0;
    cycles = 0;
    while (!(done_a && done_b) && cycles < 100) begin
      acq_valid = 1'b1;
      acq_conn = 10'((turn && !done_b) || done_a ? conn_b : conn_a);
      #1;
      if (dut.acq_ready) begin
        if (acq_conn == 10'(conn_a)) begin
          done_a = 1'b1;
          idx_a = int'(dut.acq_idx);
        end else begin
          done_b = 1'b1;
          idx_b = int'(dut.acq_idx);
        end
      end else begin
        turn = !turn;
      end
      @(negedge core_clk);
      cycles++;
    end
    acq_valid = 1'b0;
    check(done_a && done_b, "both acquires ready");
  endtask

  task automatic deref(input int idx);
    deref_valid = 1'b1;
    deref_idx = 5'(idx);
    @(negedge core_clk);
    deref_valid = 1'b0;
  endtask

  // release command in an odd cycle, with the matching slot and cache updates
  task automatic release_cell(input int slot, input int conn, input int seq, input int plane,
                              input int idx, input int expected);
    while (dut.phase[0] != 1'b1) begin
      @(negedge core_clk);
    end
    rel_valid = 1'b1;
    rel_bank = 4'(slot % NUM_BANKS);
    rel_row = 8'(slot / NUM_BANKS);
    rel_conn = 10'(conn);
    rel_seq = 16'(seq);
    rel_plane = 2'(plane);
    su_valid = 1'b1;
    su_bank = 4'(slot % NUM_BANKS);
    su_row = 8'(slot / NUM_BANKS);
    su_op = SU_RELEASE;
    upd_valid = idx >= 0;
    upd_idx = 5'(idx);
    upd_expected = 16'(expected);
    @(negedge core_clk);
    rel_valid = 1'b0;
    su_valid = 1'b0;
    upd_valid = 1'b0;
  endtask

  logic [NUM_BANKS-1:0][255:0][1:0] states;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_states
    assign states[b] = dut.g_bank[b].u_bank.u_slots.state;
  end

  function automatic logic [1:0] slot_state(input int slot);
    slot_state = states[slot % NUM_BANKS][slot / NUM_BANKS];
  endfunction

  function automatic int count(input int index);
    count = counters[index];
  endfunction

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [ENTRY_W-1:0] result;
    bit refused;
    int idx;
    int previous;
    int previous_credits;
    int plane_101;
    logic [PAYLOAD_W-1:0] payload_a;
    logic [PAYLOAD_W-1:0] payload_r;

    beat_valid = '0;
    beat_data = '0;
    link_reset = '0;
    ins_link = 9'h100;
    rel_valid = 1'b0;
    su_valid = 1'b0;
    acq_valid = 1'b0;
    deref_valid = 1'b0;
    upd_valid = 1'b0;
    cfg_enable = 1'b1;
    treq_valid = 1'b0;
    treq_write = 1'b0;
    treq_conn = '0;
    treq_wdata = '0;
    rel_bank = '0;
    rel_row = '0;
    rel_conn = '0;
    rel_seq = '0;
    rel_plane = '0;
    su_bank = '0;
    su_row = '0;
    su_op = '0;
    acq_conn = '0;
    deref_idx = '0;
    upd_idx = '0;
    upd_expected = '0;
    for (int p = 0; p < LINKS; p++) begin
      credits[p] = 0;
    end

    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(8);

    // configuration
    table_access(1'b1, 5, make_entry(1'b1, 16, 3, 100, 50), result, refused);
    check(!refused, "first write of conn 5 taken");
    table_access(1'b0, 5, '0, result, refused);
    check(result == make_entry(1'b1, 16, 3, 100, 50), "conn 5 reads back");
    table_access(1'b1, 9, make_entry(1'b1, 64, 2, 500, 100), result, refused);
    table_access(1'b1, 10, make_entry(1'b1, 128, 2, 700, 0), result, refused);
    table_access(1'b1, 11, make_entry(1'b1, 192, 2, 800, 50), result, refused);
    table_access(1'b1, 12, make_entry(1'b1, 224, 2, 1000, 0), result, refused);

    // accept one cell
    payload_a = make_payload(1);
    send_cell(0, 5, 100, int'(T0), 1'b0, payload_a);
    wait_cycles(30);
    check(count(CNT_ACCEPTED0) == 1, "seq 100 accepted on plane 0");
    check(slot_state(20) == SLOT_HELD, "slot 20 held after the write");
    check(stores == 1 && last_store_bank == 4'(20 % NUM_BANKS) && last_store_row == 8'(20 / NUM_BANKS), "store insert of slot 20");

    // a second copy is a duplicate and returns its credit
    send_cell(1, 5, 100, int'(T0), 1'b0, payload_a);
    wait_cycles(30);
    check(count(CNT_DROP_DUPLICATE) == 1, "second copy of seq 100 is a duplicate");
    check(credits[1] == 1, "duplicate returns a credit on plane 1");

    // two copies at once, one is taken
    fork
      send_cell(2, 5, 101, int'(T0), 1'b0, make_payload(2));
      send_cell(3, 5, 101, int'(T0), 1'b0, make_payload(2));
    join
    wait_cycles(30);
    check(count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3) == 1, "one copy of seq 101 accepted");
    check(count(CNT_DROP_DUPLICATE) == 2, "other copy of seq 101 is a duplicate");
    check(slot_state(21) == SLOT_HELD, "slot 21 held");
    plane_101 = (count(CNT_ACCEPTED0 + 2) == 1) ? 2 : 3;

    // outside the window
    send_cell(0, 5, 108, int'(T0), 1'b0, make_payload(3));
    send_cell(0, 5, 99, int'(T0), 1'b0, make_payload(4));
    send_cell(1, 5, 102, int'(T0), 1'b1, make_payload(5));
    send_cell(1, 6, 1, int'(T0), 1'b0, make_payload(6));
    send_cell(2, 5, 103, int'(T0) + 9000, 1'b0, make_payload(7));
    wait_cycles(30);
    check(count(CNT_DROP_BEYOND) == 1, "seq 108 beyond the window");
    check(count(CNT_DROP_LATE) == 1, "seq 99 late");
    check(count(CNT_DROP_HEADER) == 1, "header error dropped");
    check(count(CNT_DROP_DISABLED) == 1, "disabled connection dropped");
    check(count(CNT_DROP_EARLY) == 1, "cell due 9050 ns ahead dropped");

    // a base change is refused while cells are held, an enable change is not
    table_access(1'b1, 5, make_entry(1'b1, 32, 3, 100, 50), result, refused);
    check(refused, "base change with cells held refused");
    check(count(CNT_TABLE_REFUSED) == 1, "refusal counted");
    table_access(1'b1, 5, make_entry(1'b0, 16, 3, 100, 50), result, refused);
    check(!refused, "disable taken with cells held");
    send_cell(3, 5, 104, int'(T0), 1'b0, make_payload(8));
    wait_cycles(30);
    check(count(CNT_DROP_DISABLED) == 2, "cell of a disabled connection dropped");
    table_access(1'b1, 5, make_entry(1'b1, 16, 3, 100, 50), result, refused);
    check(!refused, "enable taken again");

    // playout of seq 100 through the bank, then seq 101
    acquire(5, idx);
    check(dut.cache_entry[idx][31:16] == 16'd100, "cache filled with expected 100");
    previous = outputs;
    previous_credits = credits[0];
    release_cell(20, 5, 100, 0, idx, 101);
    wait_cycles(8);
    check(outputs == previous + 1, "seq 100 leaves once");
    check(last_out_conn == 10'd5 && last_out_data == payload_a, "seq 100 payload and connection");
    check(slot_state(20) == SLOT_FREE, "slot 20 free after release");
    check(credits[0] == previous_credits + 1, "release returns a credit on plane 0");
    release_cell(21, 5, 101, plane_101, idx, 102);
    wait_cycles(8);
    check(last_out_data == make_payload(2), "seq 101 payload");

    // two misses on one macro
    begin
      int idx_a;
      int idx_b;
      int cycles;
      acquire_pair(200, 204, idx_a, idx_b, cycles);
      check(cycles <= 4, $sformatf("two fills on one macro in %0d cycles", cycles));
      deref(idx_a);
      deref(idx_b);
    end

    // a wrong descriptor is suppressed
    previous = outputs;
    release_cell(21, 5, 77, 1, -1, 0);
    wait_cycles(8);
    check(outputs == previous, "mismatching release suppressed");
    check(count(CNT_MISMATCH) == 1, "mismatch counted");
    deref(idx);
    wait_cycles(10);
    table_access(1'b0, 5, '0, result, refused);
    check(result[31:16] == 16'd102, "expected 102 written back");

    // restart beyond the window of an empty connection
    payload_r = make_payload(9);
    send_cell(0, 5, 200, int'(T0), 1'b0, payload_r);
    wait_cycles(30);
    check(count(CNT_MISSING) == 98, "restart counts 98 missing");
    check(count(CNT_RESTART) == 1, "restart beyond the window counted");
    check(slot_state(16) == SLOT_HELD, "restarted cell held in slot 16");
    table_access(1'b0, 5, '0, result, refused);
    check(result[31:16] == 16'd200, "expected moved to 200");

    // behind an empty window: restart while due ahead, late otherwise
    send_cell(1, 9, 400, int'(T0), 1'b0, make_payload(10));
    send_cell(2, 10, 600, int'(T0) - 50, 1'b0, make_payload(11));
    wait_cycles(30);
    check(count(CNT_RESTART) == 2, "restart behind an empty window counted");
    check(slot_state(64) == SLOT_HELD, "conn 9 seq 400 held in slot 64");
    check(count(CNT_DROP_LATE) == 2, "conn 10 seq 600 late");

    // behind and due in this nanosecond is late, not a restart
    send_cell(3, 12, 900, int'(T0), 1'b0, make_payload(16));
    wait_cycles(30);
    check(count(CNT_DROP_LATE) == 3, "behind with delta 0 late");
    check(count(CNT_RESTART) == 2, "no restart at delta 0");

    // beyond an empty window and due now or earlier is dropped, not restarted; link 3 again right after itself
    previous = count(CNT_DROP_BEYOND);
    send_cell(3, 12, 1100, int'(T0), 1'b0, make_payload(17));
    send_cell(3, 12, 1100, int'(T0) - 20, 1'b0, make_payload(18));
    wait_cycles(30);
    check(count(CNT_DROP_BEYOND) == previous + 2, "beyond with delta 0 or less dropped");
    check(count(CNT_RESTART) == 2, "no restart beyond at delta 0");

    // a reservation of the slot before counts for the window of the next decision
    previous = count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3);
    previous_credits = count(CNT_DROP_BEYOND) + count(CNT_DROP_LATE);
    fork
      send_cell(2, 11, 800, int'(T0), 1'b0, make_payload(14));
      send_cell(3, 11, 900, int'(T0), 1'b0, make_payload(15));
    join
    wait_cycles(30);
    check(count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3) == previous + 1, "one of two cells on an empty window taken");
    check(count(CNT_DROP_BEYOND) + count(CNT_DROP_LATE) == previous_credits + 1, "the other dropped, not restarted");

    // a reset of the link before the write returns the reserved slot
    previous = count(CNT_ACCEPTED0);
    fork
      send_cell(0, 9, 401, int'(T0), 1'b0, make_payload(12));
      begin
        while (!dut.cls_take[0]) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
        link_reset[0] = 1'b1;
        wait_cycles(12);
        link_reset[0] = 1'b0;
      end
    join
    wait_cycles(20);
    check(count(CNT_ACCEPTED0) == previous + 1, "cell accepted before the reset took it");
    check(count(CNT_LINK_DISCARD0) == 1, "abandoned cell counted");
    check(slot_state(65) == SLOT_FREE, "abandoned slot free again");

    // the link works after its reset
    send_cell(0, 9, 401, int'(T0), 1'b0, make_payload(13));
    wait_cycles(30);
    check(slot_state(65) == SLOT_HELD, "seq 401 held after the link reset");

    // early limit with a running timebase, due times either side of the start of coarse bin T[23:8] + 32
    timebase = 24'h010010;
    timebase_running = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      table_access(1'b1, 30 + l, make_entry(1'b1, 576 + 16 * l, 4, 0, 0), result, refused);
    end
    previous = count(CNT_ACCEPTED0) + count(CNT_ACCEPTED0 + 1) + count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3);
    previous_credits = count(CNT_DROP_EARLY);
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      fork
        for (int k = 0; k < 12; k++) begin
          send_cell(link, 30 + link, k, int'({timebase[TIME_W-1:8] + 16'd32, 8'h00}) - 7 + (3 * k + link) % 14, 1'b0,
                    make_payload(20 + k));
        end
      join_none
    end
    wait fork;
    wait_cycles(30);
    idx = count(CNT_ACCEPTED0) + count(CNT_ACCEPTED0 + 1) + count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3);
    check(idx > previous && count(CNT_DROP_EARLY) > previous_credits, "cells on both sides of the early limit");
    check(idx - previous + count(CNT_DROP_EARLY) - previous_credits == 4 * 12, "cells at the early limit accepted or early");

    // Due times at the start of coarse bin T[23:8] + 32 while the low byte of T wraps, from a start set anew
    // for each cell. A cell decided before the wrap is early, one decided after it is not.
    table_access(1'b1, 34, make_entry(1'b1, 640, 4, 0, 0), result, refused);
    previous = count(CNT_ACCEPTED0) + count(CNT_ACCEPTED0 + 1) + count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3);
    previous_credits = count(CNT_DROP_EARLY);
    for (int k = 0; k < 64; k++) begin
      logic [TIME_W-1:0] start;
      timebase_running = 1'b0;
      start = {timebase[TIME_W-1:8] + 16'd1, 8'hf0 + 8'(k % 16)};
      timebase = start;
      timebase_running = 1'b1;
      send_cell(k % LINKS, 34, k % 16, int'({start[TIME_W-1:8] + 16'd32, 8'h00}) + k % 3, 1'b0, make_payload(30 + k));
      wait_cycles(12);
    end
    wait_cycles(30);
    idx = count(CNT_ACCEPTED0) + count(CNT_ACCEPTED0 + 1) + count(CNT_ACCEPTED0 + 2) + count(CNT_ACCEPTED0 + 3);
    check(idx > previous && count(CNT_DROP_EARLY) > previous_credits, "cells on both sides of the wrap of T");

    // restart behind an empty window around delta 0, one connection each
    previous = count(CNT_RESTART);
    previous_credits = count(CNT_DROP_LATE);
    for (int k = 0; k < 24; k++) begin
      table_access(1'b1, 40 + k, make_entry(1'b1, 704 + 4 * k, 2, 1000, 0), result, refused);
    end
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      fork
        for (int k = 0; k < 6; k++) begin
          send_cell(link, 40 + 6 * link + k, 500, int'(timebase) + 2 + (3 * k + link) % 14, 1'b0, make_payload(40 + k));
        end
      join_none
    end
    wait fork;
    wait_cycles(30);
    check(count(CNT_RESTART) > previous && count(CNT_DROP_LATE) > previous_credits, "behind cells on both sides of delta 0");
    check(count(CNT_RESTART) - previous + count(CNT_DROP_LATE) - previous_credits == 24, "behind cells restarted or late");

    // restart beyond an empty window around delta 0
    previous = count(CNT_RESTART);
    previous_credits = count(CNT_DROP_BEYOND);
    for (int k = 0; k < 24; k++) begin
      table_access(1'b1, 64 + k, make_entry(1'b1, 800 + 4 * k, 2, 1000, 0), result, refused);
    end
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      fork
        for (int k = 0; k < 6; k++) begin
          send_cell(link, 64 + 6 * link + k, 1500, int'(timebase) + 2 + (3 * k + link) % 14, 1'b0, make_payload(70 + k));
        end
      join_none
    end
    wait fork;
    wait_cycles(30);
    check(count(CNT_RESTART) > previous && count(CNT_DROP_BEYOND) > previous_credits, "beyond cells on both sides of delta 0");
    check(count(CNT_RESTART) - previous + count(CNT_DROP_BEYOND) - previous_credits == 24, "beyond cells restarted or dropped");
    for (int k = 0; k < 48; k++) begin
      send_cell(k % LINKS, 40, 400, int'(timebase) + 4 + k % 9, 1'b0, make_payload(50 + k));
    end
    wait_cycles(30);

    // a timebase jump between the time tests and the decision retries the cell
    timebase_running = 1'b0;
    previous = count(CNT_ACCEPTED0 + 1);
    previous_credits = time_jumps;
    fork
      send_cell(1, 30, 15, int'(timebase) + 1000, 1'b0, make_payload(60));
      begin
        while (!(dut.u_classifier.c_valid && !dut.u_classifier.c_ring && dut.u_classifier.odd)) begin
          @(negedge core_clk);
        end
        timebase = timebase + 24'd100;
      end
    join
    wait_cycles(30);
    check(time_jumps > previous_credits, "timebase jump seen by a decision");
    check(count(CNT_ACCEPTED0 + 1) == previous + 1, "cell accepted after its retry");
    $display("time tests checked: %0d at T, %0d at T+1, %0d at T+2, %0d where one ns decides, %0d jumps",
             time_checked[0], time_checked[1], time_checked[2], time_sensitive, time_jumps);

    // an entry that an acquire takes is not the victim of a miss allocated in the same cycle
    begin
      int idx_new;
      int hit_idx;
      int hit_conn;
      int held[$];
      for (int k = 0; k < 40 && (dut.u_cache.empty != '0 || k < 4); k++) begin
        acquire(300 + k, idx_new);
        held.push_back(idx_new);
      end
      foreach (held[k]) begin
        deref(held[k]);
      end
      wait_cycles(4);
      check($countones(dut.u_cache.reusable) >= 2 && dut.u_cache.empty == '0, "two clean entries with no count and none empty");
      hit_idx = -1;
      for (int i = 31; i >= 0; i--) begin
        if (dut.u_cache.reusable[i]) begin
          hit_idx = i;
        end
      end
      check(hit_idx >= 0, "a clean entry with no count");
      hit_conn = int'(dut.u_cache.cache_conn[hit_idx]);
      acq_valid = 1'b1;
      acq_conn = 10'd400;
      @(negedge core_clk);
      acq_conn = 10'(hit_conn);
      #0.1;
      check(dut.acq_ready && int'(dut.acq_idx) == hit_idx, "acquire hits the clean entry");
      check(dut.u_cache.allocate, "miss allocated in the cycle of the hit");
      @(negedge core_clk);
      acq_valid = 1'b0;
      wait_cycles(6);
      check(int'(dut.u_cache.cache_conn[hit_idx]) == hit_conn, "entry taken by the acquire keeps its connection");
      acquire(400, idx_new);
      check(idx_new != hit_idx, "the miss is filled into another entry");
      deref(hit_idx);
      deref(idx_new);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

endmodule
