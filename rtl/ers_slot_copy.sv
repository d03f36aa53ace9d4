module ers_slot_copy
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                             clk,
  input  logic                             rst,

  // the updates of every bank's array, in the same cycles
  input  logic [NUM_BANKS-1:0]             reserve_hot,
  input  logic [ROW_W-1:0]                 reserve_row,
  input  logic [NUM_BANKS-1:0]             store_hot,
  input  logic [NUM_BANKS-1:0]             abandon_hot,
  input  logic [ROW_W-1:0]                 store_row,
  input  logic                             su_valid,
  input  logic [BANK_W-1:0]                su_bank,
  input  logic [ROW_W-1:0]                 su_row,
  input  logic [1:0]                       su_op,

  // release step queries, combinational; a reservation counts from its own cycle on, and a release step update
  // from the cycle after it
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]  sq_row,
  output logic [NUM_BANKS-1:0][1:0]        sq_state,
  input  logic [BANK_W-1:0]                own_bank,
  input  logic [ROW_W-1:0]                 own_row,
  output logic [1:0]                       own_state
);

  logic [255:0][1:0] state [NUM_BANKS];

  // release step updates wait one cycle, as in the banks
  logic update_valid;
  logic [BANK_W-1:0] update_bank;
  logic [ROW_W-1:0] update_row;
  logic [1:0] update_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= su_valid;
    end
    update_bank <= su_bank;
    update_row <= su_row;
    update_state <= (su_op == SU_RESCUE) ? SLOT_DONE : SLOT_FREE;
  end

  // queries with the updates in flight
  logic [NUM_BANKS-1:0][1:0] own_state_bank;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_query
    logic update_here;

    assign update_here = update_valid && (update_bank == BANK_W'(b));

    always_comb begin
      if (reserve_hot[b] && (reserve_row == sq_row[b])) begin
        sq_state[b] = SLOT_RESERVED;
      end else if (update_here && (update_row == sq_row[b])) begin
        sq_state[b] = update_state;
      end else begin
        sq_state[b] = state[b][sq_row[b]];
      end
      if (reserve_hot[b] && (reserve_row == own_row)) begin
        own_state_bank[b] = SLOT_RESERVED;
      end else if (update_here && (update_row == own_row)) begin
        own_state_bank[b] = update_state;
      end else begin
        own_state_bank[b] = state[b][own_row];
      end
    end
  end

  assign own_state = own_state_bank[own_bank];

  // state arrays; the updates never meet on one row
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        state[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (reserve_hot[b]) begin
          state[b][reserve_row] <= SLOT_RESERVED;
        end
        if (store_hot[b]) begin
          state[b][store_row] <= SLOT_HELD;
        end
        if (abandon_hot[b]) begin
          state[b][store_row] <= SLOT_FREE;
        end
      end
      if (update_valid) begin
        state[update_bank][update_row] <= update_state;
      end
    end
  end

endmodule
