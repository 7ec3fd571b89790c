// Two-port register file, 128 x 64 with bit mask

module regfile_128x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // gate each port clock with its own enable
  clock_gate u_read_gate (
    .clock      (clock),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clock(read_clock)
  );

  clock_gate u_write_gate (
    .clock      (clock),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clock(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clock),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
