module ers_age_matrix
  import ers_pkg::*;
(
  input  logic                  clk,
  input  logic                  ins_enable,
  input  logic [NQ_ENTRIES-1:0] ins_onehot,
  input  logic [NQ_ENTRIES-1:0] ins_older,
  input  logic [NQ_ENTRIES-1:0] candidate,
  input  logic [NQ_ENTRIES-1:0] prefer,
  output logic [NQ_ENTRIES-1:0] pick
);

  localparam int PAIRS = NQ_ENTRIES * (NQ_ENTRIES - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * NQ_ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // one bit per pair i < j, set when entry i is older than entry j
  logic [PAIRS-1:0] older_bit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NQ_ENTRIES; i++) begin
      for (int j = i + 1; j < NQ_ENTRIES; j++) begin
        if (ins_enable & ins_onehot[i]) begin
          older_bit[pair(i, j)] <= ins_older[j];
        end else if (ins_enable & ins_onehot[j]) begin
          older_bit[pair(i, j)] <= ~ins_older[i];
        end
      end
    end
  end

  // An entry is picked when no candidate beats it: a preferred candidate beats one that is not, and between
  // two of the same kind the older one wins.
  logic [NQ_ENTRIES-1:0] candidate_preferred;

  assign candidate_preferred = candidate & prefer;

  always_comb begin
    for (int j = 0; j < NQ_ENTRIES; j++) begin
      logic beaten;
      beaten = 1'b0;
      for (int k = 0; k < NQ_ENTRIES; k++) begin
        logic older;
        if (k < j) begin
          older = older_bit[pair(k, j)];
        end else begin
          older = ~older_bit[pair(j, k)];
        end
        if (k != j) begin
          if (prefer[j]) begin
            beaten = beaten | (candidate_preferred[k] & older);
          end else begin
            beaten = beaten | (candidate[k] & (prefer[k] | older));
          end
        end
      end
      pick[j] = candidate[j] & ~beaten;
    end
  end

endmodule
