// Quality source average and bands

module quality_source (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         clearing,
  input  logic [7:0]   clear_address,
  input  logic         ready,

  input  logic         sample_valid,
  input  logic [7:0]   sample_port,
  input  logic [15:0]  sample_value,
  input  logic [111:0] threshold,

  input  logic [7:0]   lookup_port,
  output logic [2:0]   lookup_band,
  output logic         change_valid,
  output logic [7:0]   change_port,
  output logic [15:0]  dropped
);

  logic               take;
  logic               drop;
  logic               dropping;
  logic               reading;
  logic               updating;
  logic [7:0]         port;
  logic [15:0]        value;
  logic [63:0]        read_data;
  logic [23:0]        average;
  logic [26:0]        weighted_sum;
  logic [23:0]        average_next;
  logic               checking;
  logic               deciding;
  logic [7:0]         decide_port;
  logic [2:0]         decide_band;
  logic [7:0]         check_port;
  logic [15:0]        level;
  logic [2:0]         band_next;
  logic [255:0][2:0]  band;

  // Take one sample every two cycles
  assign take = ready && sample_valid && !reading;
  assign drop = ready && sample_valid && reading;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      updating <= 1'b0;
      checking <= 1'b0;
      deciding <= 1'b0;
    end else begin
      reading <= take;
      updating <= reading;
      checking <= updating;
      deciding <= checking;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      port <= sample_port;
      value <= sample_value;
    end
  end

  // Count dropped samples, saturating
  // The drop is registered before the count, because sample_valid arrives
  // 500 ps into the cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dropping <= 1'b0;
    end else begin
      dropping <= drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dropped <= '0;
    end else if (dropping && dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

  // Read the average, then write it back updated in the next cycle
  // The next sample reads on the edge after the write, so a sample for the
  // same port two cycles later sees the new average without a bypass.
  sram_256x64 u_state (
    .clock       (core_clk),
    .test_enable (scan_en),
    .enable      (clearing || reading || updating),
    .write_enable(clearing || updating),
    .address     (clearing ? clear_address : port),
    .write_data  (clearing ? 64'd0 : {40'd0, average_next}),
    .read_data   (read_data)
  );

  // Fold the sample into the average
  // average + ((value << 8) - average) >>> 3 equals (7 * average + (value << 8)) >> 3,
  // which needs one carry chain after the SRAM instead of two.
  assign average = read_data[23:0];
  assign weighted_sum = {average, 3'd0} - {3'd0, average} + {3'd0, value, 8'd0};
  assign average_next = weighted_sum[26:3];

  always_ff @(posedge core_clk) begin
    if (updating) begin
      check_port <= port;
      level <= average_next[23:8];
    end
  end

  // Count the thresholds at or below the level
  always_comb begin
    band_next = '0;
    for (int j = 0; j < 7; j++) begin
      if (threshold[16*j +: 16] <= level) begin
        band_next = band_next + 3'd1;
      end
    end
  end

  // Register the new band before it is compared with the stored one, so that
  // the threshold compare and the 256-way read of the stored band take a
  // cycle each. Samples of one bus are two cycles apart, so a band is stored
  // before the next sample of its port is compared.
  always_ff @(posedge core_clk) begin
    if (checking) begin
      decide_port <= check_port;
      decide_band <= band_next;
    end
  end

  // Store the band and flag a change
  assign change_port = decide_port;
  assign change_valid = deciding && decide_band != band[decide_port];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      band <= '0;
    end else begin
      for (int p = 0; p < 256; p++) begin
        if (change_valid && decide_port == 8'(p)) begin
          band[p] <= decide_band;
        end
      end
    end
  end

  assign lookup_band = band[lookup_port];

endmodule
