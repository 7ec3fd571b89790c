// deliberate test bug: 40 % of the counted cells are SLVT

module lane (clock, data_in, data_out);
  input clock;
  input [1:0] data_in;
  output [1:0] data_out;
  wire [2:0] net;

  INVx1_ASAP7_75t_SL u_invert (.A(data_in[0]), .Y(net[0]));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(net[0]), .B(data_in[1]), .Y(net[1]));
  BUFx2_ASAP7_75t_L u_buffer (.A(net[1]), .Y(net[2]));
  DFFHQNx1_ASAP7_75t_L \u_flop[0]  (.CLK(clock), .D(net[2]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L \u_flop[1]  (.CLK(clock), .D(net[0]), .QN(data_out[1]));
endmodule

module slvt_heavy (clock, data_in, data_out);
  input clock;
  input [3:0] data_in;
  output [3:0] data_out;

  lane u_lane0 (.clock(clock), .data_in(data_in[1:0]), .data_out(data_out[1:0]));
  lane u_lane1 (.clock(clock), .data_in(data_in[3:2]), .data_out(data_out[3:2]));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx1_ASAP7_75t_R u_decap ();
  fakeregfile_128x64 u_regfile ();
endmodule
