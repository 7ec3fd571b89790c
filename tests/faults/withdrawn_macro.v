// deliberate test bug: a member bank built on the withdrawn 256 x 128 RAM

module member_bank (clock, enable, write_enable, address, write_data, read_data);
  input clock;
  input enable;
  input write_enable;
  input [7:0] address;
  input [127:0] write_data;
  output [127:0] read_data;
  wire gated_clock;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clock),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clock)
  );
  fakeram_256x128 \u_bank.u_macro  (
    .clk(gated_clock),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
  fakeram_256x64 u_spare (
    .clk(gated_clock),
    .ce_in(1'b0),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(write_data[63:0]),
    .rd_out()
  );
endmodule
