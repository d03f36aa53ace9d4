`timescale 1ns / 1ps

module ers_link_rx_tb;

  localparam realtime RX_PERIOD = 1.0;
  localparam realtime CORE_PERIOD = 0.6667;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic [1:0]  rx_frame = 2'b10;
  logic        beat_valid;
  logic [69:0] beat_data;
  logic        beat_ready = 1'b1;
  logic        link_reset;
  logic        frame_error;
  logic        crc_error;
  logic [2:0]  scan_out;

  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  ers_link_rx dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .link_reset  (link_reset),
    .frame_error (frame_error),
    .crc_error   (crc_error),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (3'b000),
    .scan_out    (scan_out)
  );

  // framing codes {f0 rise, f0 fall, f1 rise, f1 fall}
  localparam logic [3:0] CODE_START = 4'b1100;
  localparam logic [3:0] CODE_IDLE = 4'b0011;
  localparam logic [3:0] CODE_CONT = 4'b0000;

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

  // reference remainder, bit by bit
  function automatic logic [15:0] crc_serial(input logic [111:0] message);
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int k = 111; k >= 0; k--) begin
      feedback = state[15] ^ message[k];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  // expected beats, from a behavioural copy of the framing rules
  logic [69:0] expected[$];
  int unsigned expected_frame = 0;
  int unsigned expected_crc = 0;
  bit          model_in_cell = 0;
  int          model_last = 0;
  bit          model_cell_error = 0;
  logic [63:0] model_beat0;

  task automatic model_beat(input logic [63:0] data, input logic [3:0] code);
    logic header_error;
    int   number;
    if (code == CODE_START) begin
      if (model_in_cell) begin
        expected_frame++;
      end
      expected.push_back({4'd0, 1'b0, 1'b1, data});
      model_in_cell = 1;
      model_last = 0;
      model_cell_error = 0;
      model_beat0 = data;
    end else if (code == CODE_CONT) begin
      if (model_in_cell) begin
        number = model_last + 1;
        if (number == 1) begin
          header_error = crc_serial({model_beat0, data[63:16]}) != data[15:0];
          model_cell_error = header_error;
          if (header_error) begin
            expected_crc++;
          end
        end
        expected.push_back({4'(number), model_cell_error, 1'b0, data});
        if (number == 9) begin
          model_in_cell = 0;
        end
        model_last = number;
      end else begin
        expected_frame++;
      end
    end else begin
      if (code != CODE_IDLE || model_in_cell) begin
        expected_frame++;
      end
      model_in_cell = 0;
    end
  endtask

  // center-aligned drive: each half changes a quarter period before its edge
  bit model_on = 1;

  task automatic send_beat(input logic [63:0] data, input logic [3:0] code);
    @(negedge rx_clk);
    #(RX_PERIOD / 4);
    rx_data = data[31:0];
    rx_frame = {code[1], code[3]};
    @(posedge rx_clk);
    #(RX_PERIOD / 4);
    rx_data = data[63:32];
    rx_frame = {code[0], code[2]};
    if (model_on) begin
      model_beat(data, code);
    end
  endtask

  task automatic send_idle(input int count);
    for (int k = 0; k < count; k++) begin
      send_beat({$urandom, $urandom}, CODE_IDLE);
    end
  endtask

  function automatic logic [127:0] make_header(input bit corrupt);
    logic [127:0] header;
    int           flip;
    header[127:118] = 10'($urandom);
    header[117:102] = 16'($urandom);
    header[101:78] = 24'($urandom);
    header[77:16] = '0;
    header[15:0] = crc_serial(header[127:16]);
    if (corrupt) begin
      flip = $urandom_range(127, 0);
      header[flip] = ~header[flip];
    end
    return header;
  endfunction

  // a cell of beats beats (10 is complete); truncation by the next beat is up to the caller
  task automatic send_cell(input int beats, input bit corrupt);
    logic [127:0] header;
    header = make_header(corrupt);
    for (int k = 0; k < beats; k++) begin
      if (k == 0) begin
        send_beat(header[127:64], CODE_START);
      end else if (k == 1) begin
        send_beat(header[63:0], CODE_CONT);
      end else begin
        send_beat({$urandom, $urandom}, CODE_CONT);
      end
    end
  endtask

  // output checking
  int unsigned seen_frame = 0;
  int unsigned seen_crc = 0;
  int unsigned seen_beats = 0;
  bit          exact = 1;
  bit          prefix_only = 0;
  int unsigned bad_beats = 0;
  int unsigned valid_in_reset = 0;

  always @(posedge core_clk) begin
    if (frame_error) begin
      seen_frame++;
    end
    if (crc_error) begin
      seen_crc++;
    end
    if (link_reset && beat_valid) begin
      valid_in_reset++;
    end
    if (beat_valid && beat_ready) begin
      seen_beats++;
      if (exact || prefix_only) begin
        if (expected.size() == 0) begin
          bad_beats++;
          $display("MISS %0t: beat %h with none expected", $time, beat_data);
        end else begin
          if (beat_data !== expected[0]) begin
            bad_beats++;
            $display("MISS %0t: beat %h expected %h", $time, beat_data, expected[0]);
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // ready pattern: one stall of up to eight cycles per cell time, as a cell waiting for its
  // write slot makes
  bit stalls = 0;
  int stall_left = 0;
  int stall_gap = 0;

  always @(posedge core_clk) begin
    if (stalls) begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        beat_ready <= stall_left == 1;
      end else if (stall_gap > 0) begin
        stall_gap <= stall_gap - 1;
      end else if ($urandom_range(3, 0) == 0) begin
        stall_left <= $urandom_range(8, 1);
        stall_gap <= 15;
        beat_ready <= 1'b0;
      end
    end
  end

  task automatic drain_and_compare(input string phase);
    send_idle(40);
    check(expected.size() == 0, $sformatf("%s: %0d expected beats never came", phase, expected.size()));
    check(bad_beats == 0, $sformatf("%s: %0d wrong beats", phase, bad_beats));
    check(seen_frame == expected_frame,
          $sformatf("%s: frame errors %0d expected %0d", phase, seen_frame, expected_frame));
    check(seen_crc == expected_crc, $sformatf("%s: crc errors %0d expected %0d", phase, seen_crc, expected_crc));
    check(valid_in_reset == 0, $sformatf("%s: beat_valid during link_reset", phase));
    $display("%s: %0d beats, %0d frame errors, %0d crc errors", phase, seen_beats, seen_frame, seen_crc);
  endtask

  task automatic restart_counts();
    expected.delete();
    expected_frame = 0;
    expected_crc = 0;
    seen_frame = 0;
    seen_crc = 0;
    bad_beats = 0;
    model_in_cell = 0;
  endtask

  // a reset in the middle of a cell; the cut cell may arrive in part
  task automatic reset_mid_cell(input bit rx_side, input bit core_side, input realtime length, input string phase);
    realtime start;
    int unsigned cycles;
    send_cell(10, 0);
    send_cell(10, 0);
    send_cell(5, 0);
    send_idle(12);
    check(bad_beats == 0 && expected.size() == 0, $sformatf("%s: beats before the reset", phase));
    check(seen_frame == expected_frame && seen_crc == expected_crc, $sformatf("%s: errors before the reset", phase));
    send_cell(10, 0);
    send_cell(4 + $urandom_range(3, 0), 0);
    #($urandom_range(999, 0) * 0.001);
    prefix_only = 1;
    exact = 0;
    model_on = 0;
    if (rx_side) begin
      rx_rst_n = 1'b0;
    end
    if (core_side) begin
      core_rst_n = 1'b0;
    end
    start = $realtime;
    #(length);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fork
      send_idle(2);
      wait (link_reset);
    join
    restart_counts();
    prefix_only = 0;
    cycles = 0;
    while (link_reset) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("%s: link_reset released %0.1f ns after the reset input", phase, $realtime - start);
    exact = 1;
    model_on = 1;
    model_in_cell = 0;
    // the first beat after the release starts a cell
    send_cell(10, 0);
    send_cell(10, 1);
    send_cell(10, 0);
    drain_and_compare(phase);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    check(crc_serial({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 40'h0}) != 16'h0000,
          "reference remainder runs");

    // power-up reset with both clocks running
    model_on = 0;
    exact = 0;
    #20;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (!link_reset);
    send_idle(4);
    restart_counts();
    valid_in_reset = 0;
    exact = 1;
    model_on = 1;

    // clean cells, back to back and with idles
    for (int k = 0; k < 20; k++) begin
      send_cell(10, 0);
      if (k % 3 == 0) begin
        send_idle($urandom_range(3, 1));
      end
    end
    drain_and_compare("good cells");

    // header errors
    for (int k = 0; k < 20; k++) begin
      send_cell(10, 1'(k % 2));
    end
    drain_and_compare("crc errors");

    // truncations and framing faults
    stalls = 1;
    for (int k = 0; k < 60; k++) begin
      case ($urandom_range(5, 0))
        0: send_cell($urandom_range(9, 1), 1'($urandom_range(1, 0)));
        1: begin
          send_cell($urandom_range(9, 1), 0);
          send_idle(1);
        end
        2: send_beat({$urandom, $urandom}, CODE_CONT);
        3: send_beat({$urandom, $urandom}, 4'($urandom_range(15, 0)));
        default: send_cell(10, $urandom_range(3, 0) == 0);
      endcase
    end
    drain_and_compare("framing faults");

    // resets alone and together, at the shortest length
    stalls = 0;
    beat_ready = 1'b1;
    reset_mid_cell(1, 0, 3 * CORE_PERIOD, "rx reset");
    reset_mid_cell(0, 1, 3 * CORE_PERIOD, "core reset");
    reset_mid_cell(1, 1, 3 * CORE_PERIOD, "both resets");
    for (int k = 0; k < 6; k++) begin
      reset_mid_cell(1'(k % 2), 1'(1 - k % 2), 3 * CORE_PERIOD, $sformatf("reset at random phase %0d", k));
    end

    // overflow: a stalled core loses beats, which counts as a framing error
    exact = 0;
    model_on = 0;
    beat_ready = 1'b0;
    seen_frame = 0;
    for (int k = 0; k < 4; k++) begin
      send_cell(10, 0);
    end
    beat_ready = 1'b1;
    send_idle(40);
    check(seen_frame > 0, "overflow counts a framing error");
    restart_counts();
    exact = 1;
    model_on = 1;
    for (int k = 0; k < 5; k++) begin
      send_cell(10, 0);
    end
    drain_and_compare("after overflow");

    check(scan_out == 3'b000, "scan outputs tied off");
    $display("link: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("LINK BENCH PASS");
    end else begin
      $display("LINK BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LINK BENCH FAIL watchdog");
    $finish;
  end

endmodule
