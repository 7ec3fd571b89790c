// Register clock divider

module clock_divider (
  input  logic core_clk,
  input  logic cfg_phase,
  input  logic scan_en,
  output logic cfg_clk
);

  logic phase;

  // Register the phase without a reset. A reset here would stop cfg_clk or
  // run it at the core rate, and the cfg_clk flops need it to see cfg_rst_n.
  always_ff @(posedge core_clk) begin
    phase <= cfg_phase;
  end

  // Pass every other core pulse, every pulse in shift
  clock_gate u_clock_gate (
    .clock      (core_clk),
    .enable     (phase),
    .test_enable(scan_en),
    .gated_clock(cfg_clk)
  );

endmodule
