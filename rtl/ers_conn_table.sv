module ers_conn_table
  import ers_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // requesters, in priority order
  input  logic                      entry_write,
  input  logic [CONN_W-1:0]         entry_write_conn,
  input  logic [ENTRY_W-1:0]        entry_write_data,
  input  logic                      wb_request,
  input  logic [CONN_W-1:0]         wb_conn,
  input  logic [ENTRY_W-1:0]        wb_data,
  output logic                      wb_grant,
  input  logic                      fill_request,
  input  logic [CONN_W-1:0]         fill_conn,
  output logic                      fill_grant,
  input  logic                      read_request,
  input  logic [CONN_W-1:0]         read_conn,
  output logic                      read_grant,

  // read data, two cycles after the grant
  output logic [3:0][ENTRY_W-1:0]   rdata,

  // writes granted in this cycle
  output logic [3:0]                wr_valid,
  output logic [3:0][ROW_W-1:0]     wr_row,
  output logic [3:0][ENTRY_W-1:0]   wr_data
);

  logic [3:0] busy_entry;
  logic [3:0] busy_wb;
  logic [3:0] busy_read;

  // Per macro arbitration. The classifier's read goes ahead of a cache fill, because a read that waits
  // holds up the links' cells, while a fill that waits only delays a cell that is still well ahead of its
  // due time.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      busy_entry[m] = entry_write && (entry_write_conn[1:0] == 2'(m));
      busy_wb[m] = busy_entry[m] || (wb_request && (wb_conn[1:0] == 2'(m)));
      busy_read[m] = busy_wb[m] || (read_request && (read_conn[1:0] == 2'(m)));
    end
  end

  assign wb_grant = wb_request && !busy_entry[wb_conn[1:0]];
  assign read_grant = read_request && !busy_wb[read_conn[1:0]];
  assign fill_grant = fill_request && !busy_read[fill_conn[1:0]];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic access;
    logic access_write;
    logic [ROW_W-1:0] access_row;
    logic [ENTRY_W-1:0] access_wdata;
    logic take_wb;
    logic take_fill;
    logic take_read;

    assign take_wb = wb_grant && (wb_conn[1:0] == 2'(m));
    assign take_fill = fill_grant && (fill_conn[1:0] == 2'(m));
    assign take_read = read_grant && (read_conn[1:0] == 2'(m));

    assign wr_valid[m] = busy_entry[m] || take_wb;
    assign wr_row[m] = busy_entry[m] ? entry_write_conn[CONN_W-1:2] : wb_conn[CONN_W-1:2];
    assign wr_data[m] = busy_entry[m] ? entry_write_data : wb_data;

    // address register beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        access <= 1'b0;
        access_write <= 1'b0;
      end else begin
        access <= wr_valid[m] || take_fill || take_read;
        access_write <= wr_valid[m];
      end
    end

    always_ff @(posedge clk) begin
      if (wr_valid[m]) begin
        access_row <= wr_row[m];
      end else if (take_read) begin
        access_row <= read_conn[CONN_W-1:2];
      end else begin
        access_row <= fill_conn[CONN_W-1:2];
      end
      access_wdata <= wr_data[m];
    end

    ers_sram_256x64 u_table (
      .clk   (clk),
      .ce    (access),
      .we    (access_write),
      .addr  (access_row),
      .wdata (access_wdata),
      .rdata (rdata[m])
    );
  end

endmodule
