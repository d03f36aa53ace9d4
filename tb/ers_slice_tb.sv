module ers_slice_tb;

  import ers_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // run data
  string name;
  real period_ns;
  int core_ps;
  logic [31:0] params [PARAMS];
  logic [255:0] expect_table [MAX_EXPECT];
  logic [255:0] ring_ops [MAX_RING];
  logic [127:0] timed [MAX_TIMED];
  logic [255:0] checks [MAX_CHECKS];
  int expect_count;
  int ring_count;
  int timed_count;
  int check_count;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;
  logic [3:0][31:0] rx_data;
  logic [3:0][1:0] rx_frame;
  logic [3:0] cr_return;
  logic [23:0] timebase;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic out_valid;
  logic [9:0] out_conn;
  logic [511:0] out_data;
  logic test_mode;

  ers_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data[0]),
    .rx_frame0      (rx_frame[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data[1]),
    .rx_frame1      (rx_frame[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data[2]),
    .rx_frame2      (rx_frame[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data[3]),
    .rx_frame3      (rx_frame[3]),
    .cr_return      (cr_return),
    .timebase       (timebase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .out_valid      (out_valid),
    .out_conn       (out_conn),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       ()
  );

  // every time of the run counts from the epoch, set once the table is configured; epoch_next is the epoch's
  // core edge, known a little earlier
  longint epoch = -1;
  // no earlier than this time, known once the configuration has ended
  longint epoch_after = -1;
  longint epoch_next = -1;

  // link drivers
  int launched [4];
  int measured [4];
  int first_cycle [4];
  int last_cycle [4];
  longint first_rise [4];
  longint probe_edge [4] = '{-1, -1, -1, -1};
  int probe_launched [4];

  for (genvar p = 0; p < 4; p++) begin : g_link
    ers_tb_link #(.LINK(p)) u_link (
      .rx_clk         (rx_clk[p]),
      .rx_data        (rx_data[p]),
      .rx_frame       (rx_frame[p]),
      .epoch          (epoch),
      .epoch_after    (epoch_after),
      .epoch_next     (epoch_next),
      .probe_edge     (probe_edge[p]),
      .probe_launched (probe_launched[p]),
      .launched       (launched[p]),
      .measured       (measured[p]),
      .first_cycle    (first_cycle[p]),
      .last_cycle     (last_cycle[p]),
      .first_rise     (first_rise[p])
    );
  end

  // error reporting
  int errors;
  bit trace_ring;
  bit trace_out;
  bit finished;

  // the run goes on to its end after the first errors, so that its counters and figures are still reported
  localparam int ERRORS_IN_FULL = 20;
  int error_kinds [string];
  string error_first [string];

  // an error's kind is its message with every number written as #
  function automatic string error_kind(input string message);
    string kind;
    bit number;
    kind = "";
    number = 1'b0;
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] >= "0" && message[i] <= "9") begin
        if (!number) kind = {kind, "#"};
        number = 1'b1;
      end else begin
        kind = {kind, string'(message[i])};
        number = 1'b0;
      end
    end
    return kind;
  endfunction

  // checkpoint checks are few and always printed in full; other errors past the first ones are counted by kind
  task automatic fail(input string message, input bit in_full = 1'b0);
    string kind;
    if (finished) return;
    errors++;
    kind = error_kind(message);
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
      error_first[kind] = $sformatf("%0t ps: %s", $time, message);
    end
    error_kinds[kind]++;
    if (errors <= ERRORS_IN_FULL || in_full || trace_out) begin
      $display("BENCH ERROR %0t ps: %s", $time, message);
    end
  endtask

  task automatic error_summary();
    if (errors <= ERRORS_IN_FULL) return;
    $display("errors by kind (%0d in all):", errors);
    foreach (error_kinds[kind]) begin
      $display("BENCH ERROR %0d x %s (first at %s)", error_kinds[kind], kind, error_first[kind]);
    end
  endtask

  // load the run
  initial begin
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6667;
    end
    core_ps = int'(period_ns * 1000.0);
    clock_ps = core_ps;
    foreach (params[i]) params[i] = '0;
    $readmemh(case_file(name, "params.hex"), params);
    $readmemh(case_file(name, "expect.hex"), expect_table);
    $readmemh(case_file(name, "ring.hex"), ring_ops);
    $readmemh(case_file(name, "timed.hex"), timed);
    $readmemh(case_file(name, "checks.hex"), checks);
    expect_count = int'(params[P_EXPECT]);
    ring_count = int'(params[P_RING]);
    timed_count = int'(params[P_TIMED]);
    check_count = int'(params[P_CHECKS]);
    if (params[0] != 32'd1 || ring_count == 0) begin
      $display("BENCH FAIL: run %s has no readable data in tests/cases", name);
      $finish;
    end
    if (int'(params[P_CORE_PS]) != core_ps) begin
      $display("note: core period %0d ps, the run was generated for %0d ps", core_ps, params[P_CORE_PS]);
    end
    $display("run %s: %0d expected releases, %0d ring operations, ends at %0d ns", name, expect_count, ring_count,
             params[P_END_NS]);
  end

  // clocks; a timed event may slow the core clock for a while, every other time still counts in core_ps
  int clock_ps;

  longint last_fall = 0;
  longint falls = 0;

  always @(negedge core_clk) begin
    last_fall = $time;
    falls++;
  end

  initial begin
    core_clk = 1'b0;
    #1;
    #(clock_ps / 2 - 1);
    forever begin
      core_clk = 1'b1;
      #(clock_ps - clock_ps / 2);
      core_clk = 1'b0;
      #(clock_ps / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1200;
    forever begin
      ring_clk = 1'b1;
      #2500;
      ring_clk = 1'b0;
      #2500;
    end
  end

  // timebase: a value and a rate of 0 or 1 ns per ns from a set time
  logic [23:0] timebase_value;
  int timebase_rate;
  longint timebase_start;

  initial begin
    #1;
    timebase_value = params[P_TIMEBASE][23:0];
    timebase_rate = 0;
    timebase_start = 0;
  end

  function automatic logic [23:0] timebase_at(input longint t);
    if (timebase_rate == 0) begin
      return timebase_value;
    end
    return timebase_value + 24'((t - timebase_start) / 1000);
  endfunction

  initial begin
    timebase = '0;
  end

  // A jittered stretch takes the port's steps from a mask, one bit for each rising edge, for 32 edges from a
  // falling edge on. Stretches that follow each other on 32-edge boundaries join without a gap.
  logic [23:0] steps_value;
  logic [31:0] steps_mask;
  int steps_left = 0;

  always @(posedge core_clk) begin
    if (steps_left > 0) begin
      steps_value = steps_value + 24'(steps_mask[0]);
      steps_mask = steps_mask >> 1;
      steps_left--;
      timebase <= steps_value;
    end else begin
      timebase <= timebase_at($time);
    end
  end

  // the rising edge after which the port first showed each value, by its low 12 bits
  longint shown_edge [4096];
  logic [23:0] shown_value [4096];
  logic [23:0] shown_last = '0;

  always @(negedge core_clk) begin
    if (timebase !== shown_last) begin
      shown_edge[timebase[11:0]] = core_rise;
      shown_value[timebase[11:0]] = timebase;
      shown_last = timebase;
    end
  end

  // power-on reset, then resets and timebase changes at their times
  initial begin
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
    #1;
    #(longint'(params[P_POWER_ON_PS]) - 1);
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    ring_rst_n = 1'b1;
  end

  task automatic drive_resets(input logic [7:0] mask, input logic level);
    if (mask[0]) core_rst_n = level;
    for (int p = 0; p < 4; p++) begin
      if (mask[1 + p]) rx_rst_n[p] = level;
    end
    if (mask[5]) ring_rst_n = level;
  endtask

  task automatic pulse_reset(input logic [7:0] mask, input longint length);
    drive_resets(mask, 1'b0);
    #(length);
    drive_resets(mask, 1'b1);
  endtask

  // rising edges of the core and link clocks, for the first cycle in which a link may take a beat after a reset
  longint core_rise = 0;
  longint rx_rise [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) core_rise = $time;

  for (genvar p = 0; p < 4; p++) begin : g_rise
    always @(posedge rx_clk[p]) rx_rise[p] = $time;
  end

  // the first rising edge after t, or -1 when one falls on t itself, since the order of the two is then not defined
  function automatic longint core_edge_after(input longint t);
    longint since;
    since = t - core_rise;
    if (since % clock_ps == 0) return -1;
    return core_rise + (since / clock_ps + 1) * clock_ps;
  endfunction

  function automatic longint rx_edge_after(input int p, input longint t);
    longint period;
    longint since;
    period = longint'(params[P_LINK_PS + p]);
    since = t - rx_rise[p];
    if (t < 0 || since % period == 0) return -1;
    return rx_rise[p] + (since / period + 1) * period;
  endfunction

  // The link's core side samples rx_rst_n AND core_rst_n in the edge after the fall (a) and after the rise (d),
  // requests the receive side's reset two core edges after a, sees that side report it through the core edge
  // (c) that follows three link edges, and drops the request three core edges after the later of c and d. The
  // first beat taken is the one at the first link edge after that.
  function automatic longint link_confirm(input int p, input longint fall);
    longint a;
    longint b;
    a = core_edge_after(fall);
    b = a < 0 ? -1 : rx_edge_after(p, a + 2 * clock_ps);
    return b < 0 ? -1 : core_edge_after(b + 2 * longint'(params[P_LINK_PS + p]));
  endfunction

  function automatic longint link_first_edge(input int p, input longint confirm, input longint rise);
    longint d;
    d = core_edge_after(rise);
    if (confirm < 0 || d < 0) return -1;
    return rx_edge_after(p, (confirm > d ? confirm : d) + 3 * clock_ps);
  endfunction

  // A reset after which each link in probes offers its next cell in the first cycle at which it may take one, or
  // in the cycle before for the links in early. A pin edge that meets a clock edge leaves that cycle undefined,
  // so the pins wait half a core period then.
  task automatic first_beat_reset(input logic [7:0] mask, input longint length, input logic [3:0] probes,
                                  input logic [3:0] early);
    longint confirm [4];
    longint edge_ps [4];
    longint latest;
    int offered [4];
    bit defined;

    for (int attempt = 0; attempt < 4; attempt++) begin
      defined = 1'b1;
      for (int p = 0; p < 4; p++) begin
        confirm[p] = link_confirm(p, $time);
        if (probes[p] && (confirm[p] < 0 || rx_edge_after(p, confirm[p] + 3 * clock_ps) < 0)) defined = 1'b0;
      end
      if (defined) break;
      #(clock_ps / 2);
    end
    drive_resets(mask, 1'b0);
    #(length);

    for (int attempt = 0; attempt < 4; attempt++) begin
      defined = 1'b1;
      for (int p = 0; p < 4; p++) begin
        edge_ps[p] = link_first_edge(p, confirm[p], $time);
        if (probes[p] && edge_ps[p] < 0) defined = 1'b0;
      end
      if (defined) break;
      #(clock_ps / 2);
    end
    drive_resets(mask, 1'b1);
    if (!defined) begin
      fail("the first cycle after a reset stays undefined at every pin time tried");
      return;
    end

    latest = $time;
    for (int p = 0; p < 4; p++) begin
      if (!probes[p]) continue;
      offered[p] = probe_launched[p];
      probe_edge[p] = edge_ps[p] - (early[p] ? longint'(params[P_LINK_PS + p]) : 0);
      if (probe_edge[p] > latest) latest = probe_edge[p];
    end
    #(latest + 1 - $time);
    for (int p = 0; p < 4; p++) begin
      if (probes[p] && probe_launched[p] == offered[p]) begin
        fail($sformatf("link %0d had no cell ready for the edge at %0d ps after its reset", p, probe_edge[p]));
      end
    end
  endtask

  initial begin
    longint at;
    int kind;
    int link;
    wait (epoch >= 0);
    for (int i = 0; i < timed_count; i++) begin
      kind = int'(timed[i][71:64]);
      link = int'(timed[i][47:40]);
      if (kind == TIMED_RESET_LINK) begin
        wait (first_rise[link] >= 0);
        at = first_rise[link] + longint'(timed[i][127:96]) * longint'(params[P_LINK_PS + link]);
      end else begin
        at = epoch + longint'(timed[i][127:96]);
      end
      at += longint'($signed(timed[i][95:80]));
      if (at > $time) begin
        #(at - $time);
      end
      if (kind == TIMED_RESET || kind == TIMED_RESET_LINK) begin
        automatic logic [7:0] mask = timed[i][39:32];
        automatic longint length = longint'(timed[i][31:0]);
        fork
          pulse_reset(mask, length);
        join_none
      end else if (kind == TIMED_RESET_FIRST) begin
        automatic logic [7:0] mask = timed[i][39:32];
        automatic logic [3:0] probes = timed[i][43:40];
        automatic logic [3:0] early = timed[i][47:44];
        automatic longint length = longint'(timed[i][31:0]);
        fork
          first_beat_reset(mask, length, probes, early);
        join_none
      end else if (kind == TIMED_TIMEBASE) begin
        @(negedge core_clk);
        timebase_value = timed[i][55:32];
        timebase_rate = int'(timed[i][31:0]);
        timebase_start = $time;
      end else if (kind == TIMED_TIMEBASE_STEPS) begin
        @(negedge core_clk);
        steps_value = timed[i][55:32];
        steps_mask = timed[i][31:0];
        steps_left = 32;
      end else if (kind == TIMED_TEST_MODE) begin
        test_mode = timed[i][32];
      end else if (kind == TIMED_CORE_CLOCK) begin
        clock_ps = timed[i][31:0] == 0 ? core_ps : int'(timed[i][31:0]);
      end
    end
  end

  // credits per plane; outputs count once the power-on reset has reached the core from any start state
  int credits [4];
  bit monitoring;

  initial begin
    monitoring = 1'b0;
    for (int p = 0; p < 4; p++) credits[p] = 0;
    #10000;
    monitoring = 1'b1;
  end

  always @(negedge core_clk) begin
    if (monitoring) for (int p = 0; p < 4; p++) begin
      if (cr_return[p] === 1'b1) begin
        credits[p]++;
      end else if (cr_return[p] !== 1'b0 && core_rst_n === 1'b1 && $time > 100000) begin
        fail($sformatf("cr_return[%0d] is unknown", p));
      end
    end
  end

  // released words against the expected ones
  int conn_list [1024][$];
  int conn_position [1024];
  bit matched [MAX_EXPECT];
  int words;
  int late_seen;
  logic [23:0] sorted_due [256];
  bit sorted_seen [256];
  longint burst_first;
  longint burst_last;
  int burst_count;
  longint backlog_first;
  longint backlog_last;
  int backlog_count = 0;

  initial begin
    #1;
    words = 0;
    late_seen = 0;
    burst_count = 0;
    for (int c = 0; c < 1024; c++) conn_position[c] = 0;
    for (int g = 0; g < 256; g++) sorted_seen[g] = 1'b0;
    for (int i = 0; i < expect_count; i++) begin
      conn_list[int'(expect_table[i][233:224])].push_back(i);
      matched[i] = 1'b0;
    end
  end

  function automatic logic [31:0] field(input int i, input int word);
    return expect_table[i][32*word +: 32];
  endfunction

  task automatic match_word(input logic [9:0] conn, input logic [511:0] data, input longint t_cycle);
    int found;
    int position;
    int i;
    logic [31:0] tag;
    logic [31:0] flags;
    found = -1;
    position = conn_position[conn];
    for (int k = position; k < conn_list[conn].size(); k++) begin
      i = conn_list[conn][k];
      if (!matched[i] && data == payload(field(i, 5))) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      for (int k = 0; k < position; k++) begin
        i = conn_list[conn][k];
        if (!matched[i] && data == payload(field(i, 5))) begin
          fail($sformatf("conn %0d seq %0d released out of sequence order", conn, field(i, 6)));
          matched[i] = 1'b1;
          return;
        end
      end
      for (int k = 0; k < conn_list[conn].size(); k++) begin
        i = conn_list[conn][k];
        if (matched[i] && data == payload(field(i, 5))) begin
          fail($sformatf("conn %0d seq %0d released twice", conn, field(i, 6)));
          return;
        end
      end
      fail($sformatf("unexpected word on conn %0d (no expected cell has this payload)", conn));
      return;
    end
    for (int k = position; k < found; k++) begin
      i = conn_list[conn][k];
      if (!matched[i] && !field(i, 1)[EXPECT_OPTIONAL]) begin
        fail($sformatf("conn %0d seq %0d skipped: seq %0d released before it", conn, field(i, 6),
                       field(conn_list[conn][found], 6)));
        matched[i] = 1'b1;
      end
    end
    i = conn_list[conn][found];
    matched[i] = 1'b1;
    if (trace_out) begin
      $display("out %0d ps: conn %0d seq %0d due %0d window %0d to %0d ps", t_cycle, conn, field(i, 6), field(i, 4),
               field(i, 3), field(i, 2));
    end
    conn_position[conn] = found + 1;
    tag = field(i, 5);
    flags = field(i, 1);
    if (t_cycle < longint'(field(i, 3))) begin
      fail($sformatf("conn %0d seq %0d released at %0d ps, before its due time allows (%0d ps)", conn, field(i, 6),
                     t_cycle, field(i, 3)));
    end
    if (t_cycle > longint'(field(i, 2))) begin
      fail($sformatf("conn %0d seq %0d released at %0d ps, after the latest allowed %0d ps (due %0d)", conn,
                     field(i, 6), t_cycle, field(i, 2), field(i, 4)));
    end
    if (flags[EXPECT_PROMPT]) begin
      automatic logic [23:0] due = field(i, 4)[23:0];
      automatic longint cycles;
      if (shown_value[due[11:0]] !== due) begin
        fail($sformatf("conn %0d seq %0d released, but the timebase never showed its due time %0d", conn, field(i, 6),
                       due));
      end else begin
        cycles = (t_cycle + epoch - shown_edge[due[11:0]] + core_ps / 2) / core_ps;
        if (cycles < 7 || cycles > 8) begin
          fail({$sformatf("conn %0d seq %0d appeared %0d cycles after the timebase first showed its due time %0d,",
                          conn, field(i, 6), cycles, due), " where a lone cell appears after 7 or 8"});
        end
      end
    end
    if (flags[EXPECT_SORTED]) begin
      automatic int group = int'(field(i, 0)) & 255;
      automatic logic [23:0] due = field(i, 4)[23:0];
      if (sorted_seen[group] && $signed(due - sorted_due[group]) < 0) begin
        fail($sformatf("conn %0d seq %0d (due %0d) released after a younger cell (due %0d)", conn, field(i, 6), due,
                       sorted_due[group]));
      end
      sorted_seen[group] = 1'b1;
      sorted_due[group] = due;
    end
    if (flags[EXPECT_BACKLOG]) begin
      if (backlog_count == 0) backlog_first = t_cycle;
      backlog_last = t_cycle;
      backlog_count++;
    end
    if (flags[EXPECT_BURST]) begin
      if (burst_count == 0) burst_first = t_cycle;
      burst_last = t_cycle;
      burst_count++;
    end
  endtask

  // the core reset reaches the outputs through its two-flop synchronizer: they are 0 from the third rising edge
  // after core_rst_n falls until the second one after it rises
  int reset_edges = 0;
  int release_edges = 0;
  bit reset_cycle;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (release_edges > 0) reset_edges = 0;
      release_edges = 0;
      if (reset_edges < 3) reset_edges++;
    end else if (reset_edges > 0) begin
      release_edges++;
      if (release_edges > 2) begin
        reset_edges = 0;
        release_edges = 0;
      end
    end
    reset_cycle = reset_edges >= 3;
  end

  always @(negedge core_clk) begin
    if (reset_cycle && monitoring && (out_valid !== 1'b0 || cr_return !== 4'b0000)) begin
      fail($sformatf("out_valid %b, cr_return %b in a cycle of the core reset", out_valid, cr_return));
    end
  end

  always @(negedge core_clk) begin
    if (!monitoring) begin
    end else if (out_valid === 1'b1) begin
      words++;
      match_word(out_conn, out_data, longint'($time) - core_ps / 2 - epoch);
    end else if (out_valid !== 1'b0 && $time > 100000) begin
      fail("out_valid is unknown");
    end
  end

  // register ring: packets go out back to back, and their returns are matched in order
  localparam int RING_PENDING = 64;
  int ring_sent;
  int ring_returned;
  int ring_bytes;
  logic [7:0] ring_return [8];
  logic [15:0] pending_addr [RING_PENDING];
  bit pending_write [RING_PENDING];
  bit pending_optional [RING_PENDING];
  logic [31:0] pending_data [RING_PENDING];
  bit pending_done [RING_PENDING];
  bit pending_error [RING_PENDING];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    ring_sent = 0;
    ring_returned = 0;
    ring_bytes = 0;
  end

  initial trace_ring = $test$plusargs("trace_ring");
  initial trace_out = $test$plusargs("trace_out");

  always @(negedge ring_clk) begin
    if (trace_ring && (ring_in_valid || ring_out_valid === 1'b1)) begin
      $display("ring %0t ps: in %0d %02h out %0d %02h", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
  end

  always @(negedge ring_clk) begin
    automatic int slot;
    if (ring_rst_n !== 1'b1) begin
      ring_bytes = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_return[ring_bytes] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 8) begin
        ring_bytes = 0;
        if (ring_returned >= ring_sent) begin
          fail("ring returned a packet that was never sent");
        end else begin
          slot = ring_returned % RING_PENDING;
          pending_done[slot] = ring_return[0][6];
          pending_error[slot] = ring_return[0][5];
          pending_data[slot] = {ring_return[6], ring_return[5], ring_return[4], ring_return[3]};
          if ({ring_return[2], ring_return[1]} != pending_addr[slot] || ring_return[0][7] != pending_write[slot]) begin
            fail($sformatf("ring packet to 0x%03h came back changed", pending_addr[slot]));
          end
          if (!pending_optional[slot] && (!ring_return[0][6] || ring_return[0][5])) begin
            fail($sformatf("ring %s of 0x%03h came back with done %0d error %0d", pending_write[slot] ? "write" : "read",
                           pending_addr[slot], ring_return[0][6], ring_return[0][5]));
          end
          ring_returned++;
        end
      end
    end else if (ring_bytes != 0) begin
      fail("ring returned a packet with a gap");
      ring_bytes = 0;
    end
  end

  // the ring takes packets again four ring_clk periods after ring_rst_n rises; an early packet is dropped whole
  localparam longint RING_GUARD_PS = 20000;
  longint ring_release = 0;
  longint ring_start;

  always @(posedge ring_rst_n) begin
    ring_release = $time;
  end

  task automatic ring_send(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit optional,
                           output int id, input bit early = 1'b0);
    logic [7:0] bytes [8];
    bytes[0] = write ? 8'h80 : 8'h00;
    bytes[1] = addr[7:0];
    bytes[2] = addr[15:8];
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 8'h00;
    while (ring_sent - ring_returned >= RING_PENDING - 1) begin
      @(posedge ring_clk);
    end
    do begin
      @(posedge ring_clk);
      #1000;
    end while (!early && (ring_rst_n !== 1'b1 || $time - ring_release < RING_GUARD_PS));
    ring_start = $time;
    id = ring_sent;
    pending_addr[id % RING_PENDING] = addr;
    pending_write[id % RING_PENDING] = write;
    pending_optional[id % RING_PENDING] = optional;
    ring_sent++;
    // a ring reset ends the packet, since the ring starts again with byte 0 after it
    for (int b = 0; b < 8; b++) begin
      if (b > 0) begin
        @(posedge ring_clk);
        #1000;
      end
      if (ring_rst_n !== 1'b1) begin
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(posedge ring_clk);
    #1000;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // waits for a packet's return; an optional one may be lost to a ring reset
  task automatic ring_wait(input int id, output bit returned);
    int cycles;
    cycles = 0;
    while (ring_returned <= id && cycles < 16) begin
      @(posedge ring_clk);
      cycles++;
    end
    returned = ring_returned > id;
    if (!returned) begin
      if (pending_optional[id % RING_PENDING] && ring_sent == id + 1) begin
        ring_sent = id;
      end else begin
        fail($sformatf("ring packet to 0x%03h never came back", pending_addr[id % RING_PENDING]));
        ring_returned = ring_sent;
      end
    end
  endtask

  task automatic ring_drain();
    bit returned;
    if (ring_sent > ring_returned) begin
      ring_wait(ring_sent - 1, returned);
    end
  endtask

  task automatic ring_packet(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit optional,
                             output logic [31:0] read_data, output bit done, output bit error);
    int id;
    bit returned;
    ring_drain();
    ring_send(write, addr, data, optional, id);
    ring_wait(id, returned);
    done = returned && pending_done[id % RING_PENDING];
    error = returned && pending_error[id % RING_PENDING];
    read_data = returned ? pending_data[id % RING_PENDING] : 32'd0;
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data, input bit optional = 1'b0);
    logic [31:0] unused;
    bit done;
    bit error;
    int id;
    if (optional) begin
      ring_packet(1'b1, addr, data, optional, unused, done, error);
    end else begin
      ring_send(1'b1, addr, data, 1'b0, id);
    end
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data, input bit optional = 1'b0);
    bit done;
    bit error;
    ring_packet(1'b0, addr, 32'd0, optional, data, done, error);
  endtask

  // a read in the first ring cycle after a ring reset, inside the guard: it must be dropped whole, and the ring
  // must still be framed for the packets after it
  task automatic ring_early_read(input logic [15:0] addr);
    int id;
    bit returned;
    ring_drain();
    wait (ring_rst_n === 1'b1);
    ring_send(1'b0, addr, 32'd0, 1'b1, id, 1'b1);
    if (ring_start - ring_release > 6000) begin
      fail($sformatf("the packet meant for the first ring cycle after the reset started %0d ps after it",
                     ring_start - ring_release));
    end
    ring_wait(id, returned);
    if (returned) begin
      fail($sformatf("a ring packet to 0x%03h started %0d ps after the ring reset came back (done %0d)", addr,
                     ring_start - ring_release, pending_done[id % RING_PENDING]));
    end
  endtask

  task automatic ring_poll(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                           output logic [31:0] data);
    for (int attempt = 0; attempt < 30; attempt++) begin
      ring_read(addr, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("register 0x%03h never reached 0x%08h under mask 0x%08h (last 0x%08h)", addr, value, mask, data));
  endtask

  task automatic table_read(input logic [9:0] conn, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    ring_write(ADDR_TBL_ADDR, {22'd0, conn});
    ring_write(ADDR_TBL_CMD, 32'd1);
    ring_poll(ADDR_STATUS, 32'd0, 32'h1, status);
    ring_read(ADDR_TBL_LO, low);
    ring_read(ADDR_TBL_HI, high);
    entry = {high, low};
  endtask

  task automatic table_write(input logic [9:0] conn, input logic [63:0] entry, output bit refused);
    logic [31:0] status;
    ring_write(ADDR_TBL_ADDR, {22'd0, conn});
    ring_write(ADDR_TBL_LO, entry[31:0]);
    ring_write(ADDR_TBL_HI, entry[63:32]);
    ring_write(ADDR_TBL_CMD, 32'd2);
    ring_poll(ADDR_STATUS, 32'd0, 32'h1, status);
    refused = status[STATUS_REFUSED];
    if (refused) begin
      ring_write(ADDR_STATUS, 32'h2);
    end
  endtask

  task automatic table_op(input logic [9:0] conn, input logic [63:0] value, input logic [63:0] mask,
                          input logic [7:0] flags);
    logic [63:0] stored;
    logic [63:0] entry;
    bit refused;

    // The table's power-up contents are undefined, so a configured entry is read, written back disabled and
    // then written. The sequence is the same for every content, which keeps the epoch off the power-up state.
    table_read(conn, stored);
    if (flags[TABLE_PREPARE]) begin
      table_write(conn, stored & ~64'd1, refused);
      if (refused) begin
        fail($sformatf("disabling conn %0d (entry 0x%016h) was refused", conn, stored));
      end
    end
    entry = (stored & ~mask) | (value & mask);
    table_write(conn, entry, refused);
    if (refused != flags[TABLE_REFUSED]) begin
      fail($sformatf("table write of conn %0d (0x%016h over 0x%016h) was %s, expected %s", conn, entry, stored,
                     refused ? "refused" : "accepted", flags[TABLE_REFUSED] ? "refused" : "accepted"));
    end
  endtask

  // Configuration before the epoch sends its packets back to back, as the ring allows, and polls STATUS twelve
  // idle cycles after each table command rather than after the command's return. A write leaves TBL_ADDR and,
  // after a read, the data registers as the entry read, so the disabling write sends TBL_DATA_LO and the command
  // only. Packets that need the command to have ended follow its poll at once, and are sent again after a poll
  // that still finds it busy. Every power-up content of the table takes the same packets, so the epoch stays put.
  localparam int COMMAND_IDLE_CYCLES = 12;

  // The core clock runs at 4 ns, the scan shift rate, from the end of the power-on reset until the configuration
  // has ended, since the slice is idle then and its simulation costs a sixth of the core edges. The table's
  // handshake is asynchronous, and the table operations after the epoch run at the run's own period. Twelve idle
  // cycles are the fewest with which the first poll finds a command ended at 4 ns (two at 0.667 ns).
  localparam int CONFIG_CLOCK_PS = 4000;

  task automatic stream_send(input bit write, input logic [15:0] addr, input logic [31:0] data, output int id);
    logic [7:0] bytes [8];
    bytes[0] = write ? 8'h80 : 8'h00;
    bytes[1] = addr[7:0];
    bytes[2] = addr[15:8];
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    bytes[7] = 8'h00;
    id = ring_sent;
    pending_addr[id % RING_PENDING] = addr;
    pending_write[id % RING_PENDING] = write;
    pending_optional[id % RING_PENDING] = 1'b0;
    ring_sent++;
    for (int b = 0; b < 8; b++) begin
      @(posedge ring_clk);
      #1000;
      if (b == 0) ring_start = $time;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
  endtask

  task automatic stream_idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(posedge ring_clk);
      #1000;
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  task automatic stream_collect(input int id, output logic [31:0] data);
    bit returned;
    ring_wait(id, returned);
    data = returned ? pending_data[id % RING_PENDING] : 32'd0;
  endtask

  task automatic stream_command(input logic [31:0] command);
    int id;
    stream_send(1'b1, ADDR_TBL_CMD, command, id);
    stream_idle(COMMAND_IDLE_CYCLES);
  endtask

  task automatic stream_busy(input int attempt, input logic [31:0] status);
    if (attempt == 29) begin
      fail($sformatf("register 0x%03h never reached 0x%08h under mask 0x%08h (last 0x%08h)", ADDR_STATUS, 32'd0,
                     32'h1, status));
    end
  endtask

  // the last write's poll, collected once the next connection's TBL_ADDR has gone out
  int stream_status = -1;
  logic [9:0] stream_conn;
  logic [63:0] stream_entry;
  logic [63:0] stream_stored;
  logic [7:0] stream_flags;

  task automatic stream_settle(input bit idle);
    logic [31:0] status;
    bit refused;
    if (stream_status < 0) return;
    if (idle) stream_idle(1);
    stream_collect(stream_status, status);
    for (int attempt = 0; attempt < 30 && status[STATUS_BUSY]; attempt++) begin
      stream_send(1'b0, ADDR_STATUS, 32'd0, stream_status);
      stream_idle(1);
      stream_collect(stream_status, status);
      stream_busy(attempt, status);
    end
    stream_status = -1;
    refused = status[STATUS_REFUSED];
    if (refused) begin
      ring_write(ADDR_STATUS, 32'h2);
      ring_drain();
    end
    if (refused != stream_flags[TABLE_REFUSED]) begin
      fail($sformatf("table write of conn %0d (0x%016h over 0x%016h) was %s, expected %s", stream_conn, stream_entry,
                     stream_stored, refused ? string'("refused") : string'("accepted"),
                     stream_flags[TABLE_REFUSED] ? string'("refused") : string'("accepted")));
    end
  endtask

  // the table sequence of table_op with the flag TABLE_PREPARE
  task automatic configure(input logic [9:0] conn, input logic [63:0] value, input logic [63:0] mask,
                           input logic [7:0] flags);
    logic [31:0] status;
    logic [63:0] stored;
    logic [63:0] entry;
    int ids [3];
    if (stream_status < 0) ring_drain();
    stream_send(1'b1, ADDR_TBL_ADDR, {22'd0, conn}, ids[0]);
    stream_settle(1'b0);

    // read; the poll and the low word are back before the high word has gone out
    stream_command(32'd1);
    for (int attempt = 0; attempt < 30; attempt++) begin
      stream_send(1'b0, ADDR_STATUS, 32'd0, ids[0]);
      stream_send(1'b0, ADDR_TBL_LO, 32'd0, ids[1]);
      stream_send(1'b0, ADDR_TBL_HI, 32'd0, ids[2]);
      stream_collect(ids[0], status);
      stream_collect(ids[1], stored[31:0]);
      if (!status[STATUS_BUSY]) break;
      stream_busy(attempt, status);
    end

    // disabling write, with the new entry's data behind its poll
    stream_send(1'b1, ADDR_TBL_LO, stored[31:0] & ~32'd1, ids[0]);
    stream_command(32'd2);
    stream_collect(ids[2], stored[63:32]);
    entry = (stored & ~mask) | (value & mask);
    for (int attempt = 0; attempt < 30; attempt++) begin
      stream_send(1'b0, ADDR_STATUS, 32'd0, ids[0]);
      stream_send(1'b1, ADDR_TBL_LO, entry[31:0], ids[1]);
      stream_send(1'b1, ADDR_TBL_HI, entry[63:32], ids[2]);
      stream_collect(ids[0], status);
      if (!status[STATUS_BUSY]) break;
      stream_busy(attempt, status);
    end
    if (status[STATUS_REFUSED]) begin
      fail($sformatf("disabling conn %0d (entry 0x%016h) was refused", conn, stored));
      stream_idle(1);
      ring_write(ADDR_STATUS, 32'h2);
      ring_drain();
    end

    // write
    stream_command(32'd2);
    stream_send(1'b0, ADDR_STATUS, 32'd0, stream_status);
    stream_conn = conn;
    stream_entry = entry;
    stream_stored = stored;
    stream_flags = flags;
  endtask

  int table_writes_whole = 0;
  bit sweep_known = 1'b0;
  logic [9:0] sweep_conn;
  logic [63:0] sweep_entry;

  // a table write whose handshake meets a ring or a core reset: the entry must end old or new, never mixed
  task automatic table_write_reset(input logic [9:0] conn, input logic [63:0] entry, input int delay_cycles,
                                   input longint length, input bit core = 1'b0);
    logic [63:0] previous;
    logic [63:0] after;
    logic [31:0] status;
    int id;
    bit returned;
    if (sweep_known && sweep_conn == conn) begin
      previous = sweep_entry;
    end else begin
      table_read(conn, previous);
    end
    ring_write(ADDR_TBL_ADDR, {22'd0, conn});
    ring_write(ADDR_TBL_LO, entry[31:0]);
    ring_write(ADDR_TBL_HI, entry[63:32]);
    ring_drain();
    fork
      ring_send(1'b1, ADDR_TBL_CMD, 32'd2, 1'b1, id);
      begin
        repeat (delay_cycles) @(posedge ring_clk);
        #2000;
        if (core) core_rst_n = 1'b0;
        else ring_rst_n = 1'b0;
        #(length);
        if (core) core_rst_n = 1'b1;
        else ring_rst_n = 1'b1;
      end
    join
    ring_wait(id, returned);
    ring_read(ADDR_STATUS, status);
    ring_write(ADDR_CTRL, 32'd1);
    ring_poll(ADDR_STATUS, 32'd0, 32'h1, status);
    if (status[STATUS_REFUSED]) begin
      fail($sformatf("the refused flag survived a %s reset", core ? "core" : "ring"));
    end
    table_read(conn, after);
    if (after != previous && after != entry) begin
      fail($sformatf("%s reset %0d cycles into a table write left conn %0d at 0x%016h (old 0x%016h, new 0x%016h)",
                     core ? "core" : "ring", delay_cycles, conn, after, previous, entry));
    end
    table_writes_whole += (after == entry) ? 1 : 0;
    sweep_known = 1'b1;
    sweep_conn = conn;
    sweep_entry = after;
  endtask

  // an entry read back after a write that kept base, size and offset, which must have taken its enable bit and
  // nothing else
  task automatic write_back_check(input logic [9:0] conn, input logic [63:0] value);
    logic [63:0] entry;
    table_read(conn, entry);
    if (entry[31:16] != value[31:16]) begin
      fail({$sformatf("conn %0d reads expected %0d, not %0d, after its entry as read before a release was written back: ",
                      conn, entry[31:16], value[31:16]),
            "a write that keeps base, size and offset must take only its enable bit"});
    end else if (entry != value) begin
      fail($sformatf("conn %0d reads 0x%016h, expected 0x%016h, after its entry read before a release was written back",
                     conn, entry, value));
    end
  endtask

  // the same after a write that met the cache fill of its connection, from the low word alone, which holds the
  // enable bit and the expected number; TBL_ADDR holds the connection already
  task automatic fill_check(input logic [9:0] conn, input logic [63:0] value);
    logic [31:0] low;
    logic [31:0] status;
    ring_write(ADDR_TBL_CMD, 32'd1);
    ring_poll(ADDR_STATUS, 32'd0, 32'h1, status);
    ring_read(ADDR_TBL_LO, low);
    if (low[0] != value[0]) begin
      fail({$sformatf("conn %0d reads enable %0d after its cell left, though %0d was written as its entry was loaded ",
                      conn, low[0], value[0]),
            "into the cache: a write that keeps base, size and offset must take its enable bit"});
    end else if (low != value[31:0]) begin
      fail($sformatf("conn %0d reads 0x%08h after an enable write that met its cache fill, expected 0x%08h", conn, low,
                     value[31:0]));
    end
  endtask

  // counters and bench quantities against the model's ranges
  task automatic checkpoint(input int group);
    logic [31:0] counter [COUNTERS];
    longint quantity [QUANTITIES];
    logic [63:0] positive;
    logic [63:0] negative;
    longint sum;
    longint low;
    longint high;
    logic [31:0] status;
    for (int q = 0; q < QUANTITIES; q++) quantity[q] = 0;
    ring_poll(ADDR_STATUS, 32'd0, 32'h8, status);
    ring_write(ADDR_SNAP, 32'd1);
    for (int p = 0; p < 4; p++) begin
      quantity[32 + p] = credits[p];
      quantity[40 + p] = launched[p];
    end
    quantity[36] = words;
    quantity[38] = table_writes_whole;
    ring_poll(ADDR_STATUS, 32'd0, 32'h8, status);

    // the counter reads go out with no idle cycle between them and their returns are collected after
    begin
      int ids [COUNTERS];
      bit returned;
      for (int c = 0; c < COUNTERS; c++) begin
        stream_send(1'b0, ADDR_COUNTER + 16'(4 * c), 32'd0, ids[c]);
      end
      stream_idle(1);
      for (int c = 0; c < COUNTERS; c++) begin
        ring_wait(ids[c], returned);
        counter[c] = pending_data[ids[c] % RING_PENDING];
        quantity[c] = longint'(counter[c]);
      end
    end
    for (int i = 0; i < check_count; i++) begin
      if (int'(checks[i][63:32]) != group) continue;
      positive = checks[i][255:192];
      negative = checks[i][191:128];
      low = longint'($signed(checks[i][127:96]));
      high = longint'($signed(checks[i][95:64]));
      sum = 0;
      for (int q = 0; q < QUANTITIES; q++) begin
        if (positive[q]) sum += quantity[q];
        if (negative[q]) sum -= quantity[q];
      end
      if (sum < low || sum > high) begin
        fail($sformatf("check %0d (tests/cases/%s/checks.txt) at checkpoint %0d: %0d, expected %0d to %0d",
                       checks[i][31:0], name, group, sum, low, high), 1'b1);
      end
    end
    $display("checkpoint %0d at %0t ps: released %0d, late %0d, missing %0d, credits %0d %0d %0d %0d", group, $time,
             counter[4], counter[13], counter[11], credits[0], credits[1], credits[2], credits[3]);
  endtask

  task automatic finish_run();
    int missed;
    real figure;
    real worst;
    if (finished) return;
    ring_drain();
    missed = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (!matched[i] && !field(i, 1)[EXPECT_OPTIONAL]) begin
        missed++;
        if (missed <= 5) begin
          fail($sformatf("conn %0d seq %0d (due %0d) never released", field(i, 7), field(i, 6), field(i, 4)));
        end
      end
    end
    if (missed > 5) begin
      fail($sformatf("%0d expected cells never released", missed));
    end
    if (params[P_FIGURES][1]) begin
      if (burst_count < 2) begin
        fail("the release burst was not seen");
      end else begin
        figure = real'(burst_last - burst_first) / real'(core_ps) / real'(burst_count - 1);
        $display("FIGURE playout_cycles_per_cell %0.3f", figure);
      end
    end
    if (params[P_BACKLOG_SLOTS] != 0 && backlog_count >= 2 &&
        backlog_last - backlog_first > longint'(params[P_BACKLOG_SLOTS] - 1) * 2 * core_ps) begin
      fail({$sformatf("the backlog of %0d due cells took %0d cycles from its first release to its last,", backlog_count,
                      (backlog_last - backlog_first) / core_ps),
            $sformatf(" where due cells leave one every two cycles (%0d slots)", params[P_BACKLOG_SLOTS])});
    end
    // cycles of the measured line-rate cells over the cells the link took, every credit missing counted lost
    if (params[P_FIGURES][0]) begin
      worst = 0.0;
      for (int p = 0; p < 4; p++) begin
        automatic int taken = measured[p] - (launched[p] - credits[p]);
        if (taken < 2) begin
          fail($sformatf("link %0d took %0d of its %0d measured cells", p, taken, measured[p]));
        end else begin
          figure = real'(last_cycle[p] - first_cycle[p]) / real'(taken - 1);
          if (figure > worst) worst = figure;
        end
      end
      $display("FIGURE link_cycles_per_cell %0.3f", worst);
    end
    error_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, name);
    end
    finished = 1'b1;
    $finish;
  endtask

  // ring operations in order, each no earlier than its time
  initial begin
    logic [255:0] op;
    int kind;
    logic [7:0] flags;
    logic [15:0] addr;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] expect_value;
    logic [31:0] read_data;
    logic [63:0] entry;
    longint at;
    longint behind;
    #2;
    #(longint'(params[P_POWER_ON_PS]) + 100000);
    clock_ps = CONFIG_CLOCK_PS;
    for (int i = 0; i < ring_count; i++) begin
      op = ring_ops[i];
      at = (epoch < 0 ? 0 : epoch) + longint'(op[255:224]) * 1000;
      kind = int'(op[223:216]);
      flags = op[215:208];
      addr = op[207:192];
      data = op[191:128];
      mask = op[127:64];
      expect_value = op[63:0];
      behind = $time - at;
      if (kind != RING_TABLE || epoch >= 0 || !flags[TABLE_PREPARE]) begin
        stream_settle(1'b1);
      end
      if (at > $time) begin
        #(at - $time);
      end
      case (kind)
        RING_WRITE: ring_write(addr, data[31:0], flags[RING_OPTIONAL]);
        RING_READ: begin
          if (flags[RING_EARLY]) begin
            ring_early_read(addr);
            continue;
          end
          ring_read(addr, read_data, flags[RING_OPTIONAL]);
          if ((read_data & mask[31:0]) != (expect_value[31:0] & mask[31:0])) begin
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, read_data,
                           expect_value[31:0], mask[31:0]));
          end
        end
        RING_POLL: ring_poll(addr, expect_value[31:0], mask[31:0], read_data);
        RING_TABLE: begin
          if (epoch < 0 && flags[TABLE_PREPARE]) configure(addr[9:0], data, mask, flags);
          else table_op(addr[9:0], data, mask, flags);
        end
        RING_TABLE_CHECK: begin
          table_read(addr[9:0], entry);
          if ((entry & mask) != (data & mask)) begin
            fail($sformatf("table entry of conn %0d is 0x%016h, expected 0x%016h under mask 0x%016h", addr[9:0], entry,
                           data, mask));
          end
        end
        RING_CHECKPOINT: checkpoint(int'(addr));
        RING_WAIT: begin
          if (behind > 0) begin
            fail($sformatf("ring work overran its schedule by %0d ns", behind / 1000));
          end
        end
        RING_END: finish_run();
        RING_TABLE_RESET: table_write_reset(addr[9:0], data, int'(expect_value[15:0]),
                                            longint'(expect_value[63:32]), flags[RESET_CORE]);
        RING_EPOCH: begin
          int epoch_us;
          ring_drain();

          // back to the run's period, which holds from the second falling edge on
          clock_ps = core_ps;
          repeat (2) @(negedge core_clk);
          #1;
          at = (($time + 100000) / 100000 + 1) * 100000;
          // +epoch_us=N moves the epoch later, to N us, so that a run can be repeated at other phases
          if ($value$plusargs("epoch_us=%d", epoch_us)) begin
            if (longint'(epoch_us) * 1000000 < at) begin
              fail($sformatf("+epoch_us=%0d is before the configuration ends (%0d us)", epoch_us, at / 1000000));
            end else begin
              at = longint'(epoch_us) * 1000000;
            end
          end
          // The epoch is the first falling core edge after at, announced to the links that pin their phases to
          // it. A pinned run also keeps the count of falling edges even or odd, which sets the phase of the
          // core's two-cycle slots.
          begin
            longint edges;
            edges = (at - last_fall + clock_ps - 1) / clock_ps;
            if (params[P_PINNED] != 0 && (falls + edges) % 2 != longint'(params[P_PIN_EDGE] % 2)) edges++;
            epoch_next = last_fall + edges * clock_ps;
          end
          epoch_after = at;
          if (params[P_PINNED] != 0) begin
            #(epoch_next - clock_ps / 2 - $time);
          end else begin
            #(at - $time);
          end
          @(negedge core_clk);
          timebase_start = $time;
          timebase_rate = 1;
          epoch = $time;
          $display("epoch at %0t ps", $time);
          if (epoch != epoch_next) begin
            fail($sformatf("the epoch came at %0t ps, announced for %0t ps", epoch, epoch_next));
          end
        end
        RING_WRITE_BACK_CHECK: write_back_check(addr[9:0], data);
        RING_FILL_CHECK: fill_check(addr[9:0], data);
        default: fail($sformatf("unknown ring operation %0d", kind));
      endcase
    end
    finish_run();
  end

  // watchdog
  initial begin
    fork
      wait (epoch >= 0);
      #400000000;
    join_any
    if (epoch >= 0) begin
      #(longint'(params[P_WATCHDOG_NS]) * 1000);
    end
    if (!finished) begin
      error_summary();
      $display("BENCH FAIL: watchdog at %0t ps in run %s", $time, name);
      finished = 1'b1;
    end
    $finish;
  end

endmodule
