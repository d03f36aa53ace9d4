module ers_link_framer (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic [33:0] rise_q,
  input  logic [33:0] fall_q,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [69:0] fifo_wdata,
  output logic        frame_event,
  output logic        crc_event
);

  // beat register
  logic [63:0] beat_data;
  logic [3:0]  beat_code;

  always_ff @(posedge rx_clk) begin
    beat_data <= {fall_q[31:0], rise_q[31:0]};
    beat_code <= {rise_q[32], fall_q[32], rise_q[33], fall_q[33]};
  end

  // framing codes
  logic code_start;
  logic code_idle;
  logic code_cont;
  logic code_bad;

  assign code_start = beat_code == 4'b1100;
  assign code_idle = beat_code == 4'b0011;
  assign code_cont = beat_code == 4'b0000;
  assign code_bad = !(code_start || code_idle || code_cont);

  // cell state and beat counter
  logic       in_cell;
  logic [3:0] last_beat;
  logic       out_valid;
  logic       out_start;
  logic [3:0] out_beat;
  logic [63:0] out_data;
  logic       code_error;

  always_ff @(posedge rx_clk) begin
    if (rst) begin
      in_cell <= 1'b0;
      last_beat <= 4'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_beat <= 4'd0;
      code_error <= 1'b0;
    end else begin
      out_valid <= code_start || (code_cont && in_cell);
      out_start <= code_start;
      out_beat <= code_start ? 4'd0 : last_beat + 4'd1;
      code_error <= code_bad || ((code_start || code_idle) && in_cell) || (code_cont && !in_cell);
      if (code_start) begin
        in_cell <= 1'b1;
        last_beat <= 4'd0;
      end else if (code_cont && in_cell && last_beat != 4'd8) begin
        last_beat <= last_beat + 4'd1;
      end else begin
        in_cell <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    out_data <= beat_data;
  end

  // header check
  logic [15:0] syndrome;

  ers_crc16 u_crc (
    .clk      (rx_clk),
    .start    (code_start),
    .data     (beat_data),
    .syndrome (syndrome)
  );

  logic crc_bad;
  logic header_error;
  logic cell_error;

  assign crc_bad = syndrome != 16'h0000;

  always_comb begin
    if (out_start) begin
      header_error = 1'b0;
    end else if (out_beat == 4'd1) begin
      header_error = crc_bad;
    end else begin
      header_error = cell_error;
    end
  end

  // overflow drops the rest of the cell
  logic dropping;
  logic overflow;

  assign overflow = out_valid && fifo_full && (out_start || !dropping);
  assign fifo_write = out_valid && !fifo_full && (out_start || !dropping);
  assign fifo_wdata = {out_beat, header_error, out_start, out_data};
  assign frame_event = code_error || overflow;
  assign crc_event = out_valid && out_beat == 4'd1 && crc_bad;

  always_ff @(posedge rx_clk) begin
    if (rst) begin
      cell_error <= 1'b0;
      dropping <= 1'b0;
    end else if (out_valid) begin
      cell_error <= header_error;
      if (out_start) begin
        dropping <= fifo_full;
      end else if (fifo_full) begin
        dropping <= 1'b1;
      end
    end
  end

endmodule
