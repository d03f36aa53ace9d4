module ers_output
  import ers_pkg::*;
#(
  parameter int GROUPS = 2
) (
  input  logic                                clk,
  input  logic                                rst,

  // release command, odd cycle
  input  logic                                rel_valid,
  input  logic [CONN_W-1:0]                   rel_conn,
  input  logic [SEQ_W-1:0]                    rel_seq,
  input  logic [PLANE_W-1:0]                  rel_plane,

  // read data, four cycles after the command
  input  logic [GROUPS-1:0]                   group_valid,
  input  logic [GROUPS-1:0][3:0][127:0]       group_payload,
  input  logic [GROUPS-1:0][CONN_W+SEQ_W-1:0] group_tag,

  output logic                                out_valid,
  output logic [CONN_W-1:0]                   out_conn,
  output logic [PAYLOAD_W-1:0]                out_data,
  output logic                                credit_valid,
  output logic [PLANE_W-1:0]                  credit_plane,
  output logic                                count_mismatch
);

  // command follows the read through the banks
  logic [4:1] stage_valid;
  logic [4:1][CONN_W+SEQ_W-1:0] stage_tag;
  logic [PLANE_W-1:0] stage_plane;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], rel_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[3:1], {rel_conn, rel_seq}};
    stage_plane <= rel_plane;
  end

  // released cells return their credit at once
  assign credit_valid = stage_valid[1];
  assign credit_plane = stage_plane;

  // last level of the read mux and the descriptor check
  logic any;
  logic [3:0][127:0] payload;
  logic [CONN_W+SEQ_W-1:0] tag;
  logic match;

  always_comb begin
    any = 1'b0;
    payload = '0;
    tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_valid[g]) begin
        any = 1'b1;
        payload = payload | group_payload[g];
        tag = tag | group_tag[g];
      end
    end
  end

  assign match = any && (tag == stage_tag[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_conn <= '0;
      count_mismatch <= 1'b0;
    end else begin
      out_valid <= stage_valid[4] && match;
      out_conn <= stage_tag[4][CONN_W+SEQ_W-1:SEQ_W];
      count_mismatch <= stage_valid[4] && !match;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= payload;
  end

endmodule
