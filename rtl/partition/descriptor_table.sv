// Group descriptor table

module descriptor_table (
  input  logic        clock,
  input  logic        test_enable,

  input  logic        lookup_valid,
  input  logic [9:0]  lookup_group,
  input  logic        write_valid,
  input  logic [8:0]  write_row,
  input  logic [63:0] write_data,

  output logic [10:0] base,
  output logic [11:0] count,
  output logic        dynamic,
  output logic [2:0]  timeout_index
);

  logic [1:0]  enable;
  logic [7:0]  address;
  logic [63:0] read_data [2];
  logic        macro_q;
  logic        half_q;
  logic [63:0] row;
  logic [31:0] descriptor;

  // address the macro that holds the group
  assign address = write_valid ? write_row[7:0] : lookup_group[8:1];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign enable[m] = (lookup_valid && (lookup_group[9] == m[0])) || (write_valid && (write_row[8] == m[0]));

    sram_256x64 u_sram (
      .clock       (clock),
      .test_enable (test_enable),
      .enable      (enable[m]),
      .write_enable(write_valid),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[m])
    );
  end

  always_ff @(posedge clock) begin
    macro_q <= lookup_group[9];
    half_q <= lookup_group[0];
  end

  // Register the selected descriptor with the member count, to keep the
  // increment out of the multiply stage.
  assign row = macro_q ? read_data[1] : read_data[0];
  assign descriptor = half_q ? row[63:32] : row[31:0];

  always_ff @(posedge clock) begin
    base <= descriptor[10:0];
    count <= {1'b0, descriptor[21:11]} + 12'd1;
    dynamic <= descriptor[22];
    timeout_index <= descriptor[25:23];
  end

endmodule
