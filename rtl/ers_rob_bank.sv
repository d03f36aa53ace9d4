module ers_rob_bank
  import ers_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // store, registered here at the end of the cycle of store_valid and written in the next
  input  logic                                store_valid,
  input  logic [ROW_W-1:0]                    store_row,
  input  logic [3:0][127:0]                   store_payload,
  input  logic [DESC_W-1:DESC_PLANE_LSB]      store_fields,
  input  logic [8:0]                          store_link,

  // playout read
  input  logic                                read_valid,
  input  logic [ROW_W-1:0]                    read_row,

  // descriptor port
  input  logic                                dreq_valid,
  input  logic                                dreq_write,
  input  logic [ROW_W-1:0]                    dreq_row,
  input  logic [DESC_W-1:0]                   dreq_wdata,
  output logic                                dreq_grant,
  output logic                                drsp_next,
  output logic                                drsp_valid,
  output logic [DESC_W-1:0]                   drsp_data,

  // playout read data, zero in every cycle without one
  output logic                                capture_valid,
  output logic [CONN_W+SEQ_W-1:0]             capture_tag,
  output logic [3:0][127:0]                   capture_payload
);

  // write data registers
  logic write_clk;
  logic [3:0][127:0] write_payload;
  logic [DESC_W-1:DESC_PLANE_LSB] write_fields;

  ers_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_payload <= store_payload;
    write_fields <= store_fields;
  end

  // address and enables beside the macros
  logic access_payload;
  logic access_desc;
  logic access_write;
  logic access_store;
  logic access_dreq_read;
  logic [ROW_W-1:0] access_row;
  logic [DESC_W-1:0] access_wdata;

  assign dreq_grant = dreq_valid && !store_valid && !read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_payload <= 1'b0;
      access_desc <= 1'b0;
      access_write <= 1'b0;
      access_store <= 1'b0;
      access_dreq_read <= 1'b0;
    end else begin
      access_payload <= store_valid || read_valid;
      access_desc <= store_valid || read_valid || dreq_grant;
      access_write <= store_valid || (dreq_grant && dreq_write);
      access_store <= store_valid;
      access_dreq_read <= dreq_grant && !dreq_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      access_row <= store_row;
    end else if (read_valid) begin
      access_row <= read_row;
    end else begin
      access_row <= dreq_row;
    end
    access_wdata <= dreq_wdata;
  end

  // macros
  logic [3:0][127:0] payload_rdata;
  logic [DESC_W-1:0] desc_rdata;
  logic [DESC_W-1:0] desc_wdata;

  for (genvar j = 0; j < 4; j++) begin : g_payload
    ers_sram_256x128 u_payload (
      .clk   (clk),
      .ce    (access_payload),
      .we    (access_write),
      .addr  (access_row),
      .wdata (write_payload[j]),
      .rdata (payload_rdata[j])
    );
  end

  // the wheel link of a store comes from the wheel in the write cycle
  assign desc_wdata = access_store ? {write_fields, 3'b000, store_link} : access_wdata;

  ers_sram_256x64 u_desc (
    .clk   (clk),
    .ce    (access_desc),
    .we    (access_write),
    .addr  (access_row),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  // capture flip-flops
  logic read_data_payload;
  logic read_data_dreq;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_payload <= 1'b0;
      read_data_dreq <= 1'b0;
      capture_valid <= 1'b0;
      drsp_valid <= 1'b0;
    end else begin
      read_data_payload <= access_payload && !access_write;
      read_data_dreq <= access_dreq_read;
      capture_valid <= read_data_payload;
      drsp_valid <= read_data_dreq;
    end
  end

  assign drsp_next = read_data_dreq;

  // The playout capture is cleared in every cycle without a playout read, so that the read merge along the
  // spine is a plain OR of the banks.
  always_ff @(posedge clk) begin
    capture_payload <= read_data_payload ? payload_rdata : '0;
    capture_tag <= read_data_payload ? desc_rdata[DESC_W-1:DESC_SEQ_LSB] : '0;
  end

  // read data holds until the next access, so the descriptor capture needs no enable
  always_ff @(posedge clk) begin
    drsp_data <= desc_rdata;
  end

endmodule
