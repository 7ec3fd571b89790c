// Lookup and quality settings

module settings_registers (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         settings_request,
  input  logic [4:0]   settings_index,
  input  logic [15:0]  settings_data,
  output logic         settings_acknowledge,

  output logic [15:0]  prescaler,
  output logic [103:0] timeout,
  output logic [111:0] load_threshold,
  output logic [111:0] depth_threshold
);

  logic apply;

  assign apply = settings_request && !settings_acknowledge;

  // Follow the request one cycle late
  // The acknowledge is cleared by the core reset, so a request that is still
  // held when the reset ends is applied again over the reset values.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settings_acknowledge <= 1'b0;
    end else begin
      settings_acknowledge <= settings_request;
    end
  end

  // Write the prescaler, index 0
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      prescaler <= 16'd999;
    end else if (apply && settings_index == 5'd0) begin
      prescaler <= settings_data;
    end
  end

  // Write the flowlet timeouts, index 1 to 8
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      timeout <= {8{13'd512}};
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (apply && settings_index == 5'(k + 1)) begin
          timeout[13*k +: 13] <= settings_data[12:0];
        end
      end
    end
  end

  // Write the band thresholds, load 9 to 15, depth 16 to 22
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      load_threshold <= '1;
      depth_threshold <= '1;
    end else begin
      for (int j = 0; j < 7; j++) begin
        if (apply && settings_index == 5'(j + 9)) begin
          load_threshold[16*j +: 16] <= settings_data;
        end
        if (apply && settings_index == 5'(j + 16)) begin
          depth_threshold[16*j +: 16] <= settings_data;
        end
      end
    end
  end

endmodule
