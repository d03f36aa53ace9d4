module ers_output
  import ers_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // release command, odd cycle
  input  logic                                rel_valid,
  input  logic [CONN_W-1:0]                   rel_conn,
  input  logic [SEQ_W-1:0]                    rel_seq,
  input  logic [PLANE_W-1:0]                  rel_plane,

  // read data merged along the spine, three cycles after the command
  input  logic                                read_valid,
  input  logic [CONN_W+SEQ_W-1:0]             read_tag,
  input  logic [3:0][127:0]                   read_payload,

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

  // group register at the east end
  logic group_valid;
  logic [CONN_W+SEQ_W-1:0] group_tag;
  logic [3:0][127:0] group_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_tag <= read_tag;
    group_payload <= read_payload;
  end

  // descriptor check and output register
  logic match;

  assign match = group_valid && (group_tag == stage_tag[4]);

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
    out_data <= group_payload;
  end

endmodule
