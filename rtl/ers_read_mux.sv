module ers_read_mux
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int GROUPS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [NUM_BANKS-1:0]                   capture_valid,
  input  logic [NUM_BANKS-1:0][3:0][127:0]       capture_payload,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0]       capture_desc,
  output logic [GROUPS-1:0]                      group_valid,
  output logic [GROUPS-1:0][3:0][127:0]          group_payload,
  output logic [GROUPS-1:0][CONN_W+SEQ_W-1:0]    group_tag
);

  localparam int PER_GROUP = NUM_BANKS / GROUPS;

  // first level, banks of one group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic any;
    logic [3:0][127:0] payload;
    logic [CONN_W+SEQ_W-1:0] tag;

    always_comb begin
      any = 1'b0;
      payload = '0;
      tag = '0;
      for (int k = 0; k < PER_GROUP; k++) begin
        if (capture_valid[g * PER_GROUP + k]) begin
          any = 1'b1;
          payload = payload | capture_payload[g * PER_GROUP + k];
          tag = tag | capture_desc[g * PER_GROUP + k][DESC_W-1:DESC_SEQ_LSB];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= any;
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_slice
      always_ff @(posedge clk) begin
        group_payload[g][j] <= payload[j];
      end
    end

    always_ff @(posedge clk) begin
      group_tag[g] <= tag;
    end
  end

endmodule
