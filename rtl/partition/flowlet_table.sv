// Flowlet table

module flowlet_table (
  input  logic         clock,
  input  logic         test_enable,

  input  logic         lookup_valid,
  input  logic [10:0]  lookup_index,

  input  logic         write_valid,
  input  logic [10:0]  write_index,
  input  logic [15:0]  write_entry,

  input  logic [3:0]   sweep_read,
  input  logic [3:0]   sweep_write,
  input  logic [15:0]  sweep_expire,
  input  logic [6:0]   sweep_row,

  input  logic         clearing,
  input  logic [6:0]   clear_row,

  output logic [255:0] read_data
);

  logic [15:0] entry;

  // write zeros while clearing
  assign entry = clearing ? 16'd0 : write_entry;

  for (genvar k = 0; k < 4; k++) begin : g_regfile
    logic        lookup_here;
    logic        write_here;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign lookup_here = lookup_valid && (lookup_index[10:9] == k[1:0]);
    assign write_here = write_valid && (write_index[10:9] == k[1:0]);

    // read port, the pipeline or the sweep
    assign read_enable = lookup_here || sweep_read[k];
    assign read_address = lookup_here ? lookup_index[8:2] : sweep_row;

    // write port, clear, decision or sweep
    assign write_enable = clearing || write_here || sweep_write[k];
    assign write_address = clearing ? clear_row : (write_here ? write_index[8:2] : sweep_row);

    // A sweep write only clears valid bits, so its data is zero and it can
    // share a row write with a decision, the decision owning its own entry.
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic decision_entry;
      logic sweep_entry;

      assign decision_entry = write_here && (write_index[1:0] == e[1:0]);
      assign sweep_entry = sweep_write[k] && sweep_expire[4 * k + e];
      assign write_data[16 * e +: 16] = {entry[15] && decision_entry, entry[14:0]};
      assign write_mask[16 * e +: 16] = {clearing || decision_entry || sweep_entry, {15{clearing || decision_entry}}};
    end

    regfile_128x64 u_regfile (
      .clock        (clock),
      .test_enable  (test_enable),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64 * k +: 64]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

endmodule
