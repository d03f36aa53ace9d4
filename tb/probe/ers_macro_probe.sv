// bound into the slice's testbench: accesses of one table macro by kind, cache entry states, restarts that find
// their connection cached, and the lateness of release decisions, from the first cell taken to the last release
module ers_macro_probe;

  localparam int KINDS = 15;
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int FILL = 2;
  localparam int WRITE_BACK = 3;
  localparam int IDLE = 4;
  localparam int IDLE_ODD = 5;
  localparam int IDLE_WAITING = 6;
  localparam int IDLE_CANDIDATE = 7;
  localparam int IDLE_MISS = 8;
  localparam int FILL_WAITING = 9;
  localparam int WRITE_BACK_WAITING = 10;
  localparam int MISS_NO_VICTIM = 11;
  localparam int MISS_NO_FILL = 12;
  localparam int CYCLES = 13;
  localparam int DIRTY_WAITING = 14;

  int hot;
  bit started = 1'b0;
  longint count [KINDS];
  longint at_take [KINDS];
  longint at_release [KINDS];
  longint states [4];
  longint buffered = 0;
  longint buffered_at_release = 0;
  int buffered_most = 0;
  longint states_at_release [4];
  int most [4];
  int restarts = 0;
  int restarts_cached = 0;
  int restarts_idle = 0;
  int restart_writes_idle = 0;
  int releases = 0;
  int decisions = 0;
  int late_decisions = 0;
  int late_counted = 0;
  int latest = -1000;
  int drops_beyond = 0;
  int drops_late = 0;
  int frame_errors = 0;
  logic [23:0] now_before;

  initial begin
    if (!$value$plusargs("probe_macro=%d", hot)) hot = 0;
    for (int k = 0; k < KINDS; k++) count[k] = 0;
    for (int s = 0; s < 4; s++) begin
      states[s] = 0;
      most[s] = 0;
    end
  end

  function automatic bit on_hot(input logic [9:0] conn);
    return conn[1:0] == 2'(hot);
  endfunction

  always @(posedge ers_slice_tb.dut.core_clk) begin
    automatic bit read;
    automatic bit write;
    automatic bit fill;
    automatic bit write_back;
    automatic bit candidate;
    automatic bit miss;
    automatic int referenced;
    automatic int clean;
    automatic int dirty;
    automatic int empty;
    now_before <= ers_slice_tb.dut.now;
    if (ers_slice_tb.epoch >= 0 && (|ers_slice_tb.dut.u_classifier.cls_take)) started = 1'b1;
    if (started) begin
      read = ers_slice_tb.dut.u_table.read_request && ers_slice_tb.dut.u_table.read_grant &&
             on_hot(ers_slice_tb.dut.u_table.read_conn);
      write = ers_slice_tb.dut.u_table.write_entry[hot];
      fill = ers_slice_tb.dut.u_table.fill_grant && on_hot(ers_slice_tb.dut.u_table.fill_conn);
      write_back = ers_slice_tb.dut.u_table.wb_grant && on_hot(ers_slice_tb.dut.u_table.wb_conn);
      count[CYCLES]++;
      count[READ] += read;
      count[WRITE] += write;
      count[FILL] += fill;
      count[WRITE_BACK] += write_back;

      // a fill or write-back that waits, and demand that has not reached the table's arbitration yet
      candidate = 1'b0;
      referenced = 0;
      clean = 0;
      dirty = 0;
      empty = 0;
      for (int i = 0; i < 32; i++) begin
        automatic bit valid = ers_slice_tb.dut.u_cache.cache_valid[i];
        automatic bit filling = ers_slice_tb.dut.u_cache.filling[i];
        automatic bit is_dirty = ers_slice_tb.dut.u_cache.dirty[i];
        automatic bit idle = ers_slice_tb.dut.u_cache.refcount[i] == 0;
        if (valid && is_dirty && idle && on_hot(ers_slice_tb.dut.u_cache.cache_conn[i])) candidate = 1'b1;
        if (!valid && !filling) empty++;
        else if (filling || !idle) referenced++;
        else if (is_dirty) dirty++;
        else clean++;
      end
`ifdef PROBE_BUFFER
      begin
        automatic int held = $countones(ers_slice_tb.dut.u_cache.buffer_valid);
        buffered += held;
        if (held > buffered_most) buffered_most = held;
      end
`endif
      states[0] += referenced;
      states[1] += clean;
      states[2] += dirty;
      states[3] += empty;
      if (referenced > most[0]) most[0] = referenced;
      if (clean > most[1]) most[1] = clean;
      if (dirty > most[2]) most[2] = dirty;
      if (empty > most[3]) most[3] = empty;
      miss = (ers_slice_tb.dut.u_cache.miss_q && !ers_slice_tb.dut.u_cache.allocate &&
              on_hot(ers_slice_tb.dut.u_cache.miss_conn)) ||
             (ers_slice_tb.dut.u_cache.acq_valid && (ers_slice_tb.dut.u_cache.present == '0) &&
              on_hot(ers_slice_tb.dut.u_cache.acq_conn));
      if (ers_slice_tb.dut.u_cache.fill_request && !ers_slice_tb.dut.u_cache.fill_grant) count[FILL_WAITING]++;
      if (ers_slice_tb.dut.u_cache.wb_request && !ers_slice_tb.dut.u_cache.wb_grant) count[WRITE_BACK_WAITING]++;
      if (candidate) count[DIRTY_WAITING]++;
      if (ers_slice_tb.dut.u_cache.miss_q && !ers_slice_tb.dut.u_cache.victim_valid) count[MISS_NO_VICTIM]++;
      if (ers_slice_tb.dut.u_cache.miss_q && ers_slice_tb.dut.u_cache.victim_valid &&
          !ers_slice_tb.dut.u_cache.allocate) count[MISS_NO_FILL]++;
      if (!(read || write || fill || write_back)) begin
        count[IDLE]++;
        if (ers_slice_tb.dut.u_classifier.phase) count[IDLE_ODD]++;
        if ((ers_slice_tb.dut.u_table.fill_request && on_hot(ers_slice_tb.dut.u_table.fill_conn)) ||
            (ers_slice_tb.dut.u_table.wb_request && on_hot(ers_slice_tb.dut.u_table.wb_conn))) count[IDLE_WAITING]++;
        if (candidate) count[IDLE_CANDIDATE]++;
        if (miss) count[IDLE_MISS]++;
      end

      // restarts, and whether the classifier's write finds its connection in the cache
      if (ers_slice_tb.dut.u_classifier.count_restart) begin
        restarts++;
        if (ers_slice_tb.dut.u_classifier.o_hot != '0) restarts_cached++;
      end
      if (ers_slice_tb.dut.u_cache.entry_write) begin
        for (int i = 0; i < 32; i++) begin
          if (ers_slice_tb.dut.u_cache.cache_valid[i] &&
              ers_slice_tb.dut.u_cache.cache_conn[i] == ers_slice_tb.dut.u_cache.entry_write_conn) begin
            restarts_idle++;
            if (ers_slice_tb.dut.u_cache.refcount[i] == 0) restart_writes_idle++;
          end
        end
      end
      drops_beyond += ers_slice_tb.dut.u_classifier.count_drop[4];
      drops_late += ers_slice_tb.dut.u_classifier.count_drop[5];
      for (int l = 0; l < 4; l++) frame_errors += ers_slice_tb.dut.frame_error[l];

      // decisions against their due times, with the timebase of the decision cycle
      if (ers_slice_tb.dut.u_sched.u_release.rel_valid) begin
        for (int j = 0; j < 32; j++) begin
          if (ers_slice_tb.dut.u_sched.u_release.e_onehot[j]) begin
            automatic int lateness = int'($signed(now_before - ers_slice_tb.dut.u_sched.u_near.entry_due[j]));
            decisions++;
            if (lateness >= 2) late_decisions++;
            if (lateness > latest) latest = lateness;
          end
        end
      end
      late_counted += ers_slice_tb.dut.u_sched.u_release.cnt_late_release;
      if (|ers_slice_tb.dut.u_classifier.cls_take) begin
        for (int k = 0; k < KINDS; k++) at_take[k] = count[k];
      end
      if (ers_slice_tb.dut.out_valid) begin
        releases++;
        for (int k = 0; k < KINDS; k++) at_release[k] = count[k];
        for (int s = 0; s < 4; s++) states_at_release[s] = states[s];
        buffered_at_release = buffered;
      end
    end
  end

  function automatic string per_slot(input longint value, input longint cycles);
    return $sformatf("%0d (%0.3f/slot)", value, 2.0 * real'(value) / real'(cycles));
  endfunction

  task automatic report(input string span, input longint totals [KINDS]);
    $display("PROBE %s: %0d slots, macro %0d: read %s, write %s, fill %s, write-back %s, idle %s of which odd %0d",
             span, totals[CYCLES] / 2, hot, per_slot(totals[READ], totals[CYCLES]),
             per_slot(totals[WRITE], totals[CYCLES]), per_slot(totals[FILL], totals[CYCLES]),
             per_slot(totals[WRITE_BACK], totals[CYCLES]), per_slot(totals[IDLE], totals[CYCLES]), totals[IDLE_ODD]);
    $display("PROBE %s: idle with a request waiting %0d, with a dirty idle entry of the macro %0d, with a miss of the macro pending %0d",
             span, totals[IDLE_WAITING], totals[IDLE_CANDIDATE], totals[IDLE_MISS]);
    $display("PROBE %s: fill waiting %0d cycles, write-back waiting %0d, dirty idle entry present %0d, miss without victim %0d, miss without fill %0d",
             span, totals[FILL_WAITING], totals[WRITE_BACK_WAITING], totals[DIRTY_WAITING], totals[MISS_NO_VICTIM],
             totals[MISS_NO_FILL]);
  endtask

  final begin
    report("arrivals", at_take);
    report("burst", at_release);
    $display("PROBE cache entries, mean over the burst: referenced %0.1f, idle clean %0.1f, idle dirty %0.1f, empty %0.1f; most %0d %0d %0d %0d",
             real'(states_at_release[0]) / real'(at_release[CYCLES]),
             real'(states_at_release[1]) / real'(at_release[CYCLES]),
             real'(states_at_release[2]) / real'(at_release[CYCLES]),
             real'(states_at_release[3]) / real'(at_release[CYCLES]), most[0], most[1], most[2], most[3]);
    $display("PROBE write-back buffer, mean over the burst: %0.1f; most %0d",
             real'(buffered_at_release) / real'(at_release[CYCLES]), buffered_most);
    $display("PROBE restarts %0d, cached at classification %0d, writes meeting a valid entry %0d (no reference %0d)",
             restarts, restarts_cached, restarts_idle, restart_writes_idle);
    $display("PROBE releases %0d, decisions %0d, decided 2 ns or more late %0d, latest %0d ns, counted late %0d",
             releases, decisions, late_decisions, latest, late_counted);
    $display("PROBE drops beyond %0d, late %0d, frame errors %0d", drops_beyond, drops_late, frame_errors);
  end

endmodule

bind ers_slice_tb ers_macro_probe u_macro_probe ();
