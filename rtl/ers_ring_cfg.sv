module ers_ring_cfg
  import ers_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst,
  input  logic               in_valid,
  input  logic [7:0]         in_data,
  output logic               out_valid,
  output logic [7:0]         out_data,
  input  logic               core_in_reset,
  input  logic               refused_clear,
  output logic               enable,
  output logic               table_busy,
  output logic               table_refused,

  input  logic               core_clk,
  input  logic               core_rst,
  output logic               treq_valid,
  output logic               treq_write,
  output logic [CONN_W-1:0]  treq_conn,
  output logic [ENTRY_W-1:0] treq_wdata,
  input  logic               tack,
  input  logic [ENTRY_W-1:0] tack_data,
  input  logic               tack_refused
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h0010;
  localparam logic [15:0] ADDR_TBL_DATA_LO = 16'h0014;
  localparam logic [15:0] ADDR_TBL_DATA_HI = 16'h0018;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h001C;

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
  logic [CONN_W-1:0]  table_addr;
  logic [ENTRY_W-1:0] table_data;

  always_comb begin
    reg_hit = 1'b1;
    reg_error = 1'b0;
    reg_rdata = '0;
    case (access_addr)
      ADDR_CTRL: reg_rdata = {31'd0, enable};
      ADDR_TBL_ADDR: reg_rdata = 32'(table_addr);
      ADDR_TBL_DATA_LO: reg_rdata = table_data[31:0];
      ADDR_TBL_DATA_HI: reg_rdata = table_data[63:32];
      ADDR_TBL_CMD: reg_error = !access_write || table_busy;
      default: reg_hit = 1'b0;
    endcase
  end

  // table request, held stable while busy
  logic               table_start;
  logic               table_done;
  logic               request_write;
  logic [CONN_W-1:0]  request_conn;
  logic [ENTRY_W-1:0] request_data;
  logic [ENTRY_W-1:0] result_data;
  logic               result_refused;

  assign table_start = write_valid && write_addr == ADDR_TBL_CMD && (write_data == 32'd1 || write_data == 32'd2);

  // A ring reset alone keeps the enable, so that traffic goes on while the register path restarts. It is
  // cleared only when the core is in reset too, as at power-on.
  always_ff @(posedge ring_clk) begin
    if (ring_rst && core_in_reset) begin
      enable <= 1'b0;
    end else if (!ring_rst && write_valid && write_addr == ADDR_CTRL) begin
      enable <= write_data[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      table_addr <= '0;
      table_data <= '0;
      table_refused <= 1'b0;
    end else begin
      if (write_valid) begin
        case (write_addr)
          ADDR_TBL_ADDR: table_addr <= write_data[CONN_W-1:0];
          ADDR_TBL_DATA_LO: table_data[31:0] <= write_data;
          ADDR_TBL_DATA_HI: table_data[63:32] <= write_data;
          default: ;
        endcase
      end
      if (table_done) begin
        table_data <= result_data;
      end
      if (table_done && result_refused) begin
        table_refused <= 1'b1;
      end else if (refused_clear) begin
        table_refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (table_start && !table_busy) begin
      request_write <= write_data[1];
      request_conn <= table_addr;
      request_data <= table_data;
    end
  end

  // handshake to the core clock
  logic core_take;
  logic core_working;

  ers_handshake u_handshake (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_start   (table_start),
    .ring_abandon (core_in_reset),
    .ring_busy    (table_busy),
    .ring_done    (table_done),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .core_take    (core_take),
    .core_working (core_working),
    .core_finish  (tack)
  );

  // the core latches the request when it sees it and answers once
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      treq_valid <= 1'b0;
    end else if (core_take) begin
      treq_valid <= 1'b1;
    end else if (tack) begin
      treq_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_take) begin
      treq_write <= request_write;
      treq_conn <= request_conn;
      treq_wdata <= request_data;
    end
    if (core_working && tack) begin
      result_data <= tack_data;
      result_refused <= tack_refused;
    end
  end

endmodule
