module ers_tb_link
  import ers_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic        rx_clk,
  output logic [31:0] rx_data,
  output logic [1:0]  rx_frame,
  input  longint      epoch,
  input  longint      probe_edge,
  output int          probe_launched,
  input  longint      epoch_after,
  input  longint      epoch_next,
  output int          launched,
  output int          measured,
  output int          first_cycle,
  output int          last_cycle,
  output longint      first_rise
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [31:0] params [PARAMS];
  logic [127:0] cells [MAX_CELLS];
  int index [$];

  string name;
  int period;
  int quarter;
  int phase;
  bit pinned;
  int pin;

  // a cell after a reset starts at the rising edge that the testbench names once the reset has ended
  int probe_start;

  function automatic int start_of(input int position, input longint first);
    if (cells[index[position]][56 + CELL_AFTER_RESET]) begin
      return probe_start < 0 ? 32'h3FFF_FFFF : probe_start;
    end
    return int'(cells[index[position]][127:96]) + int'(first);
  endfunction

  // beat content of one cycle
  function automatic logic [63:0] cell_beat(input int item, input int beat);
    logic [127:0] record;
    logic [127:0] head;
    logic [61:0] reserved;
    logic [7:0] flags;
    logic [511:0] data;
    record = cells[item];
    flags = record[63:56];
    reserved = flags[CELL_RESERVED] ? mix64({32'd0, record[31:0]} ^ 64'h5A5A)[61:0] : 62'd0;
    if (beat < 2) begin
      head = header(record[89:80], record[79:64], record[55:32], reserved, flags[CELL_BAD_CRC]);
      return beat == 0 ? head[127:64] : head[63:0];
    end
    data = payload(record[31:0]);
    return data[64*(beat-2) +: 64];
  endfunction

  initial begin
    rx_clk = 1'b0;
    rx_data = '0;
    rx_frame = 2'b00;
    launched = 0;
    measured = 0;
    first_cycle = -1;
    last_cycle = -1;
    first_rise = -1;
    probe_launched = 0;
    probe_start = -1;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    foreach (params[i]) params[i] = '0;
    $readmemh(case_file(name, "params.hex"), params);
    $readmemh(case_file(name, "cells.hex"), cells);
    for (int i = 0; i < int'(params[P_CELLS]); i++) begin
      if (int'(cells[i][95:94]) == LINK) begin
        index.push_back(i);
      end
    end
    period = int'(params[P_LINK_PS + LINK]);
    phase = int'(params[P_LINK_PHASE_PS + LINK]);
    quarter = period / 4;
    pinned = params[P_PINNED] != 0;
    pin = int'(params[P_PIN_PS + LINK]);
  end

  // clock and data, each half beat centred on its edge
  initial begin
    int cycle;
    int position;
    int start;
    int length;
    int beat;
    logic [7:0] flags;
    logic [63:0] word;
    logic [3:0] code;
    longint first;
    #1;
    #(phase - quarter - 1);
    cycle = 0;
    first = -1;
    position = 0;
    forever begin
      word = 64'd0;
      code = 4'b1100;

      // A pinned run places the first rising edge after the epoch at its own phase, whatever the time of the
      // epoch, by stretching the low phase of the cycle that would hold it. The traffic then meets the core
      // clock and the timebase as in the run that the phases were taken from.
      if (pinned && first < 0 && epoch_next >= 0 && longint'($time) + period > epoch_next + pin - quarter) begin
        #(epoch_next + pin - quarter - longint'($time));
        first = cycle;
        first_rise = longint'($time) + quarter;
      end

      // cell cycles count from the first rising edge after the epoch
      if (first < 0 && epoch >= 0 && longint'($time) + quarter >= epoch) begin
        first = cycle;
        first_rise = longint'($time) + quarter;
      end
      if (first >= 0 && position < index.size() && cells[index[position]][56 + CELL_AFTER_RESET] && probe_start < 0
          && longint'($time) + quarter == probe_edge) begin
        probe_start = cycle;
      end
      while (first >= 0 && position < index.size() && cycle >= start_of(position, first) + 10) begin
        if (cells[index[position]][56 + CELL_AFTER_RESET]) probe_start = -1;
        position++;
      end
      if (first >= 0 && position < index.size()) begin
        start = start_of(position, first);
        flags = cells[index[position]][63:56];
        length = flags[CELL_FRAME] ? 1 : (flags[CELL_TRUNCATE] ? TRUNCATED_BEATS : 10);
        beat = cycle - start;
        if (beat >= 0 && beat < length) begin
          if (flags[CELL_FRAME]) begin
            code = flags[CELL_CONTINUATION] ? 4'b0000 : 4'b0001;
          end else begin
            word = cell_beat(index[position], beat);
            code = beat == 0 ? 4'b0011 : 4'b0000;
            if (beat == 0) begin
              launched++;
              if (flags[CELL_AFTER_RESET]) probe_launched++;
              if (flags[CELL_MEASURED]) begin
                measured++;
                if (first_cycle < 0) begin
                  first_cycle = cycle;
                end
                last_cycle = cycle;
              end
            end
          end
        end
      end

      // code is {f1f, f1r, f0f, f0r}
      // a half beat that changes nothing takes no time step of its own, which saves simulation time
      rx_data = word[31:0];
      rx_frame = {code[2], code[0]};
      #(quarter);
      rx_clk = 1'b1;
      if (word[63:32] != word[31:0] || code[3] != code[2] || code[1] != code[0]) begin
        #(quarter);
        rx_data = word[63:32];
        rx_frame = {code[3], code[1]};
        #(quarter);
      end else begin
        #(2 * quarter);
      end
      rx_clk = 1'b0;
      cycle++;

      // Idle cycles that end before the epoch can fall need no time step for their data either. They stop a cycle
      // and a quarter early, so that a pinned first edge, which can come a quarter before epoch_after, is never
      // inside a skipped cycle.
      while (first < 0 && epoch < 0 && (epoch_after < 0 || longint'($time) + 2 * period - 2 * quarter < epoch_after)) begin
        #(period - 2 * quarter);
        rx_clk = 1'b1;
        #(2 * quarter);
        rx_clk = 1'b0;
        cycle++;
      end
      #(period - 3 * quarter);
    end
  end

endmodule
