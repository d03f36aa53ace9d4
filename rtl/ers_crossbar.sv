module ers_crossbar
  import ers_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              phase,

  // accepted cells
  input  logic [LINKS-1:0]                  store_request,
  input  logic [LINKS-1:0]                  abandon_request,
  input  logic [LINKS-1:0][BANK_W-1:0]      slot_bank,
  input  logic [LINKS-1:0][ROW_W-1:0]       slot_row,
  input  logic [LINKS-1:0][TIME_W-1:0]      slot_due,
  input  logic [LINKS-1:0][CONN_W-1:0]      slot_conn,
  input  logic [LINKS-1:0][SEQ_W-1:0]       slot_seq,
  input  logic [LINKS-1:0][1:0]             write_select,
  input  logic [LINKS-1:0][1:0][3:0][127:0] payload,
  output logic [LINKS-1:0]                  store_take,
  output logic [LINKS-1:0]                  abandon_take,

  // store insert
  output logic                              ins_valid,
  output logic [TIME_W-1:0]                 ins_due,

  // bank write, registered in the bank of the store; the bank adds the list link
  output logic [NUM_BANKS-1:0]              store_valid,
  output logic [NUM_BANKS-1:0]              abandon_valid,
  output logic [ROW_W-1:0]                  store_row,
  output logic [3:0][127:0]                 store_payload,
  output logic [DESC_W-1:DESC_PLANE_LSB]    store_fields,

  // events
  output logic                              ev_valid,
  output logic [CONN_W-1:0]                 ev_conn,
  output logic                              count_discard,
  output logic [PLANE_W-1:0]                count_plane
);

  logic odd;

  assign odd = phase;

  // pick in the odd cycle, abandons first, stores in round robin from the link after the last one
  logic [LINKS-1:0] above;
  logic [LINKS-1:0] store_above;
  logic [LINKS-1:0] store_hot;
  logic [LINKS-1:0] abandon_hot;
  logic [LINKS-1:0] grant;
  logic abandon_any;
  logic store_any;

  function automatic logic [LINKS-1:0] lowest(input logic [LINKS-1:0] candidates);
    logic [LINKS-1:0] below;
    below[0] = 1'b0;
    for (int l = 1; l < LINKS; l++) begin
      below[l] = below[l-1] | candidates[l-1];
    end
    lowest = candidates & ~below;
  endfunction

  assign store_above = store_request & above;
  assign store_hot = lowest((store_above != '0) ? store_above : store_request);
  assign abandon_hot = lowest(abandon_request);
  assign abandon_any = abandon_request != '0;
  assign store_any = store_request != '0;
  assign grant = abandon_any ? abandon_hot : store_hot;

  // selected cell, one-hot multiplexers
  logic [PLANE_W-1:0] grant_link;
  logic [BANK_W-1:0] grant_bank;
  logic [ROW_W-1:0] grant_row;
  logic [TIME_W-1:0] grant_due;
  logic [CONN_W-1:0] grant_conn;
  logic [SEQ_W-1:0] grant_seq;

  always_comb begin
    grant_link = '0;
    grant_bank = '0;
    grant_row = '0;
    grant_due = '0;
    grant_conn = '0;
    grant_seq = '0;
    for (int l = 0; l < LINKS; l++) begin
      grant_link = grant_link | (grant[l] ? PLANE_W'(l) : '0);
      grant_bank = grant_bank | (grant[l] ? slot_bank[l] : '0);
      grant_row = grant_row | (grant[l] ? slot_row[l] : '0);
      grant_due = grant_due | (grant[l] ? slot_due[l] : '0);
      grant_conn = grant_conn | (grant[l] ? slot_conn[l] : '0);
      grant_seq = grant_seq | (grant[l] ? slot_seq[l] : '0);
    end
  end

  logic sel_store;
  logic sel_abandon;
  logic [PLANE_W-1:0] sel_link;
  logic [NUM_BANKS-1:0] sel_bank;
  logic [ROW_W-1:0] sel_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_store <= 1'b0;
      sel_abandon <= 1'b0;
      above <= '0;
    end else if (odd) begin
      sel_abandon <= abandon_any;
      sel_store <= !abandon_any && store_any;
      if (!abandon_any && store_any) begin
        above <= ~(store_hot | (store_hot - LINKS'(1)));
      end
    end else begin
      sel_abandon <= 1'b0;
      sel_store <= 1'b0;
    end
  end

  // the insert fields and the row are kept apart, since the row fans out to every bank
  logic [CONN_W-1:0] ins_conn;

  always_ff @(posedge clk) begin
    if (odd) begin
      sel_link <= grant_link;
      ins_due <= grant_due;
      ins_conn <= grant_conn;
      sel_row <= grant_row;
      for (int b = 0; b < NUM_BANKS; b++) begin
        sel_bank[b] <= grant_bank == BANK_W'(b);
      end
    end
  end

  always_comb begin
    store_take = '0;
    abandon_take = '0;
    for (int l = 0; l < LINKS; l++) begin
      store_take[l] = odd && !abandon_any && store_hot[l];
      abandon_take[l] = odd && abandon_hot[l];
    end
  end

  // store in the even cycle
  assign ins_valid = sel_store;

  // bank select kept one-hot, since it fans out to every bank and the slot-state copy
  assign store_valid = sel_store ? sel_bank : '0;
  assign abandon_valid = sel_abandon ? sel_bank : '0;

  assign store_row = sel_row;
  assign ev_valid = sel_store || sel_abandon;
  assign ev_conn = ins_conn;
  assign count_discard = sel_abandon;
  assign count_plane = sel_link;

  // The payload of the cell is selected in the cycle of its store and registered in its bank, so the bus
  // that passes every bank leaves from the assembly registers through this multiplexer.
  always_comb begin
    store_payload = '0;
    for (int l = 0; l < LINKS; l++) begin
      for (int b = 0; b < 2; b++) begin
        if (write_select[l][b]) begin
          store_payload = store_payload | payload[l][b];
        end
      end
    end
  end

  // descriptor fields, loaded with the pick and registered in the bank at the end of the store
  logic desc_clk;

  ers_clock_gate u_gate_desc (
    .clk         (clk),
    .enable      (odd),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    store_fields <= {grant_conn, grant_seq, grant_due, grant_link};
  end

endmodule
