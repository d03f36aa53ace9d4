package ers_tb_pkg;

  localparam int MAX_CELLS = 8192;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_RING = 4096;
  localparam int MAX_TIMED = 1024;
  localparam int MAX_CHECKS = 2048;
  localparam int PARAMS = 32;
  localparam int COUNTERS = 29;
  localparam int QUANTITIES = 64;

  // params.hex words
  localparam int P_CELLS = 1;
  localparam int P_EXPECT = 2;
  localparam int P_RING = 3;
  localparam int P_TIMED = 4;
  localparam int P_CHECKS = 5;
  localparam int P_END_NS = 6;
  localparam int P_WATCHDOG_NS = 7;
  localparam int P_LINK_PS = 8;
  localparam int P_LINK_PHASE_PS = 12;
  localparam int P_TIMEBASE = 16;
  localparam int P_FIGURES = 17;
  localparam int P_EPOCH_NS = 18;
  localparam int P_CORE_PS = 19;
  localparam int P_POWER_ON_PS = 20;
  localparam int P_PINNED = 21;
  localparam int P_PIN_PS = 22;
  localparam int P_PIN_EDGE = 26;
  localparam int P_BACKLOG_SLOTS = 27;

  // cell flags
  localparam int CELL_BAD_CRC = 0;
  localparam int CELL_RESERVED = 1;
  localparam int CELL_FRAME = 2;
  localparam int CELL_TRUNCATE = 3;
  localparam int CELL_CONTINUATION = 4;
  localparam int CELL_MEASURED = 5;
  localparam int CELL_AFTER_RESET = 7;
  localparam int TRUNCATED_BEATS = 5;

  // expected release flags
  localparam int EXPECT_OPTIONAL = 0;
  localparam int EXPECT_BURST = 1;
  localparam int EXPECT_ONTIME = 2;
  localparam int EXPECT_SORTED = 3;
  localparam int EXPECT_PROMPT = 4;
  localparam int EXPECT_BACKLOG = 5;

  // ring operations
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  localparam int RING_POLL = 3;
  localparam int RING_TABLE = 4;
  localparam int RING_TABLE_CHECK = 5;
  localparam int RING_CHECKPOINT = 6;
  localparam int RING_WAIT = 7;
  localparam int RING_END = 8;
  localparam int RING_EPOCH = 9;
  localparam int RING_TABLE_RESET = 10;
  localparam int RING_WRITE_BACK_CHECK = 16;
  localparam int RING_FILL_CHECK = 17;

  localparam int RING_OPTIONAL = 0;
  localparam int RING_EARLY = 3;
  localparam int RESET_CORE = 4;
  localparam int TABLE_REFUSED = 1;
  localparam int TABLE_PREPARE = 2;

  // timed events
  localparam int TIMED_RESET = 1;
  localparam int TIMED_TIMEBASE = 2;
  localparam int TIMED_RESET_LINK = 3;
  localparam int TIMED_TEST_MODE = 4;
  localparam int TIMED_CORE_CLOCK = 5;
  localparam int TIMED_RESET_FIRST = 6;
  localparam int TIMED_TIMEBASE_STEPS = 7;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h010;
  localparam logic [15:0] ADDR_TBL_LO = 16'h014;
  localparam logic [15:0] ADDR_TBL_HI = 16'h018;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h01C;
  localparam logic [15:0] ADDR_SNAP = 16'h0FC;
  localparam logic [15:0] ADDR_COUNTER = 16'h100;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_SNAP_BUSY = 3;

  function automatic logic [15:0] crc16(input logic [111:0] body);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] payload(input logic [31:0] tag);
    logic [511:0] word;
    for (int k = 0; k < 8; k++) begin
      word[64*k +: 64] = mix64({29'd0, tag, 3'(k)});
    end
    return word;
  endfunction

  function automatic logic [127:0] header(input logic [9:0] conn, input logic [15:0] seq, input logic [23:0] timestamp,
                                          input logic [61:0] reserved, input logic corrupt);
    logic [111:0] body;
    logic [15:0] crc;
    body = {conn, seq, timestamp, reserved};
    crc = crc16(body);
    if (corrupt) begin
      crc[0] = ~crc[0];
    end
    return {body, crc};
  endfunction

  function automatic string case_file(input string name, input string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

endpackage
