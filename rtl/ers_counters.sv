module ers_counters
  import ers_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,
  input  logic [CNT_NUM-1:0][CNT_ADD_W-1:0] cnt_inc,
  input  logic                             snap_take,
  output logic [CNT_NUM-1:0][31:0]         snapshot
);

  // only missing and mismatch can add more than one in a cycle
  function automatic int add_width(input int index);
    if (index == CNT_MISSING) begin
      return CNT_ADD_W;
    end else if (index == CNT_MISMATCH) begin
      return 2;
    end
    return 1;
  endfunction

  localparam int SEG_W = 8;
  localparam int SEGMENTS = 32 / SEG_W;

  logic [SEGMENTS-1:0][CNT_NUM-1:0][SEG_W-1:0] segment;

  // every counter is a chain of byte segments, each one stage after the one below: a segment takes the
  // carry of the segment below and its own bits of the increment one cycle after that segment did
  for (genvar i = 0; i < CNT_NUM; i++) begin : g_count
    localparam int ADD_W = add_width(i);

    logic [ADD_W-1:0]  increment;
    logic [SEGMENTS-1:0] carry;

    always_ff @(posedge clk) begin
      if (rst) begin
        increment <= '0;
      end else begin
        increment <= cnt_inc[i][ADD_W-1:0];
      end
    end

    assign carry[0] = 1'b0;

    for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
      logic [SEG_W-1:0] part;

      if (k * SEG_W >= ADD_W) begin : g_carry_only
        assign part = '0;
      end else begin : g_part
        localparam int PART_W = ADD_W - k * SEG_W < SEG_W ? ADD_W - k * SEG_W : SEG_W;

        logic [k:0][PART_W-1:0] line;

        assign line[0] = increment[k * SEG_W +: PART_W];

        for (genvar d = 1; d <= k; d++) begin : g_delay
          always_ff @(posedge clk) begin
            if (rst) begin
              line[d] <= '0;
            end else begin
              line[d] <= line[d - 1];
            end
          end
        end

        assign part = SEG_W'(line[k]);
      end

      if (k < SEGMENTS - 1) begin : g_carry
        always_ff @(posedge clk) begin
          if (rst) begin
            {carry[k + 1], segment[k][i]} <= '0;
          end else begin
            {carry[k + 1], segment[k][i]} <= {1'b0, segment[k][i]} + (SEG_W + 1)'(part) + (SEG_W + 1)'(carry[k]);
          end
        end
      end else begin : g_top
        always_ff @(posedge clk) begin
          if (rst) begin
            segment[k][i] <= '0;
          end else begin
            segment[k][i] <= segment[k][i] + part + SEG_W'(carry[k]);
          end
        end
      end
    end

    if (ADD_W < CNT_ADD_W) begin : g_unused
      logic unused_bits;

      assign unused_bits = ^cnt_inc[i][CNT_ADD_W-1:ADD_W];
    end
  end

  // segment k is copied k cycles after the request, once it holds what was still on its way from
  // below, so the copy shows every counter as of one cycle
  logic [SEGMENTS-1:0] snap_stage;

  assign snap_stage[0] = snap_take;

  // no reset here, so a core reset right after a request still completes the copy
  always_ff @(posedge clk) begin
    snap_stage[SEGMENTS-1:1] <= snap_stage[SEGMENTS-2:0];
  end

  // the block name keeps the copy under the crossing constraints on u_counters.snap_counts*
  for (genvar k = 0; k < SEGMENTS; k++) begin : snap_counts_byte
    logic                           snap_clk;
    logic [CNT_NUM-1:0][SEG_W-1:0] copy;

    ers_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (snap_stage[k]),
      .test_enable (test_mode),
      .gclk        (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      copy <= segment[k];
    end

    for (genvar i = 0; i < CNT_NUM; i++) begin : g_copy
      assign snapshot[i][k * SEG_W +: SEG_W] = copy[i];
    end
  end

endmodule
