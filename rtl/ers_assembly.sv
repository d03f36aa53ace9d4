module ers_assembly
  import ers_pkg::*;
#(
  parameter int BANK_W = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 link_reset,

  // beats from the link
  input  logic                 beat_valid,
  input  logic [BEAT_W-1:0]    beat_data,
  output logic                 beat_ready,

  // classification
  output logic                 cls_request,
  output logic [CONN_W-1:0]    cell_conn,
  output logic [SEQ_W-1:0]     cell_seq,
  output logic [TIME_W-1:0]    cell_timestamp,
  output logic                 cell_hdr_error,
  input  logic                 cls_take,
  input  logic                 result_valid,
  input  logic                 result_accept,
  input  logic                 result_retry,
  input  logic [BANK_W-1:0]    result_bank,
  input  logic [ROW_W-1:0]     result_row,
  input  logic [TIME_W-1:0]    result_due,

  // store and abandon
  output logic                 store_request,
  output logic                 abandon_request,
  output logic [BANK_W-1:0]    slot_bank,
  output logic [ROW_W-1:0]     slot_row,
  output logic [TIME_W-1:0]    slot_due,
  output logic [CONN_W-1:0]    slot_conn,
  output logic [SEQ_W-1:0]     slot_seq,
  input  logic                 store_take,
  input  logic                 abandon_take,
  output logic [1:0]           write_select,
  output logic [1:0][3:0][127:0] payload
);

  typedef enum logic [2:0] {
    FREE,
    FULL,
    KILLED,
    ACCEPTED,
    WRITING,
    ABANDON
  } cell_state_t;

  // two cell buffers, so that the next cell is collected while one waits for its write
  cell_state_t [1:0] state;
  logic fill;
  logic first;
  logic [3:0] count;
  logic in_flight;
  logic flight;

  logic [1:0][CONN_W-1:0] conn;
  logic [1:0][SEQ_W-1:0] seq;
  logic [1:0][TIME_W-1:0] timestamp;
  logic [1:0] hdr_error;
  logic [1:0][BANK_W-1:0] bank;
  logic [1:0][ROW_W-1:0] row;
  logic [1:0][TIME_W-1:0] due;
  logic [1:0][3:0][127:0] slices;

  // beat collection
  logic beat_take;
  logic beat_start;
  logic [3:0] beat_number;
  logic beat_next;
  logic complete;

  assign beat_ready = (state[fill] == FREE) && !link_reset;
  assign beat_take = beat_valid && beat_ready;
  assign beat_start = beat_data[64];
  assign beat_number = beat_data[69:66];
  assign beat_next = !beat_start && (count != 4'd0) && (beat_number == count);
  assign complete = beat_take && beat_next && (count == 4'(CELL_BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      fill <= 1'b0;
      first <= 1'b0;
    end else if (link_reset) begin
      count <= 4'd0;
    end else if (beat_take && beat_start) begin
      count <= (beat_number == 4'd0) ? 4'd1 : 4'd0;
    end else if (complete) begin
      count <= 4'd0;
      fill <= !fill;
      first <= (state[!fill] == FREE) ? fill : !fill;
    end else if (beat_take && beat_next) begin
      count <= count + 4'd1;
    end
  end

  // oldest completed cell first
  logic classify_buffer;
  logic store_buffer;
  logic abandon_buffer;

  assign classify_buffer = (state[first] == FULL) ? first : !first;
  assign store_buffer = (state[first] == ACCEPTED) ? first : !first;
  assign abandon_buffer = (state[0] == ABANDON) ? 1'b0 : 1'b1;

  assign cls_request = (state[classify_buffer] == FULL) && !in_flight && !link_reset;
  assign cell_conn = conn[classify_buffer];
  assign cell_seq = seq[classify_buffer];
  assign cell_timestamp = timestamp[classify_buffer];
  assign cell_hdr_error = hdr_error[classify_buffer];

  assign abandon_request = (state[abandon_buffer] == ABANDON);
  assign store_request = (state[store_buffer] == ACCEPTED);
  assign slot_bank = abandon_request ? bank[abandon_buffer] : bank[store_buffer];
  assign slot_row = abandon_request ? row[abandon_buffer] : row[store_buffer];
  assign slot_due = due[store_buffer];
  assign slot_conn = abandon_request ? conn[abandon_buffer] : conn[store_buffer];
  assign slot_seq = seq[store_buffer];
  assign payload = slices;

  // classification in flight, one per link
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else if (result_valid) begin
      in_flight <= 1'b0;
    end else if (cls_take) begin
      in_flight <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cls_take) begin
      flight <= classify_buffer;
    end
  end

  // buffer read by the crossbar in the cycle after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else begin
      write_select[0] <= store_take && (store_buffer == 1'b0);
      write_select[1] <= store_take && (store_buffer == 1'b1);
    end
  end

  // buffer states
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic outcome;

    assign outcome = result_valid && (flight == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (complete && (fill == 1'(b))) begin
              state[b] <= FULL;
            end
          end
          FULL: begin
            if (outcome) begin
              if (result_accept) begin
                state[b] <= link_reset ? ABANDON : ACCEPTED;
              end else if (!result_retry || link_reset) begin
                state[b] <= FREE;
              end
            end else if (link_reset) begin
              state[b] <= (in_flight && (flight == 1'(b))) ? KILLED : FREE;
            end
          end
          KILLED: begin
            if (outcome) begin
              state[b] <= result_accept ? ABANDON : FREE;
            end
          end
          ACCEPTED: begin
            if (store_take && (store_buffer == 1'(b))) begin
              state[b] <= WRITING;
            end else if (link_reset) begin
              state[b] <= ABANDON;
            end
          end
          WRITING: begin
            state[b] <= FREE;
          end
          ABANDON: begin
            if (abandon_take && (abandon_buffer == 1'(b))) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end

    // header fields
    logic header_clk;

    ers_clock_gate u_gate_header (
      .clk         (clk),
      .enable      (beat_take && beat_start && (fill == 1'(b))),
      .test_enable (scan_en),
      .gclk        (header_clk)
    );

    logic [CONN_W+SEQ_W+TIME_W-1:0] header_q;

    always_ff @(posedge header_clk) begin
      header_q <= beat_data[63:14];
    end

    assign conn[b] = header_q[SEQ_W+TIME_W +: CONN_W];
    assign seq[b] = header_q[TIME_W +: SEQ_W];
    assign timestamp[b] = header_q[TIME_W-1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        hdr_error[b] <= 1'b0;
      end else if (beat_take && beat_start && (fill == 1'(b))) begin
        hdr_error[b] <= 1'b0;
      end else if (beat_take && beat_next && (fill == 1'(b))) begin
        hdr_error[b] <= hdr_error[b] | beat_data[65];
      end
    end

    // reserved slot of an accepted cell
    always_ff @(posedge clk) begin
      if (outcome && result_accept) begin
        bank[b] <= result_bank;
        row[b] <= result_row;
        due[b] <= result_due;
      end
    end

    // payload, one register group per slice and one clock gate per beat; a gate opens for any beat
    // taken at its position, since the enable must not wait for the beat's own flags, which arrive late
    // from the receiver. A start or out-of-order beat then loads the group too, but it also restarts
    // or drops the cell being collected, so the group is written again before that buffer completes.
    for (genvar k = 2; k < CELL_BEATS; k++) begin : g_beat
      logic beat_clk;

      ers_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (beat_take && (count == 4'(k)) && (fill == 1'(b))),
        .test_enable (scan_en),
        .gclk        (beat_clk)
      );

      logic [63:0] beat_q;

      always_ff @(posedge beat_clk) begin
        beat_q <= beat_data[63:0];
      end

      assign slices[b][(k - 2) / 2][64 * ((k - 2) % 2) +: 64] = beat_q;
    end
  end

endmodule
