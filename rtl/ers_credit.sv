module ers_credit
  import ers_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             drop_valid,
  input  logic [PLANE_W-1:0] drop_plane,
  input  logic             release_valid,
  input  logic [PLANE_W-1:0] release_plane,
  output logic [LINKS-1:0] cr_return
);

  logic [LINKS-1:0][3:0] pending;
  logic [LINKS-1:0] sent;

  // at most two credits arrive per plane and cycle, one leaves
  for (genvar p = 0; p < LINKS; p++) begin : g_plane
    logic add_drop;
    logic add_release;
    logic send;

    assign add_drop = drop_valid && (drop_plane == p);
    assign add_release = release_valid && (release_plane == p);
    assign send = (pending[p] != 4'd0);

    // a second register, whose only load is the pin, so that it can be placed beside it
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[p] <= 4'd0;
        sent[p] <= 1'b0;
        cr_return[p] <= 1'b0;
      end else begin
        pending[p] <= pending[p] + 4'(add_drop) + 4'(add_release) - 4'(send);
        sent[p] <= send;
        cr_return[p] <= sent[p];
      end
    end
  end

endmodule
