// Single-port SRAM, 256 x 64

module sram_256x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  // gate the macro clock with the access enable
  clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clock(macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clock),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
