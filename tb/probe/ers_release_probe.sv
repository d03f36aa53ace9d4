// bound into the slice's testbench: drives the timebase in a pattern after the epoch and reports, for each
// released cell, the cycles from the first cycle in which the timebase port shows its due time to out_valid
module ers_release_probe;

  string pattern;
  int seed;
  int cycle = 0;
  int step_cycle;
  int step_count;
  logic [23:0] value;
  bit enabled;
  bit driving = 1'b0;

  initial begin
    enabled = $value$plusargs("lone_pattern=%s", pattern);
    if (!$value$plusargs("lone_seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // step k of the real-time pattern comes in cycle floor(1.5 k); jitter moves each by up to one cycle either way
  function automatic int nominal(input int k);
    return (3 * k) / 2;
  endfunction

  function automatic int next_step(input int k, input int previous);
    int choice;
    int at;
    if (pattern == "every") return previous + 1;
    if (pattern == "third") return previous + 3;
    if (pattern == "real") return nominal(k);
    if (pattern == "random") begin
      at = previous + 1;
      while ($urandom_range(2) == 0) at++;
      return at;
    end
    forever begin
      choice = int'($urandom_range(2)) - 1;
      at = nominal(k) + choice;
      if (at > previous) return at;
    end
  endfunction

  always @(negedge ers_slice_tb.core_clk) begin
    if (enabled && ers_slice_tb.epoch >= 0) begin
      if (!driving) begin
        driving = 1'b1;
        value = ers_slice_tb.timebase;
        step_count = 1;
        step_cycle = next_step(1, 0);
        cycle = 0;
      end
      cycle++;
      if (cycle == step_cycle) begin
        value++;
        step_count++;
        step_cycle = next_step(step_count, step_cycle);
      end
      ers_slice_tb.timebase_rate = 0;
      ers_slice_tb.timebase_value = value;
    end
  end

  // first cycle of each timebase value at the port, the port's value in each cycle, and the due time of each
  // release command
  int core = 0;
  int first_seen [int];
  int port_at [int];
  int due_queue [$];
  int rel_queue [$];
  int conn_queue [$];
  int latency_count [int];

  always @(posedge ers_slice_tb.core_clk) core <= core + 1;

  always @(negedge ers_slice_tb.core_clk) begin
    if (driving) begin
      if (!first_seen.exists(int'(ers_slice_tb.timebase))) first_seen[int'(ers_slice_tb.timebase)] = core;
      port_at[core] = int'(ers_slice_tb.timebase);
      if (ers_slice_tb.dut.u_sched.u_release.rel_valid) begin
        for (int j = 0; j < 32; j++) begin
          if (ers_slice_tb.dut.u_sched.u_release.e_onehot[j]) begin
            due_queue.push_back(int'(ers_slice_tb.dut.u_sched.u_near.entry_due[j]));
            rel_queue.push_back(core);
            conn_queue.push_back(int'(ers_slice_tb.dut.u_sched.u_near.entry_conn[j]));
          end
        end
      end
      if (ers_slice_tb.out_valid === 1'b1 && due_queue.size() > 0) begin
        automatic int due = due_queue.pop_front();
        automatic int rel = rel_queue.pop_front();
        automatic int conn = conn_queue.pop_front();
        automatic int n = first_seen.exists(due) ? first_seen[due] : -1;
        automatic string around = "";
        for (int c = n - 4; c <= n + 6; c++) begin
          around = {around, $sformatf(" %0d", port_at.exists(c) ? port_at[c] - due : 999)};
        end
        $display("LONE conn %0d due %0d n %0d out %0d latency %0d release %0d timebase-due n-4..n+6:%s", conn, due,
                 n, core, core - n, core - rel, around);
        latency_count[core - n] = latency_count.exists(core - n) ? latency_count[core - n] + 1 : 1;
      end
    end
  end

  final begin
    foreach (latency_count[l]) $display("LONE SUMMARY %s latency %0d cells %0d", pattern, l, latency_count[l]);
  end

endmodule

bind ers_slice_tb ers_release_probe u_release_probe ();
