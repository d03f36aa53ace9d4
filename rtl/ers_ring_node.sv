module ers_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic [15:0] access_addr,
  output logic        access_write,
  input  logic        reg_hit,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,

  output logic        write_valid,
  output logic [15:0] write_addr,
  output logic [31:0] write_data
);

  // framing
  logic       framed;
  logic       take;
  logic [2:0] position;

  // a packet whose first byte went by in reset, or before a low valid was seen, is dropped whole, so
  // the node never takes the tail of one packet for the start of the next
  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= !in_valid;
    end else if (!in_valid) begin
      framed <= 1'b1;
    end
  end

  assign take = in_valid && framed;

  // the bytes of a packet come in consecutive cycles, so a low valid always ends the packet
  always_ff @(posedge clk) begin
    if (rst || !in_valid) begin
      position <= 3'd0;
    end else if (take) begin
      position <= position + 3'd1;
    end
  end

  // packet fields as they arrive
  logic [7:6]  command;
  logic        access_check;
  logic [7:0]  addr_low;
  logic [23:0] data_low;

  always_ff @(posedge clk) begin
    if (take) begin
      case (position)
        3'd0: command <= in_data[7:6];
        3'd1: addr_low <= in_data;
        3'd3: data_low[7:0] <= in_data;
        3'd4: data_low[15:8] <= in_data;
        3'd5: data_low[23:16] <= in_data;
        default: ;
      endcase
    end
  end

  // decision, taken while byte 2 arrives and byte 0 is about to leave
  logic hit;
  logic execute_write;
  logic execute_read;

  assign access_check = take && position == 3'd2;
  assign access_addr = {in_data, addr_low};
  assign access_write = command[7];
  assign hit = access_check && reg_hit && !command[6];

  logic        packet_write;
  logic        packet_read;
  logic [31:0] read_word;
  logic [15:0] access_addr_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_write <= 1'b0;
      packet_read <= 1'b0;
    end else if (access_check) begin
      packet_write <= hit && !reg_error && command[7];
      packet_read <= hit && !reg_error && !command[7];
    end
  end

  always_ff @(posedge clk) begin
    if (access_check) begin
      read_word <= reg_rdata;
      access_addr_held <= access_addr;
    end
  end

  assign execute_write = packet_write && take && position == 3'd6;
  assign execute_read = packet_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= execute_write;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_write) begin
      write_addr <= access_addr_held;
      write_data <= {in_data, data_low};
    end
  end

  // two bytes of delay, so byte 0 leaves after the address is known
  logic       delay_valid [2];
  logic [7:0] delay_data [2];
  logic [2:0] delay_position [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      delay_valid[0] <= take;
      delay_valid[1] <= delay_valid[0];
      out_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= in_data;
    delay_data[1] <= delay_data[0];
    delay_position[0] <= position;
    delay_position[1] <= delay_position[0];
  end

  // done and error in byte 0, read data in bytes 3 to 6
  always_ff @(posedge clk) begin
    out_data <= delay_data[1];
    if (delay_position[1] == 3'd0 && hit) begin
      out_data[6] <= 1'b1;
      out_data[5] <= reg_error;
    end
    if (execute_read) begin
      case (delay_position[1])
        3'd3: out_data <= read_word[7:0];
        3'd4: out_data <= read_word[15:8];
        3'd5: out_data <= read_word[23:16];
        3'd6: out_data <= read_word[31:24];
        default: ;
      endcase
    end
  end

endmodule
