module ers_event_sync #(
  parameter int COUNT_W = 3
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst,
  output logic target_pulse
);

  // events are counted in Gray code, so the target can run behind by a few without loss
  logic [COUNT_W-1:0] source_bin;
  logic [COUNT_W-1:0] source_gray;
  logic [COUNT_W-1:0] source_bin_next;

  assign source_bin_next = source_bin + COUNT_W'(1);

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      source_bin <= '0;
      source_gray <= '0;
    end else if (source_event) begin
      source_bin <= source_bin_next;
      source_gray <= source_bin_next ^ (source_bin_next >> 1);
    end
  end

  logic [COUNT_W-1:0] gray_sync;
  logic [COUNT_W-1:0] seen_bin;
  logic [COUNT_W-1:0] taken_bin;

  for (genvar index = 0; index < COUNT_W; index++) begin : g_sync
    ers_sync_bit u_sync (
      .clk (target_clk),
      .rst (1'b0),
      .d   (source_gray[index]),
      .q   (gray_sync[index])
    );
  end

  always_comb begin
    seen_bin[COUNT_W-1] = gray_sync[COUNT_W-1];
    for (int index = COUNT_W - 2; index >= 0; index--) begin
      seen_bin[index] = seen_bin[index + 1] ^ gray_sync[index];
    end
  end

  // the count seen during reset is taken without pulses
  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      taken_bin <= seen_bin;
      target_pulse <= 1'b0;
    end else begin
      target_pulse <= taken_bin != seen_bin;
      if (taken_bin != seen_bin) begin
        taken_bin <= taken_bin + COUNT_W'(1);
      end
    end
  end

endmodule
