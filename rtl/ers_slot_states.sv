module ers_slot_states
  import ers_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // updates, applied at the end of the cycle
  input  logic               reserve_valid,
  input  logic [ROW_W-1:0]   reserve_row,
  input  logic               write_valid,
  input  logic [ROW_W-1:0]   write_row,
  input  logic               abandon_valid,
  input  logic [ROW_W-1:0]   abandon_row,
  input  logic               su_valid,
  input  logic [ROW_W-1:0]   su_row,
  input  logic [1:0]         su_op,

  // scheduler queries, combinational
  input  logic [ROW_W-1:0]   sq_row,
  output logic [1:0]         sq_state,
  input  logic [ROW_W-1:0]   own_row,
  output logic [1:0]         own_state,

  // classifier queries, registered
  input  logic [ROW_W-1:0]   query_row,
  output logic [1:0]         query_state,
  input  logic [255:0]       window_rows,
  output logic               window_busy
);

  logic [255:0][1:0] state;
  logic [255:0][1:0] seen;
  logic [255:0] busy;

  // a reservation counts as made from its own cycle on
  always_comb begin
    for (int r = 0; r < 256; r++) begin
      seen[r] = (reserve_valid && (reserve_row == ROW_W'(r))) ? SLOT_RESERVED : state[r];
      busy[r] = (seen[r] != SLOT_FREE) && window_rows[r];
    end
  end

  assign sq_state = seen[sq_row];
  assign own_state = seen[own_row];

  always_ff @(posedge clk) begin
    if (rst) begin
      query_state <= SLOT_FREE;
      window_busy <= 1'b0;
    end else begin
      query_state <= seen[query_row];
      window_busy <= busy != '0;
    end
  end

  // state array, updates that do not fit the state are ignored
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      for (int r = 0; r < 256; r++) begin
        if (reserve_valid && (reserve_row == ROW_W'(r)) && (state[r] == SLOT_FREE)) begin
          state[r] <= SLOT_RESERVED;
        end else if (write_valid && (write_row == ROW_W'(r)) && (state[r] == SLOT_RESERVED)) begin
          state[r] <= SLOT_HELD;
        end else if (abandon_valid && (abandon_row == ROW_W'(r)) && (state[r] == SLOT_RESERVED)) begin
          state[r] <= SLOT_FREE;
        end else if (su_valid && (su_row == ROW_W'(r))) begin
          case (su_op)
            SU_RELEASE: state[r] <= (state[r] == SLOT_HELD) ? SLOT_FREE : state[r];
            SU_RESCUE: state[r] <= (state[r] == SLOT_HELD) ? SLOT_DONE : state[r];
            SU_RETIRE: state[r] <= (state[r] == SLOT_DONE) ? SLOT_FREE : state[r];
            default: state[r] <= state[r];
          endcase
        end
      end
    end
  end

endmodule
