module ers_slot_states
  import ers_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // updates, registered here and applied a cycle after the top's copy applies them
  input  logic               reserve_valid,
  input  logic [ROW_W-1:0]   reserve_row,
  input  logic               store_valid,
  input  logic               abandon_valid,
  input  logic [ROW_W-1:0]   store_row,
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

  // The array runs one cycle behind the top's copy, so that every update enters a register at the port. A
  // reservation, store or abandon is applied at the end of the cycle after its own, and a release step update,
  // which the copy already delays by one cycle, at the end of the second cycle after its own. The queries
  // read the array with the updates of this cycle applied, which is the copy's array of the cycle before.
  logic [255:0][1:0] state;

  logic reserve_q;
  logic [ROW_W-1:0] reserve_row_q;
  logic store_q;
  logic abandon_q;
  logic [ROW_W-1:0] store_row_q;
  logic su_q;
  logic [ROW_W-1:0] su_row_q;
  logic su_done_q;
  logic update_valid;
  logic [ROW_W-1:0] update_row;
  logic update_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_q <= 1'b0;
      store_q <= 1'b0;
      abandon_q <= 1'b0;
      su_q <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      reserve_q <= reserve_valid;
      store_q <= store_valid;
      abandon_q <= abandon_valid;
      su_q <= su_valid;
      update_valid <= su_q;
    end
    reserve_row_q <= reserve_row;
    store_row_q <= store_row;
    su_row_q <= su_row;
    su_done_q <= su_done;
    update_row <= su_row_q;
    update_done <= su_done_q;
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
      reserve_high[k] = reserve_q && (reserve_row_q[7:4] == 4'(k));
      reserve_low[k] = reserve_row_q[3:0] == 4'(k);
      store_high[k] = (store_q || abandon_q) && (store_row_q[7:4] == 4'(k));
      held_high[k] = store_q && (store_row_q[7:4] == 4'(k));
      store_low[k] = store_row_q[3:0] == 4'(k);
      su_high[k] = update_valid && (update_row[7:4] == 4'(k));
      done_high[k] = update_valid && update_done && (update_row[7:4] == 4'(k));
      su_low[k] = update_row[3:0] == 4'(k);
    end
  end

  // state array; the updates never meet on one row
  logic [255:0] busy_next;

  for (genvar r = 0; r < 256; r++) begin : g_row
    logic change;
    logic [1:0] next;

    assign change = (reserve_high[r / 16] && reserve_low[r % 16]) || (store_high[r / 16] && store_low[r % 16]) ||
                    (su_high[r / 16] && su_low[r % 16]);
    assign next[0] = (reserve_high[r / 16] && reserve_low[r % 16]) || (done_high[r / 16] && su_low[r % 16]);
    assign next[1] = (held_high[r / 16] && store_low[r % 16]) || (done_high[r / 16] && su_low[r % 16]);
    assign busy_next[r] = change ? (next != SLOT_FREE) : (state[r] != SLOT_FREE);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[r] <= SLOT_FREE;
      end else if (change) begin
        state[r] <= next;
      end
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

  // the query registers load only with a query, so both answers stay low until the first one
  logic queried;

  always_ff @(posedge clk) begin
    if (rst) begin
      queried <= 1'b0;
    end else if (query_valid) begin
      queried <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_busy <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      query_busy <= queried && busy_next[query_row_q];
      window_busy <= queried && (busy_next & window_rows) != '0;
    end
  end

endmodule
