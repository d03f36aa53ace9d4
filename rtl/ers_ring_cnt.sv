module ers_ring_cnt
  import ers_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst,
  input  logic                         in_valid,
  input  logic [7:0]                   in_data,
  output logic                         out_valid,
  output logic [7:0]                   out_data,
  input  logic                         core_in_reset,
  input  logic                         table_busy,
  input  logic                         table_refused,
  output logic                         refused_clear,

  input  logic                         core_clk,
  input  logic                         core_rst,
  output logic                         snap_take,
  input  logic [CNT_NUM-1:0][31:0]     snap_counts
);

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SNAP = 16'h00FC;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0100;

  // ring node
  logic [15:0] access_addr;
  logic        access_write;
  logic        reg_hit;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        write_valid;
  logic [15:0] write_addr;
  logic [31:0] write_data;

  ers_ring_node u_node (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .access_addr  (access_addr),
    .access_write (access_write),
    .reg_hit      (reg_hit),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // registers
  logic        snap_busy;
  logic        snap_done;
  logic        snap_valid;
  logic [15:0] counter_offset;
  logic        counter_hit;

  assign counter_offset = access_addr - ADDR_COUNTERS;
  assign counter_hit = access_addr >= ADDR_COUNTERS && access_addr < ADDR_COUNTERS + 16'(4 * CNT_NUM) &&
                       access_addr[1:0] == 2'b00;

  always_comb begin
    reg_hit = 1'b1;
    reg_error = 1'b0;
    reg_rdata = '0;
    if (access_addr == ADDR_STATUS) begin
      reg_rdata = {28'd0, snap_busy, core_in_reset, table_refused, table_busy};
    end else if (access_addr == ADDR_SNAP) begin
      reg_error = !access_write || snap_busy;
    end else if (counter_hit) begin
      reg_error = access_write || snap_busy;
      for (int i = 0; i < CNT_NUM; i++) begin
        if (counter_offset[15:2] == 14'(i) && snap_valid) begin
          reg_rdata = snap_counts[i];
        end
      end
    end else begin
      reg_hit = 1'b0;
    end
  end

  logic unused_bits;

  assign unused_bits = ^{write_data[31:2], counter_offset[1:0]};
  assign refused_clear = write_valid && write_addr == ADDR_STATUS && write_data[1];

  // snapshot handshake; the core holds its copy until the next request
  logic snap_start;
  logic core_working;

  assign snap_start = write_valid && write_addr == ADDR_SNAP && write_data[0];

  ers_handshake u_handshake (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_start   (snap_start),
    .ring_abandon (core_in_reset),
    .ring_busy    (snap_busy),
    .ring_done    (snap_done),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .core_take    (snap_take),
    .core_working (core_working),
    .core_finish  (core_working)
  );

  // counters read the core's copy, which stays unchanged while no snapshot is busy; before the first
  // snapshot after a ring reset they read 0
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_valid <= 1'b0;
    end else if (snap_done) begin
      snap_valid <= 1'b1;
    end
  end

endmodule
