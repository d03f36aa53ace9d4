module ers_crc16 (
  input  logic        clk,
  input  logic        start,
  input  logic [63:0] data,
  output logic [15:0] syndrome
);

  localparam logic [15:0] POLY = 16'h1021;
  localparam logic [15:0] INIT = 16'hFFFF;

  function automatic logic [15:0] shift_bit(input logic [15:0] state, input logic bit_in);
    logic feedback;
    feedback = state[15] ^ bit_in;
    return {state[14:0], 1'b0} ^ (feedback ? POLY : 16'h0000);
  endfunction

  // contribution of each header bit to the final remainder
  function automatic logic [15:0][63:0] head_matrix();
    logic [15:0][63:0] matrix;
    logic [15:0] state;
    for (int j = 0; j < 64; j++) begin
      state = 16'h0000;
      for (int k = 63; k >= 0; k--) begin
        state = shift_bit(state, k == j);
      end
      for (int k = 0; k < 48; k++) begin
        state = shift_bit(state, 1'b0);
      end
      for (int i = 0; i < 16; i++) begin
        matrix[i][j] = state[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0][47:0] tail_matrix();
    logic [15:0][47:0] matrix;
    logic [15:0] state;
    for (int j = 0; j < 48; j++) begin
      state = 16'h0000;
      for (int k = 47; k >= 0; k--) begin
        state = shift_bit(state, k == j);
      end
      for (int i = 0; i < 16; i++) begin
        matrix[i][j] = state[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0] init_term();
    logic [15:0] state;
    state = INIT;
    for (int k = 0; k < 112; k++) begin
      state = shift_bit(state, 1'b0);
    end
    return state;
  endfunction

  localparam logic [15:0][63:0] HEAD = head_matrix();
  localparam logic [15:0][47:0] TAIL = tail_matrix();
  localparam logic [15:0] INIT_TERM = init_term();

  logic [15:0] head_term;
  logic [15:0] head_next;
  logic [15:0] syndrome_next;

  // the remainder is linear in the header, so beat 0 and beat 1 are reduced in separate cycles
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_next[i] = INIT_TERM[i] ^ (^(data & HEAD[i]));
      syndrome_next[i] = head_term[i] ^ data[i] ^ (^(data[63:16] & TAIL[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      head_term <= head_next;
    end
    syndrome <= syndrome_next;
  end

endmodule
