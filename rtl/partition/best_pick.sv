// Best candidate pick

module best_pick #(
  parameter int CANDIDATES = 4
) (
  input  logic [3*CANDIDATES-1:0] band,
  input  logic [1:0]              rotation,
  output logic [1:0]              offset
);

  logic [2:0] best_band [CANDIDATES];
  logic [1:0] best_index [CANDIDATES];

  // take the lowest band, ties to the earlier candidate
  assign best_band[0] = band[2:0];
  assign best_index[0] = 2'd0;

  for (genvar c = 1; c < CANDIDATES; c++) begin : g_candidate
    logic lower;

    assign lower = band[3 * c +: 3] < best_band[c - 1];
    assign best_band[c] = lower ? band[3 * c +: 3] : best_band[c - 1];
    assign best_index[c] = lower ? 2'(c) : best_index[c - 1];
  end

  assign offset = rotation + best_index[CANDIDATES - 1];

endmodule
