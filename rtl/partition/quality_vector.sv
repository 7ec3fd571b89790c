// Port quality vector

module quality_vector #(
  parameter int CANDIDATES = 4
) (
  input  logic                      clock,
  input  logic                      reset,

  input  logic                      update_valid,
  input  logic [7:0]                update_port,
  input  logic [2:0]                update_band,

  input  logic [8*CANDIDATES-1:0]   lookup_port,
  output logic [3*CANDIDATES-1:0]   lookup_band
);

  logic [255:0][2:0] band;

  // store one band update a cycle
  for (genvar p = 0; p < 256; p++) begin : g_port
    always_ff @(posedge clock) begin
      if (reset) begin
        band[p] <= 3'd0;
      end else if (update_valid && (update_port == p[7:0])) begin
        band[p] <= update_band;
      end
    end
  end

  // look up every candidate, the old band on an update
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_lookup
    always_ff @(posedge clock) begin
      lookup_band[3 * c +: 3] <= band[lookup_port[8 * c +: 8]];
    end
  end

endmodule
