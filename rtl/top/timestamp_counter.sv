// Global timestamp

module timestamp_counter (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [15:0] prescaler,
  output logic [12:0] time_now
);

  logic [15:0] cycle_count;
  logic [12:0] ticks;

  // Count PRESCALER + 1 cycles a tick
  // The compare is >= so that a prescaler lowered below the running count
  // ends the tick at once instead of after a wrap of the counter.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cycle_count <= '0;
      ticks <= '0;
    end else if (cycle_count >= prescaler) begin
      cycle_count <= '0;
      ticks <= ticks + 13'd1;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Register the broadcast
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      time_now <= '0;
    end else begin
      time_now <= ticks;
    end
  end

endmodule
