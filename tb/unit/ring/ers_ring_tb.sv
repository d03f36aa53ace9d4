`timescale 1ns / 1ps

module ers_ring_tb;
  import ers_pkg::*;

  localparam realtime RING_PERIOD = 5.0;
  localparam realtime CORE_PERIOD = 0.6667;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic rst;
  logic cfg_enable;
  logic treq_valid;
  logic treq_write;
  logic [CONN_W-1:0] treq_conn;
  logic [ENTRY_W-1:0] treq_wdata;
  logic tack = 1'b0;
  logic [ENTRY_W-1:0] tack_data = '0;
  logic tack_refused = 1'b0;
  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] cnt_inc = '0;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // the top's synchronized core reset
  logic [1:0] core_sync = '0;

  always @(posedge core_clk) begin
    core_sync <= {core_sync[0], core_rst_n};
  end

  assign rst = !core_sync[1];

  ers_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rst            (rst),
    .test_mode      (1'b0),
    .cfg_enable     (cfg_enable),
    .treq_valid     (treq_valid),
    .treq_write     (treq_write),
    .treq_conn      (treq_conn),
    .treq_wdata     (treq_wdata),
    .tack           (tack),
    .tack_data      (tack_data),
    .tack_refused   (tack_refused),
    .cnt_inc        (cnt_inc)
  );

  int unsigned passed = 0;
  int unsigned failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  // returned packets
  logic [63:0] returned[$];
  logic [63:0] assembling;
  int          returned_bytes = 0;
  int          valid_in_reset = 0;
  int          reset_edges = 0;
  bit          cut_packets = 0;

  // a packet cut by a ring reset is lost, and the next one starts at byte 0
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      returned_bytes = 0;
      returned.delete();
    end else if (ring_out_valid) begin
      assembling[8 * returned_bytes +: 8] = ring_out_data;
      returned_bytes++;
      if (returned_bytes == 8) begin
        returned.push_back(assembling);
        returned_bytes = 0;
      end
    end else if (returned_bytes != 0 && !cut_packets) begin
      check(0, $sformatf("ring returned a packet with a gap after %0d bytes", returned_bytes));
      returned_bytes = 0;
    end
    // the reset takes effect through two synchronizer flops
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 3 && ring_out_valid) begin
      valid_in_reset++;
    end
  end

  int latency;

  task automatic send_packet(input logic [63:0] packet);
    for (int k = 0; k < 8; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[8 * k +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [7:0] command, output logic [31:0] value);
    logic [63:0] packet;
    realtime     sent;
    packet = {8'h00, data, addr, write, 7'd0};
    sent = $realtime;
    send_packet(packet);
    for (int k = 0; k < 20 && returned.size() == 0; k++) begin
      @(posedge ring_clk);
    end
    if (returned.size() == 0) begin
      command = 8'hFF;
      value = '0;
      check(0, $sformatf("packet to %h never came back", addr));
    end else begin
      packet = returned.pop_front();
      command = packet[7:0];
      value = packet[55:24];
      check(packet[23:8] == addr, $sformatf("address %h came back as %h", addr, packet[23:8]));
      if (write || !command[6] || command[5]) begin
        check(packet[55:24] == data, $sformatf("data of %h changed to %h", addr, packet[55:24]));
      end
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input bit want_error);
    logic [7:0]  command;
    logic [31:0] value;
    access(1, addr, data, command, value);
    check(command[6] && command[5] == want_error,
          $sformatf("write %h: command %h, error expected %0d", addr, command, want_error));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] command;
    access(0, addr, 32'hDEAD_BEEF, command, value);
    check(command[6] && !command[5], $sformatf("read %h: command %h", addr, command));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    check(value == want, $sformatf("%s: %h read %h, expected %h", what, addr, value, want));
  endtask

  // table responder: one access per request, answered after a few cycles, with the write made
  // whole at the acknowledge
  logic [ENTRY_W-1:0] table_memory [1024];
  bit                 responder_on = 1;
  int                 table_writes = 0;
  int                 table_refusals = 0;
  int                 responder_delay = 0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      table_memory[i] = {32'h0, 16'(i), 16'h0};
    end
  end

  initial begin
    logic               write;
    logic [CONN_W-1:0]  conn;
    logic [ENTRY_W-1:0] wdata;
    bit                 refuse;
    forever begin
      @(posedge core_clk);
      if (treq_valid && responder_on) begin
        write = treq_write;
        conn = treq_conn;
        wdata = treq_wdata;
        repeat (responder_delay > 0 ? responder_delay : $urandom_range(12, 1)) @(posedge core_clk);
        // a request dropped before its turn is not made
        if (!treq_valid) begin
          continue;
        end
        // the stored entry is enabled and more than its enable bit changes
        refuse = write && table_memory[conn][0] && ((table_memory[conn] ^ wdata) & ~64'h1) != 0;
        #0.1;
        tack = 1'b1;
        tack_refused = refuse;
        if (write && !refuse) begin
          table_memory[conn] = wdata;
          table_writes++;
        end
        if (refuse) begin
          table_refusals++;
        end
        tack_data = table_memory[conn];
        @(posedge core_clk);
        #0.1;
        tack = 1'b0;
        while (treq_valid) begin
          @(posedge core_clk);
        end
      end
    end
  end

  task automatic wait_table_idle(input string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_reg(16'h0004, status);
      polls++;
    end while (status[0] && polls < 40);
    check(!status[0], $sformatf("%s: table busy never ended", what));
  endtask

  task automatic table_write(input logic [9:0] conn, input logic [63:0] entry);
    write_reg(16'h0010, 32'(conn), 0);
    write_reg(16'h0014, entry[31:0], 0);
    write_reg(16'h0018, entry[63:32], 0);
    write_reg(16'h001C, 32'd2, 0);
  endtask

  task automatic table_read(input logic [9:0] conn, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(16'h0010, 32'(conn), 0);
    write_reg(16'h001C, 32'd1, 0);
    wait_table_idle("table read");
    read_reg(16'h0014, low);
    read_reg(16'h0018, high);
    entry = {high, low};
  endtask

  // counter stimulus; a snapshot holds the events of the cycles up to two before the request
  bit          counting = 0;
  bit          counting_hard = 0;
  logic [31:0] expected_count [CNT_NUM];
  logic [31:0] expected_before [CNT_NUM];
  logic [31:0] expected_snapshot [CNT_NUM];
  int          snapshots_taken = 0;
  longint      missing_total = 0;

  always @(posedge core_clk) begin
    if (rst) begin
      for (int i = 0; i < CNT_NUM; i++) begin
        expected_count[i] = 0;
        expected_before[i] = 0;
      end
    end
    if (dut.u_counters.snap_take) begin
      expected_snapshot = expected_before;
      snapshots_taken++;
    end
    expected_before = expected_count;
    for (int i = 0; i < CNT_NUM; i++) begin
      if (counting_hard) begin
        if (i == CNT_MISSING) begin
          cnt_inc[i] <= CNT_ADD_W'($urandom_range(16'hFFFF, 16'h8000));
        end else if (i == CNT_MISMATCH) begin
          cnt_inc[i] <= CNT_ADD_W'($urandom_range(2, 1));
        end else begin
          cnt_inc[i] <= CNT_ADD_W'(1);
        end
      end else if (counting && $urandom_range(3, 0) == 0) begin
        if (i == CNT_MISSING) begin
          cnt_inc[i] <= CNT_ADD_W'($urandom_range(8, 0));
        end else if (i == CNT_MISMATCH) begin
          cnt_inc[i] <= CNT_ADD_W'($urandom_range(2, 0));
        end else begin
          cnt_inc[i] <= CNT_ADD_W'(1);
        end
      end else begin
        cnt_inc[i] <= '0;
      end
      expected_count[i] = expected_count[i] + 32'(cnt_inc[i]);
    end
    missing_total += longint'(cnt_inc[CNT_MISSING]);
  end

  task automatic snapshot_while_counting(input string what);
    logic [31:0] status;
    logic [31:0] value;
    int          polls = 0;
    write_reg(16'h00FC, 32'd1, 0);
    do begin
      read_reg(16'h0004, status);
      polls++;
    end while (status[3] && polls < 40);
    check(!status[3], $sformatf("%s: snapshot busy never ended", what));
    for (int i = 0; i < CNT_NUM; i++) begin
      read_reg(16'h0100 + 16'(4 * i), value);
      check(value == expected_snapshot[i], $sformatf("%s: counter %0d read %h, expected %h", what, i, value,
            expected_snapshot[i]));
    end
  endtask

  task automatic snapshot_and_compare(input string what);
    logic [31:0] status;
    logic [31:0] value;
    int          polls = 0;
    write_reg(16'h00FC, 32'd1, 0);
    do begin
      read_reg(16'h0004, status);
      polls++;
    end while (status[3] && polls < 40);
    check(!status[3], $sformatf("%s: snapshot busy never ended", what));
    for (int i = 0; i < CNT_NUM; i++) begin
      read_reg(16'h0100 + 16'(4 * i), value);
      check(value == expected_count[i], $sformatf("%s: counter %0d read %0d, expected %0d", what, i, value,
            expected_count[i]));
    end
  endtask

  initial begin
    logic [7:0]  command;
    logic [31:0] value;
    logic [63:0] entry;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] kept;
    int          writes_lost = 0;
    int          seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #50;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    valid_in_reset = 0;
    #50;

    // latency through both nodes
    fork
      send_packet({8'h00, 32'h0, 16'h0000, 8'h00});
      begin
        @(posedge ring_in_valid);
        latency = 0;
        while (!ring_out_valid) begin
          @(posedge ring_clk);
          latency++;
        end
      end
    join
    repeat (10) @(posedge ring_clk);
    void'(returned.pop_front());
    // the loop counts the edge that samples byte 0
    latency = latency - 1;
    $display("ring latency %0d cycles", latency);
    check(latency == 6, $sformatf("latency %0d cycles through two nodes, expected 6", latency));

    // control and plain registers
    expect_reg(16'h0000, 32'h0, "CTRL after reset");
    check(!cfg_enable, "enable off after reset");
    write_reg(16'h0000, 32'h1, 0);
    expect_reg(16'h0000, 32'h1, "CTRL");
    repeat (4) @(posedge core_clk);
    check(cfg_enable, "enable reaches the core");
    write_reg(16'h0010, 32'h3FF, 0);
    expect_reg(16'h0010, 32'h3FF, "TBL_ADDR");
    write_reg(16'h0010, 32'hFFFF_F123, 0);
    expect_reg(16'h0010, 32'h123, "TBL_ADDR keeps 10 bits");
    write_reg(16'h0014, 32'h1234_5678, 0);
    expect_reg(16'h0014, 32'h1234_5678, "TBL_DATA_LO");
    write_reg(16'h0018, 32'h9ABC_DEF0, 0);
    expect_reg(16'h0018, 32'h9ABC_DEF0, "TBL_DATA_HI");
    expect_reg(16'h0004, 32'h0, "STATUS idle");

    // access faults
    access(0, 16'h001C, 32'h0, command, value);
    check(command[6] && command[5], "read of TBL_CMD is an error");
    access(0, 16'h00FC, 32'h0, command, value);
    check(command[6] && command[5], "read of SNAP is an error");
    write_reg(16'h0104, 32'h5, 1);
    access(0, 16'h0008, 32'h1111_2222, command, value);
    check(!command[6] && value == 32'h1111_2222, "unknown address passes unchanged");
    access(1, 16'h0174, 32'h3333_4444, command, value);
    check(!command[6], "address past the counters passes unchanged");
    send_packet({8'h00, 32'h5555_6666, 16'h0000, 8'h40});
    repeat (10) @(posedge ring_clk);
    check(returned.size() == 1 && returned[0] == {8'h00, 32'h5555_6666, 16'h0000, 8'h40},
          "a packet that is done passes unchanged");
    returned.delete();

    // table access against the responder
    table_read(10'd7, entry);
    check(entry == table_memory[7], $sformatf("table read %h", entry));
    table_write(10'd7, 64'h0000_0ABC_0005_3001);
    wait_table_idle("table write");
    check(table_memory[7] == 64'h0000_0ABC_0005_3001, "table write reached the table");
    expect_reg(16'h0014, 32'h0005_3001, "data register holds the entry as stored");
    table_write(10'd7, 64'h0000_0ABC_0005_3003);
    wait_table_idle("refused write");
    expect_reg(16'h0004, 32'h2, "refused is sticky");
    check(table_memory[7] == 64'h0000_0ABC_0005_3001, "refused write left the table");
    write_reg(16'h0004, 32'h2, 0);
    expect_reg(16'h0004, 32'h0, "refused clears by writing 1");
    table_write(10'd7, 64'h0000_0ABC_0005_3000);
    wait_table_idle("enable-only write");
    check(table_memory[7] == 64'h0000_0ABC_0005_3000, "enable-only write accepted");

    // a second command while busy is refused with an error
    responder_on = 0;
    write_reg(16'h0010, 32'd9, 0);
    write_reg(16'h001C, 32'd1, 0);
    expect_reg(16'h0004, 32'h1, "busy while the request waits");
    write_reg(16'h001C, 32'd2, 1);
    responder_on = 1;
    wait_table_idle("held request");
    expect_reg(16'h0014, table_memory[9][31:0], "held request is answered");

    // counters
    counting = 1;
    repeat (400) @(posedge core_clk);
    counting = 0;
    repeat (10) @(posedge core_clk);
    snapshot_and_compare("quiet snapshot");
    counting = 1;
    send_packet({8'h00, 32'd1, 16'h00FC, 8'h80});
    send_packet({8'h00, 32'd1, 16'h00FC, 8'h80});
    counting = 0;
    repeat (10) @(posedge ring_clk);
    check(returned.size() == 2, "two snapshot packets came back");
    if (returned.size() == 2) begin
      check(returned[0][7:0] == 8'hC0, $sformatf("first snapshot command %h", returned[0][7:0]));
      check(returned[1][7:0] == 8'hE0, $sformatf("snapshot while busy %h", returned[1][7:0]));
    end
    returned.delete();
    repeat (20) @(posedge core_clk);
    snapshot_and_compare("second snapshot");

    // long runs carry into the upper halves; snapshots taken while every counter moves
    counting_hard = 1;
    repeat (100000) @(posedge core_clk);
    for (int n = 0; n < 3; n++) begin
      snapshot_while_counting($sformatf("snapshot %0d while counting", n));
    end
    returned.delete();
    send_packet({8'h00, 32'd1, 16'h00FC, 8'h80});
    send_packet({8'h00, 32'd0, 16'h0100, 8'h00});
    repeat (10) @(posedge ring_clk);
    check(returned.size() == 2 && returned[1][7:0] == 8'h60,
          $sformatf("counter read while the snapshot is busy: %0d back, command %h", returned.size(),
                    returned.size() == 2 ? returned[1][7:0] : 8'hFF));
    returned.delete();
    counting_hard = 0;
    repeat (10) @(posedge core_clk);
    snapshot_and_compare("snapshot after the long run");
    check(expected_count[CNT_RELEASED] > 32'h1_0000, "a one-bit counter passed 2^16");
    check(missing_total > 64'h1_0000_0000, $sformatf("missing wrapped (%0d added)", missing_total));

    // core reset: busy ends, the holding registers stay, counters restart
    responder_on = 0;
    kept = expected_count[CNT_MISSING];
    write_reg(16'h0010, 32'd11, 0);
    write_reg(16'h001C, 32'd1, 0);
    core_rst_n = 1'b0;
    #20;
    expect_reg(16'h0004, 32'h4, "core in reset, request abandoned");
    expect_reg(16'h0100 + 16'(4 * CNT_MISSING), kept, "holding registers kept");
    write_reg(16'h00FC, 32'd1, 0);
    expect_reg(16'h0004, 32'h4, "snapshot in core reset ends without effect");
    expect_reg(16'h0100 + 16'(4 * CNT_MISSING), kept, "holding registers still kept");
    core_rst_n = 1'b1;
    responder_on = 1;
    #100;
    expect_reg(16'h0004, 32'h0, "core out of reset");
    check(!treq_valid, "no request left after the core reset");
    snapshot_and_compare("after core reset");

    // ring reset in each core cycle of a table write: the write is whole or absent
    responder_delay = 6;
    for (int k = 0; k < 24; k++) begin
      old_entry = table_memory[20 + k];
      write_reg(16'h0010, 32'(20 + k), 0);
      write_reg(16'h0014, old_entry[31:0], 0);
      write_reg(16'h0018, old_entry[63:32] ^ 32'h1, 0);
      send_packet({8'h00, 32'd2, 16'h001C, 8'h80});
      #(k * CORE_PERIOD);
      ring_rst_n = 1'b0;
      #20;
      ring_rst_n = 1'b1;
      #20;
      check(valid_in_reset == 0, "ring output quiet in reset");
      expect_reg(16'h0004, 32'h0, "busy and refused cleared by the ring reset");
      expect_reg(16'h0000, 32'h1, "CTRL kept by a ring reset alone");
      repeat (4) @(posedge core_clk);
      check(cfg_enable, "enable kept through the ring reset");
      table_read(10'(20 + k), new_entry);
      check(new_entry == old_entry || new_entry == (old_entry ^ 64'h0000_0001_0000_0000),
            $sformatf("table write cut by a ring reset at %0d: %h", k, new_entry));
      check(table_memory[20 + k] == new_entry, "read back agrees with the table");
      if (new_entry == old_entry) begin
        writes_lost++;
      end
    end
    $display("ring resets during a table write: %0d of 24 writes not made", writes_lost);
    check(writes_lost > 0 && writes_lost < 24, "ring resets landed both before and after the write");
    check(!treq_valid, "no request left after the ring resets");
    expect_reg(16'h0100 + 16'(4 * CNT_MISSING), 32'h0, "counters read 0 after a ring reset");

    // the enable is cleared when the ring and the core are reset together
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #20;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #20;
    expect_reg(16'h0000, 32'h0, "CTRL cleared by a ring reset with a core reset");
    repeat (4) @(posedge core_clk);
    check(!cfg_enable, "enable off after the ring and core reset");

    // packets that start in each cycle around the release of a ring reset: one whose first byte the
    // nodes did not see is dropped whole, and the ring stays framed
    for (int k = -6; k < 8; k++) begin
      int  got;
      logic [31:0] marker;
      marker = 32'(k + 100);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (8) @(negedge ring_clk);
      returned.delete();
      fork
        begin
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          // byte 0 is sampled on rising edge k + 2 after the release
          repeat (k + 6) @(negedge ring_clk);
          send_packet({8'h00, marker, 16'h0010, 8'h80});
        end
      join
      repeat (12) @(posedge ring_clk);
      got = returned.size();
      check(got <= 1, $sformatf("release case %0d: %0d packets came back", k, got));
      if (got == 1) begin
        check(returned[0] == {8'h00, marker, 16'h0010, 8'hC0},
              $sformatf("release case %0d: packet came back as %h", k, returned[0]));
      end
      returned.delete();
      read_reg(16'h0010, value);
      if (got == 1) begin
        check(value == 32'(marker[9:0]), $sformatf("release case %0d: taken but TBL_ADDR %h", k, value));
      end else begin
        check(value == 32'h0, $sformatf("release case %0d: dropped but TBL_ADDR %h", k, value));
      end
      // the software rule: ring_in_valid low at the first three rising edges after the release
      if (k >= 2) begin
        check(got == 1, $sformatf("release case %0d: a packet that keeps the rule was dropped", k));
      end
      if (k <= 0) begin
        check(got == 0, $sformatf("release case %0d: a packet that started in reset came back", k));
      end
      $display("release case %0d: %s", k, got == 1 ? "taken" : "dropped");
      write_reg(16'h0010, 32'h2A5, 0);
      expect_reg(16'h0010, 32'h2A5, $sformatf("release case %0d: ring framed afterwards", k));
    end

    // a packet cut short ends at the gap and comes back as far as it came, and the next one is framed
    cut_packets = 1;
    for (int cut = 1; cut < 8; cut++) begin
      logic [63:0] packet;
      packet = {8'h00, 32'h0000_0155, 16'h0010, 8'h80};
      for (int b = 0; b < cut; b++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[8 * b +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (12) @(posedge ring_clk);
      returned_bytes = 0;
      check(returned.size() == 0, $sformatf("packet cut after %0d bytes came back whole", cut));
      returned.delete();
      if (cut == 7) begin
        expect_reg(16'h0010, 32'h155, "a write cut after byte 6 is made");
        write_reg(16'h0010, 32'h2A5, 0);
      end else begin
        expect_reg(16'h0010, 32'h2A5, $sformatf("packet cut after %0d bytes wrote TBL_ADDR", cut));
      end
      expect_reg(16'h0000, 32'h0, $sformatf("ring framed after a packet cut after %0d bytes", cut));
    end
    cut_packets = 0;

    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("RING BENCH PASS");
    end else begin
      $display("RING BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1500000;
    $display("RING BENCH FAIL watchdog");
    $finish;
  end

endmodule
