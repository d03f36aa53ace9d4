module ers_assembly
  import ers_pkg::*;
#(
  parameter int BANK_W = 3
) (
  input  logic                 clk,
  input  logic                 rst,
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
  input  logic                 store_take,
  input  logic                 abandon_done,
  output logic [3:0][127:0]    payload
);

  typedef enum logic [2:0] {
    COLLECT,
    FULL,
    KILLED,
    ACCEPTED,
    WRITING,
    ABANDON
  } cell_state_t;

  cell_state_t state;
  logic [3:0] count;
  logic in_flight;
  logic beat_take;
  logic beat_start;
  logic [3:0] beat_number;
  logic beat_next;

  assign beat_ready = (state == COLLECT) && !link_reset;
  assign beat_take = beat_valid && beat_ready;
  assign beat_start = beat_data[64];
  assign beat_number = beat_data[69:66];
  assign beat_next = !beat_start && (count != 4'd0) && (beat_number == count);

  // cell state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COLLECT;
      count <= 4'd0;
      in_flight <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (link_reset) begin
            count <= 4'd0;
          end else if (beat_take && beat_start) begin
            count <= (beat_number == 4'd0) ? 4'd1 : 4'd0;
          end else if (beat_take && beat_next) begin
            if (count == 4'(CELL_BEATS - 1)) begin
              count <= 4'd0;
              state <= FULL;
            end else begin
              count <= count + 4'd1;
            end
          end
        end
        FULL: begin
          if (result_valid) begin
            in_flight <= 1'b0;
            if (result_accept) begin
              state <= link_reset ? ABANDON : ACCEPTED;
            end else if (!result_retry || link_reset) begin
              state <= COLLECT;
            end
          end else if (link_reset) begin
            state <= in_flight ? KILLED : COLLECT;
          end else if (cls_take) begin
            in_flight <= 1'b1;
          end
        end
        KILLED: begin
          if (result_valid) begin
            in_flight <= 1'b0;
            state <= result_accept ? ABANDON : COLLECT;
          end
        end
        ACCEPTED: begin
          if (store_take) begin
            state <= WRITING;
          end else if (link_reset) begin
            state <= ABANDON;
          end
        end
        WRITING: begin
          state <= COLLECT;
        end
        ABANDON: begin
          if (abandon_done) begin
            state <= COLLECT;
          end
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  assign cls_request = (state == FULL) && !in_flight && !link_reset;
  assign store_request = (state == ACCEPTED);
  assign abandon_request = (state == ABANDON);

  // header fields
  always_ff @(posedge clk) begin
    if (beat_take && beat_start) begin
      cell_conn <= beat_data[63:54];
      cell_seq <= beat_data[53:38];
      cell_timestamp <= beat_data[37:14];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_hdr_error <= 1'b0;
    end else if (beat_take && beat_start) begin
      cell_hdr_error <= 1'b0;
    end else if (beat_take && beat_next) begin
      cell_hdr_error <= cell_hdr_error | beat_data[65];
    end
  end

  // reserved slot of an accepted cell
  always_ff @(posedge clk) begin
    if (result_valid && result_accept) begin
      slot_bank <= result_bank;
      slot_row <= result_row;
      slot_due <= result_due;
    end
  end

  // payload, one register group per slice
  for (genvar j = 0; j < 4; j++) begin : g_slice
    always_ff @(posedge clk) begin
      if (beat_take && beat_next && (beat_number == 4'(2 * j + 2))) begin
        payload[j][63:0] <= beat_data[63:0];
      end
      if (beat_take && beat_next && (beat_number == 4'(2 * j + 3))) begin
        payload[j][127:64] <= beat_data[63:0];
      end
    end
  end

endmodule
