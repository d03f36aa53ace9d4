module ers_handshake (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_start,
  input  logic ring_abandon,
  output logic ring_busy,
  output logic ring_done,

  input  logic core_clk,
  input  logic core_rst,
  output logic core_take,
  output logic core_working,
  input  logic core_finish
);

  // ring side
  typedef enum logic [1:0] {
    RING_IDLE = 2'd0,
    RING_REQUEST = 2'd1,
    RING_DROP = 2'd2,
    RING_ABANDON = 2'd3
  } ring_state_t;

  ring_state_t ring_state;
  ring_state_t ring_next;
  logic        request;
  logic        ack_sync;

  always_comb begin
    ring_next = ring_state;
    case (ring_state)
      RING_IDLE: begin
        if (ring_start && !ring_abandon) begin
          ring_next = RING_REQUEST;
        end
      end
      RING_REQUEST: begin
        if (ring_abandon) begin
          ring_next = RING_ABANDON;
        end else if (ack_sync) begin
          ring_next = RING_DROP;
        end
      end
      RING_DROP: begin
        if (ring_abandon) begin
          ring_next = RING_ABANDON;
        end else if (!ack_sync) begin
          ring_next = RING_IDLE;
        end
      end
      default: begin
        if (!ring_abandon && !ack_sync) begin
          ring_next = RING_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      ring_state <= ring_next;
      request <= ring_next == RING_REQUEST;
    end
  end

  assign ring_busy = ring_state == RING_REQUEST || ring_state == RING_DROP;
  assign ring_done = ring_state == RING_REQUEST && !ring_abandon && ack_sync;

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_WORK = 2'd1,
    CORE_DONE = 2'd2
  } core_state_t;

  core_state_t core_state;
  core_state_t core_next;
  logic        request_sync;
  logic        ack;

  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_IDLE: begin
        if (request_sync) begin
          core_next = CORE_WORK;
        end
      end
      CORE_WORK: begin
        if (core_finish) begin
          core_next = CORE_DONE;
        end
      end
      CORE_DONE: begin
        if (!request_sync) begin
          core_next = CORE_IDLE;
        end
      end
      default: core_next = CORE_IDLE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
    end else begin
      core_state <= core_next;
      ack <= core_next == CORE_DONE;
    end
  end

  assign core_take = !core_rst && core_state == CORE_IDLE && request_sync;
  assign core_working = core_state == CORE_WORK;

  // crossings
  ers_sync_bit u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_sync)
  );

  ers_sync_bit u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack),
    .q   (ack_sync)
  );

endmodule
