module ers_drain_hold
  import ers_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // cells drained by one bank, from its registers
  input  logic                            drain_valid,
  input  logic [DESC_W-1:DESC_PLANE_LSB]  desc_data,

  // toward the near queue
  output logic                            hold_valid,
  output logic [DESC_W-1:0]               hold_desc,
  input  logic                            hold_take
);

  // Three hold registers take the cells of the bank's two drain chains while a drained cell still waits for
  // the near queue. The bank keeps its own count of them from the same pops and the takes, a cycle later.
  logic [DESC_W-1:DESC_PLANE_LSB] hold_data [3];
  logic [1:0]                     hold_count;
  logic [1:0]                     hold_head;
  logic [1:0]                     hold_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      hold_head <= '0;
      hold_tail <= '0;
    end else begin
      hold_count <= hold_count + 2'(drain_valid) - 2'(hold_take);
      if (drain_valid) begin
        hold_tail <= (hold_tail == 2'd2) ? 2'd0 : hold_tail + 2'd1;
      end
      if (hold_take) begin
        hold_head <= (hold_head == 2'd2) ? 2'd0 : hold_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      hold_data[hold_tail] <= desc_data;
    end
  end

  assign hold_valid = hold_count != 2'd0;
  // the head counts 0 to 2, and code 3 reads the last entry, so no state of the counter selects past the array
  assign hold_desc = {hold_head[1] ? hold_data[2] : hold_head[0] ? hold_data[1] : hold_data[0], DESC_PLANE_LSB'(0)};

endmodule
