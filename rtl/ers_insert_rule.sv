module ers_insert_rule
(
  input  logic [19:0]       due_period,
  input  logic [19:0]       fine_ptr,
  input  logic [15:0]       coarse_ptr,
  input  logic              coarse_open,
  output logic [1:0]        kind
);

  localparam logic [1:0] KIND_NOW = 2'd0;
  localparam logic [1:0] KIND_FINE = 2'd1;
  localparam logic [1:0] KIND_COARSE = 2'd2;
  localparam logic [1:0] KIND_PARK = 2'd3;

  logic [19:0] fine_dist;
  logic [15:0] coarse_dist;
  logic        fine_due;
  logic        fine_fits;
  logic        coarse_fits;

  assign fine_dist = due_period - fine_ptr;
  assign coarse_dist = due_period[19:4] - coarse_ptr;

  // the two bins under the drainer and every bin behind them go to the due-now list
  assign fine_due = fine_dist[19] | (fine_dist[19:1] == 19'd0);
  assign fine_fits = (fine_dist[19:5] == 15'd0) & (fine_dist[4:0] != 5'd31);
  // the bin under the coarse pointer takes cells until its walk is about to begin
  assign coarse_fits = (coarse_dist[15:5] == 11'd0) & ((coarse_dist[4:0] != 5'd0) | coarse_open);

  // A cell goes to the coarse wheel whenever its bin is still to be walked. Lists are pushed at the head,
  // so the walk's pop and push restore the order of the stores, and a fine bin then drains oldest first.
  // A time beyond the coarse span is parked in the bin walked last and relinked from there.
  always_comb begin
    if (fine_due) begin
      kind = KIND_NOW;
    end else if (coarse_fits) begin
      kind = KIND_COARSE;
    end else if (fine_fits) begin
      kind = KIND_FINE;
    end else begin
      kind = KIND_PARK;
    end
  end

endmodule
