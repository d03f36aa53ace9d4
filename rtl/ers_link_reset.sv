module ers_link_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_active,
  output logic rx_reset_request,
  output logic link_reset,
  output logic link_reset_next
);

  typedef enum logic [1:0] {
    REQUEST = 2'd0,
    CONFIRM = 2'd1,
    RELEASE = 2'd2,
    RUN = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   rx_active_sync;

  ers_sync_bit u_active_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (rx_active),
    .q   (rx_active_sync)
  );

  // four-phase handshake with the receive side, so the read side is in reset before the
  // write side enters it and leaves it only after the write side has left it
  always_comb begin
    case (state)
      REQUEST: state_next = rx_active_sync ? REQUEST : CONFIRM;
      CONFIRM: begin
        if (rx_active_sync) begin
          state_next = REQUEST;
        end else if (core_rst_n) begin
          state_next = RELEASE;
        end else begin
          state_next = CONFIRM;
        end
      end
      RELEASE: begin
        if (!rx_active_sync) begin
          state_next = RELEASE;
        end else if (core_rst_n) begin
          state_next = RUN;
        end else begin
          state_next = REQUEST;
        end
      end
      RUN: state_next = core_rst_n ? RUN : REQUEST;
      default: state_next = REQUEST;
    endcase
  end

  assign link_reset_next = state_next != RUN;

  // a reset in RELEASE requests the receive side's reset again at once; REQUEST then waits until that
  // side reports it, and the state is known after the first reset edge whatever it held before
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= REQUEST;
    end else begin
      state <= state_next;
    end
    link_reset <= link_reset_next;
    rx_reset_request <= state_next == REQUEST || state_next == CONFIRM;
  end

endmodule
