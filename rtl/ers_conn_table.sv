module ers_conn_table
  import ers_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // requesters; the classifier's write keeps conn and data for one more cycle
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

  logic [3:0] on_read;
  logic [3:0] on_entry;
  logic [3:0] deferred;
  logic [3:0] write_entry;
  logic [3:0] busy_wb;
  logic [3:0] busy_fill;

  // Per macro arbitration. The classifier's read comes in odd cycles and is never refused, since a read that
  // waits holds up the links' cells. The classifier's write, also odd, gives way to a read of its macro and is
  // then made in the even cycle after, where no read comes. The fill comes after both and the write-back last:
  // a fill that waits delays the near queue's refill, while a write-back that waits only keeps its entry dirty,
  // and a restart's write of the same connection then takes its place.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      on_read[m] = read_request && (read_conn[1:0] == 2'(m));
      on_entry[m] = entry_write && (entry_write_conn[1:0] == 2'(m));
      write_entry[m] = (on_entry[m] && !on_read[m]) || deferred[m];
      busy_fill[m] = on_read[m] || on_entry[m] || deferred[m];
      busy_wb[m] = busy_fill[m] || (fill_request && (fill_conn[1:0] == 2'(m)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred <= '0;
    end else begin
      deferred <= on_entry & on_read;
    end
  end

  assign read_grant = read_request;
  assign wb_grant = wb_request && !busy_wb[wb_conn[1:0]];
  assign fill_grant = fill_request && !busy_fill[fill_conn[1:0]];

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

    // The classifier's write is shown to readers in the cycle of its request, and a deferred one again in the
    // cycle in which it is made, since the read granted in the first reaches the macro before it.
    assign wr_valid[m] = on_entry[m] || deferred[m] || take_wb;
    assign wr_row[m] = (on_entry[m] || deferred[m]) ? entry_write_conn[CONN_W-1:2] : wb_conn[CONN_W-1:2];
    assign wr_data[m] = (on_entry[m] || deferred[m]) ? entry_write_data : wb_data;

    // address register beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        access <= 1'b0;
        access_write <= 1'b0;
      end else begin
        access <= write_entry[m] || take_wb || take_fill || take_read;
        access_write <= write_entry[m] || take_wb;
      end
    end

    always_ff @(posedge clk) begin
      if (take_read) begin
        access_row <= read_conn[CONN_W-1:2];
      end else if (write_entry[m] || take_wb) begin
        access_row <= wr_row[m];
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
