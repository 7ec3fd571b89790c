// SRAM macro stand-in, 256 x 64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  bit          spoiled = 1'b0;

  // An edge with an unknown enable, write enable or address spoils every
  // row, so that an X on a control path cannot hide in the array. Only the
  // first such edge is reported, to keep the reset cycles quiet.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      if (!spoiled) begin
        $display("%t %m: ce_in=%b we_in=%b addr_in=%h unknown, array spoiled",
                 $realtime, ce_in, we_in, addr_in);
      end
      spoiled = 1'b1;
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
