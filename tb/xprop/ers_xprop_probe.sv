module ers_xprop_probe #(
  parameter string NAME = "signal",
  parameter int    WIDTH = 1,
  parameter bit    DATA = 1'b0
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             valid,
  input logic             checking,
  input logic             holding,
  input logic [WIDTH-1:0] expected,
  input logic             report
);

  int      samples = 0;
  int      unknown = 0;
  int      idle_unknown = 0;
  int      held = 0;
  int      wrong = 0;
  bit      start_unknown = 1'b0;
  realtime first_unknown = -1.0;
  realtime last_unknown = -1.0;
  realtime first_wrong = -1.0;

  initial begin
    #0.01;
    start_unknown = $isunknown(value);
  end

  // data counts only where its valid is 1, since the specification leaves it free elsewhere
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(value)) begin
        if (!DATA || valid !== 1'b0) begin
          unknown++;
          if (first_unknown < 0.0) begin
            first_unknown = $realtime;
          end
          last_unknown = $realtime;
        end else begin
          idle_unknown++;
        end
      end
      if (holding) begin
        held++;
        if (value !== expected) begin
          wrong++;
          if (first_wrong < 0.0) begin
            first_wrong = $realtime;
          end
        end
      end
    end
  end

  always @(posedge report) begin
    $display("XPROP %s kind=%s width=%0d samples=%0d unknown=%0d first_unknown=%0.3f last_unknown=%0.3f idle_unknown=%0d held=%0d wrong=%0d first_wrong=%0.3f start_unknown=%0d",
             NAME, DATA ? "data" : "control", WIDTH, samples, unknown, first_unknown, last_unknown, idle_unknown,
             held, wrong, first_wrong, start_unknown);
  end

endmodule
