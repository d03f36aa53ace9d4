module ers_async_fifo #(
  parameter int WIDTH = 70,
  parameter int ADDR_W = 4
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  // write pointer
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_gray_sync;

  assign write_bin_next = write_bin + PTR_W'(1);
  assign full = write_gray == {~read_gray_sync[PTR_W-1:PTR_W-2], read_gray_sync[PTR_W-3:0]};

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage, one clock gate per entry
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    ers_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write && !full && write_bin[ADDR_W-1:0] == ADDR_W'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // read pointer, with a one-hot copy that selects the entry
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_bin_next;
  logic [DEPTH-1:0] read_select;
  logic [PTR_W-1:0] write_gray_sync;
  logic             empty;
  logic             load;

  assign read_bin_next = read_bin + PTR_W'(1);
  assign empty = read_gray == write_gray_sync;
  assign load = !empty && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      read_valid <= load || (read_valid && !read_ready);
    end
  end

  // output register
  logic read_data_clk;

  ers_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  logic [WIDTH-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

  // pointer synchronizers
  for (genvar index = 0; index < PTR_W; index++) begin : g_sync
    ers_sync_bit u_read_to_write (
      .clk (write_clk),
      .rst (1'b0),
      .d   (read_gray[index]),
      .q   (read_gray_sync[index])
    );

    ers_sync_bit u_write_to_read (
      .clk (read_clk),
      .rst (1'b0),
      .d   (write_gray[index]),
      .q   (write_gray_sync[index])
    );
  end

endmodule
