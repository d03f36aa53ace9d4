module ers_slot_states
  import ers_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // updates, applied at the end of the cycle
  input  logic               reserve_valid,
  input  logic [ROW_W-1:0]   reserve_row,
  input  logic               store_valid,
  input  logic               abandon_valid,
  input  logic [ROW_W-1:0]   store_row,

  // release step updates, applied at the end of the next cycle
  input  logic               su_valid,
  input  logic [ROW_W-1:0]   su_row,
  input  logic               su_done,

  // classifier queries, registered here and answered from a register in the cycle after
  input  logic               query_valid,
  input  logic [ROW_W-1:0]   query_row,
  output logic               query_busy,
  input  logic [ROW_W-1:0]   window_base,
  input  logic [2:0]         window_size,
  output logic               window_busy
);

  logic [255:0][1:0] state;
  logic [255:0] busy;

  // release step updates wait one cycle, so that their late row select stays off the state array
  logic update_valid;
  logic [ROW_W-1:0] update_row;
  logic update_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= su_valid;
    end
    update_row <= su_row;
    update_done <= su_done;
  end

  always_comb begin
    for (int r = 0; r < 256; r++) begin
      busy[r] = state[r] != SLOT_FREE;
    end
  end

  // classifier queries
  logic [ROW_W-1:0] query_row_q;
  logic [ROW_W-1:0] window_base_q;
  logic [2:0] window_size_q;

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_row_q <= query_row;
      window_base_q <= window_base;
      window_size_q <= window_size;
    end
  end

  // window rows: the row bits above the size match the base, decoded in two halves
  logic [ROW_W-1:0] window_care;
  logic [15:0] window_high;
  logic [15:0] window_low;
  logic [255:0] window_rows;

  assign window_care = 8'hff << window_size_q;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      window_high[k] = ((4'(k) ^ window_base_q[7:4]) & window_care[7:4]) == 4'd0;
      window_low[k] = ((4'(k) ^ window_base_q[3:0]) & window_care[3:0]) == 4'd0;
    end
    for (int high = 0; high < 16; high++) begin
      for (int low = 0; low < 16; low++) begin
        window_rows[16 * high + low] = window_high[high] && window_low[low];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_busy <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      query_busy <= busy[query_row_q];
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
      store_high[k] = (store_valid || abandon_valid) && (store_row[7:4] == 4'(k));
      held_high[k] = store_valid && (store_row[7:4] == 4'(k));
      store_low[k] = store_row[3:0] == 4'(k);
      su_high[k] = update_valid && (update_row[7:4] == 4'(k));
      done_high[k] = update_valid && update_done && (update_row[7:4] == 4'(k));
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
