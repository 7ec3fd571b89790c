// Port quality engine

module quality_engine (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         load_sample_valid,
  input  logic [7:0]   load_sample_port,
  input  logic [15:0]  load_sample_value,
  input  logic         depth_sample_valid,
  input  logic [7:0]   depth_sample_port,
  input  logic [15:0]  depth_sample_value,
  input  logic [111:0] load_threshold,
  input  logic [111:0] depth_threshold,

  output logic         quality_ready,
  output logic [15:0]  load_dropped,
  output logic [15:0]  depth_dropped,

  output logic         quality_valid,
  output logic [7:0]   quality_port,
  output logic [2:0]   quality_band
);

  logic            clearing;
  logic [7:0]      clear_address;
  logic [7:0]      head_port;
  logic [2:0]      load_band;
  logic [2:0]      depth_band;
  logic            load_change;
  logic [7:0]      load_port;
  logic            depth_change;
  logic [7:0]      depth_port;
  logic [1:0]      queue_valid;
  logic [1:0][7:0] queue_port;
  logic [1:0]      stay_valid;
  logic [1:0][7:0] stay_port;
  logic            load_insert;
  logic            depth_insert;
  logic [1:0]      queue_valid_next;
  logic [1:0][7:0] queue_port_next;
  logic            pop;

  // Clear both state SRAMs after reset, one word a cycle
  assign clearing = core_reset_n && !quality_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_address <= '0;
      quality_ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        quality_ready <= 1'b1;
      end
    end
  end

  // Average the load and queue-depth samples
  quality_source u_load (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_address(clear_address),
    .ready        (quality_ready),
    .sample_valid (load_sample_valid),
    .sample_port  (load_sample_port),
    .sample_value (load_sample_value),
    .threshold    (load_threshold),
    .lookup_port  (head_port),
    .lookup_band  (load_band),
    .change_valid (load_change),
    .change_port  (load_port),
    .dropped      (load_dropped)
  );

  quality_source u_depth (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_address(clear_address),
    .ready        (quality_ready),
    .sample_valid (depth_sample_valid),
    .sample_port  (depth_sample_port),
    .sample_value (depth_sample_value),
    .threshold    (depth_threshold),
    .lookup_port  (head_port),
    .lookup_band  (depth_band),
    .change_valid (depth_change),
    .change_port  (depth_port),
    .dropped      (depth_dropped)
  );

  // Pop the head every cycle
  // Each source flags at most one change every two cycles, and two changes
  // in one cycle mean none in the cycle before, so with one port leaving a
  // cycle no more than two ports are ever queued.
  assign pop = queue_valid[0];
  assign head_port = queue_port[0];

  always_comb begin
    stay_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
    stay_port = pop ? {queue_port[1], queue_port[1]} : queue_port;
  end

  // Queue each changed port once
  // The port that leaves on this edge does not count as queued, because its
  // broadcast carries the bands from before the change.
  always_comb begin
    load_insert = load_change
                  && !(stay_valid[0] && stay_port[0] == load_port)
                  && !(stay_valid[1] && stay_port[1] == load_port);
    depth_insert = depth_change
                   && !(stay_valid[0] && stay_port[0] == depth_port)
                   && !(stay_valid[1] && stay_port[1] == depth_port)
                   && !(load_insert && load_port == depth_port);

    queue_valid_next = stay_valid;
    queue_port_next = stay_port;
    if (load_insert) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_port_next[0] = load_port;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_port_next[1] = load_port;
      end
    end
    if (depth_insert) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_port_next[0] = depth_port;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_port_next[1] = depth_port;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    queue_port <= queue_port_next;
  end

  // Broadcast the larger of the two current bands
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      quality_valid <= 1'b0;
    end else begin
      quality_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      quality_port <= head_port;
      quality_band <= (load_band > depth_band) ? load_band : depth_band;
    end
  end

endmodule
