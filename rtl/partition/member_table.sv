// Member table

module member_table #(
  parameter int CANDIDATES = 4
) (
  input  logic        clock,
  input  logic        test_enable,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_row,
  input  logic        write_valid,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [1:0]  rotation,

  output logic [95:0] members,
  output logic [8*CANDIDATES-1:0] candidate_port
);

  logic [3:0]  enable;
  logic [7:0]  address;
  logic [63:0] read_data [4];
  logic        pair_q;
  logic [63:0] west;
  logic [63:0] east;
  logic [7:0]  port [4];

  // Macro 2p+s is pair p, side s (0 west with members 0 and 1, 1 east with
  // members 2 and 3).
  assign address = write_valid ? write_word[8:1] : lookup_row[7:0];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign enable[2 * pair + side] = (lookup_valid && (lookup_row[8] == pair[0])) || (write_valid && (write_word[9] == pair[0]) && (write_word[0] == side[0]));

      sram_256x64 u_sram (
        .clock       (clock),
        .test_enable (test_enable),
        .enable      (enable[2 * pair + side]),
        .write_enable(write_valid),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data[2 * pair + side])
      );
    end
  end

  always_ff @(posedge clock) begin
    pair_q <= lookup_row[8];
  end

  // register the four members of the row, next hop and port only
  assign west = pair_q ? read_data[2] : read_data[0];
  assign east = pair_q ? read_data[3] : read_data[1];

  always_ff @(posedge clock) begin
    members <= {east[55:32], east[23:0], west[55:32], west[23:0]};
  end

  // Register the candidate ports in rotated order as well, so that the
  // quality lookups start straight from flops.
  assign port[0] = west[23:16];
  assign port[1] = west[55:48];
  assign port[2] = east[23:16];
  assign port[3] = east[55:48];

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    logic [1:0] position;

    assign position = rotation + 2'(c);

    always_ff @(posedge clock) begin
      candidate_port[8 * c +: 8] <= port[position];
    end
  end

endmodule
