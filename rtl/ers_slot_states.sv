module ers_slot_states
  import ers_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // updates, applied at the end of the cycle
  input  logic               reserve_valid,
  input  logic [ROW_W-1:0]   reserve_row,
  input  logic               store_valid,
  input  logic               store_write,
  input  logic [ROW_W-1:0]   store_row,
  input  logic               su_valid,
  input  logic [ROW_W-1:0]   su_row,
  input  logic [1:0]         su_op,

  // scheduler queries, combinational; a reservation counts from its own cycle on, and a release step update
  // from the cycle after it
  input  logic [ROW_W-1:0]   sq_row,
  output logic [1:0]         sq_state,
  input  logic [ROW_W-1:0]   own_row,
  output logic [1:0]         own_state,

  // classifier queries, registered
  input  logic [ROW_W-1:0]   query_row,
  output logic               query_busy,
  input  logic [255:0]       window_rows,
  output logic               window_busy
);

  logic [255:0][1:0] state;
  logic [255:0] busy;

  // release step updates wait one cycle, so that their late row select stays off the state array
  logic update_valid;
  logic [ROW_W-1:0] update_row;
  logic [1:0] update_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= su_valid;
    end
    update_row <= su_row;
    update_state <= (su_op == SU_RESCUE) ? SLOT_DONE : SLOT_FREE;
  end


  always_comb begin
    for (int r = 0; r < 256; r++) begin
      busy[r] = state[r] != SLOT_FREE;
    end
  end

  always_comb begin
    if (reserve_valid && (reserve_row == sq_row)) begin
      sq_state = SLOT_RESERVED;
    end else if (update_valid && (update_row == sq_row)) begin
      sq_state = update_state;
    end else begin
      sq_state = state[sq_row];
    end
    if (reserve_valid && (reserve_row == own_row)) begin
      own_state = SLOT_RESERVED;
    end else if (update_valid && (update_row == own_row)) begin
      own_state = update_state;
    end else begin
      own_state = state[own_row];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_busy <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      query_busy <= busy[query_row];
      window_busy <= (busy & window_rows) != '0;
    end
  end

  // row select in two halves, with the new state folded into the upper half
  logic [15:0] reserve_high;
  logic [15:0] reserve_low;
  logic [15:0] store_high;
  logic [15:0] held_high;
  logic [15:0] store_low;
  logic [15:0] su_high;
  logic [15:0] done_high;
  logic [15:0] su_low;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      reserve_high[k] = reserve_valid && (reserve_row[7:4] == 4'(k));
      reserve_low[k] = reserve_row[3:0] == 4'(k);
      store_high[k] = store_valid && (store_row[7:4] == 4'(k));
      held_high[k] = store_valid && store_write && (store_row[7:4] == 4'(k));
      store_low[k] = store_row[3:0] == 4'(k);
      su_high[k] = update_valid && (update_row[7:4] == 4'(k));
      done_high[k] = update_valid && update_state[0] && (update_row[7:4] == 4'(k));
      su_low[k] = update_row[3:0] == 4'(k);
    end
  end

  // state array; the ports never meet on one row
  for (genvar r = 0; r < 256; r++) begin : g_row
    logic change;
    logic [1:0] next;

    assign change = (reserve_high[r / 16] && reserve_low[r % 16]) || (store_high[r / 16] && store_low[r % 16]) ||
                    (su_high[r / 16] && su_low[r % 16]);
    assign next[0] = (reserve_high[r / 16] && reserve_low[r % 16]) || (done_high[r / 16] && su_low[r % 16]);
    assign next[1] = (held_high[r / 16] && store_low[r % 16]) || (done_high[r / 16] && su_low[r % 16]);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[r] <= SLOT_FREE;
      end else if (change) begin
        state[r] <= next;
      end
    end
  end

endmodule
