// ECMP and LAG member resolution top

module ecmp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic [3:0]   hit_valid,
  output logic [3:0]   hit_ready,
  input  logic [39:0]  hit_group,
  input  logic [3:0]   hit_acl_override,
  input  logic [39:0]  hit_acl_group,
  input  logic [127:0] hit_hash_a,
  input  logic [127:0] hit_hash_b,
  input  logic [55:0]  hit_length,

  output logic [3:0]   result_valid,
  input  logic [3:0]   result_ready,
  output logic [63:0]  result_next_hop,
  output logic [31:0]  result_port,
  output logic [55:0]  result_length,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         load_sample_valid,
  input  logic [7:0]   load_sample_port,
  input  logic [15:0]  load_sample_value,
  input  logic         depth_sample_valid,
  input  logic [7:0]   depth_sample_port,
  input  logic [15:0]  depth_sample_value
);

  logic         core_reset_n;
  logic         cfg_clk;

  logic         settings_request;
  logic [4:0]   settings_index;
  logic [15:0]  settings_data;
  logic         settings_acknowledge;
  logic [15:0]  prescaler;
  logic [103:0] timeout;
  logic [111:0] load_threshold;
  logic [111:0] depth_threshold;

  logic         command_busy;
  logic [1:0]   command_select;
  logic [10:0]  command_address;
  logic [63:0]  command_data;
  logic         command_acknowledge;
  logic         distributor_busy;

  logic         table_valid;
  logic [1:0]   table_select;
  logic [10:0]  table_address;
  logic [63:0]  table_data;
  logic [3:0]   table_done;

  logic         quality_ready;
  logic [15:0]  load_dropped;
  logic [15:0]  depth_dropped;
  logic         quality_valid;
  logic [7:0]   quality_port;
  logic [2:0]   quality_band;
  logic [12:0]  time_now;

  // Register the core reset for the top and the partitions
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Make the register clock
  clock_divider u_clock_divider (
    .core_clk (core_clk),
    .cfg_phase(cfg_phase),
    .scan_en  (scan_en),
    .cfg_clk  (cfg_clk)
  );

  // Decode the registers on cfg_clk
  axi_registers u_axi_registers (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .core_reset_n        (core_reset_n),
    .core_reset_n_next   (core_rst_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .settings_request    (settings_request),
    .settings_index      (settings_index),
    .settings_data       (settings_data),
    .settings_acknowledge(settings_acknowledge),
    .prescaler           (prescaler),
    .timeout             (timeout),
    .load_threshold      (load_threshold),
    .depth_threshold     (depth_threshold),
    .command_busy        (command_busy),
    .command_select      (command_select),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .distributor_busy    (distributor_busy),
    .quality_ready       (quality_ready),
    .load_dropped        (load_dropped),
    .depth_dropped       (depth_dropped)
  );

  // Hold the settings on core_clk
  settings_registers u_settings_registers (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .settings_request    (settings_request),
    .settings_index      (settings_index),
    .settings_data       (settings_data),
    .settings_acknowledge(settings_acknowledge),
    .prescaler           (prescaler),
    .timeout             (timeout),
    .load_threshold      (load_threshold),
    .depth_threshold     (depth_threshold)
  );

  // Send table commands to the partitions
  table_distributor u_table_distributor (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .core_reset_n_next  (core_rst_n),
    .cfg_reset_n        (cfg_rst_n),
    .command_busy       (command_busy),
    .command_select     (command_select),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_acknowledge(command_acknowledge),
    .distributor_busy   (distributor_busy),
    .table_valid        (table_valid),
    .table_select       (table_select),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_done         (table_done)
  );

  // Count the global time
  timestamp_counter u_timestamp_counter (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .prescaler   (prescaler),
    .time_now    (time_now)
  );

  // Turn the samples into port bands
  quality_engine u_quality_engine (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .load_sample_valid (load_sample_valid),
    .load_sample_port  (load_sample_port),
    .load_sample_value (load_sample_value),
    .depth_sample_valid(depth_sample_valid),
    .depth_sample_port (depth_sample_port),
    .depth_sample_value(depth_sample_value),
    .load_threshold    (load_threshold),
    .depth_threshold   (depth_threshold),
    .quality_ready     (quality_ready),
    .load_dropped      (load_dropped),
    .depth_dropped     (depth_dropped),
    .quality_valid     (quality_valid),
    .quality_port      (quality_port),
    .quality_band      (quality_band)
  );

  // Tie off the top's own scan chains until stitching
  assign scan_out[19:16] = '0;

  // Connect partition 0
  ecmp_partition u_partition0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .hit_valid       (hit_valid[0]),
    .hit_ready       (hit_ready[0]),
    .hit_group       (hit_group[9:0]),
    .hit_acl_override(hit_acl_override[0]),
    .hit_acl_group   (hit_acl_group[9:0]),
    .hit_hash_a      (hit_hash_a[31:0]),
    .hit_hash_b      (hit_hash_b[31:0]),
    .hit_length      (hit_length[13:0]),
    .result_valid    (result_valid[0]),
    .result_ready    (result_ready[0]),
    .result_next_hop (result_next_hop[15:0]),
    .result_port     (result_port[7:0]),
    .result_length   (result_length[13:0]),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_done      (table_done[0]),
    .quality_valid   (quality_valid),
    .quality_port    (quality_port),
    .quality_band    (quality_band),
    .time_now        (time_now),
    .time_timeout    (timeout)
  );

  // Connect partition 1
  ecmp_partition u_partition1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .hit_valid       (hit_valid[1]),
    .hit_ready       (hit_ready[1]),
    .hit_group       (hit_group[19:10]),
    .hit_acl_override(hit_acl_override[1]),
    .hit_acl_group   (hit_acl_group[19:10]),
    .hit_hash_a      (hit_hash_a[63:32]),
    .hit_hash_b      (hit_hash_b[63:32]),
    .hit_length      (hit_length[27:14]),
    .result_valid    (result_valid[1]),
    .result_ready    (result_ready[1]),
    .result_next_hop (result_next_hop[31:16]),
    .result_port     (result_port[15:8]),
    .result_length   (result_length[27:14]),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_done      (table_done[1]),
    .quality_valid   (quality_valid),
    .quality_port    (quality_port),
    .quality_band    (quality_band),
    .time_now        (time_now),
    .time_timeout    (timeout)
  );

  // Connect partition 2
  ecmp_partition u_partition2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .hit_valid       (hit_valid[2]),
    .hit_ready       (hit_ready[2]),
    .hit_group       (hit_group[29:20]),
    .hit_acl_override(hit_acl_override[2]),
    .hit_acl_group   (hit_acl_group[29:20]),
    .hit_hash_a      (hit_hash_a[95:64]),
    .hit_hash_b      (hit_hash_b[95:64]),
    .hit_length      (hit_length[41:28]),
    .result_valid    (result_valid[2]),
    .result_ready    (result_ready[2]),
    .result_next_hop (result_next_hop[47:32]),
    .result_port     (result_port[23:16]),
    .result_length   (result_length[41:28]),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_done      (table_done[2]),
    .quality_valid   (quality_valid),
    .quality_port    (quality_port),
    .quality_band    (quality_band),
    .time_now        (time_now),
    .time_timeout    (timeout)
  );

  // Connect partition 3
  ecmp_partition u_partition3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .hit_valid       (hit_valid[3]),
    .hit_ready       (hit_ready[3]),
    .hit_group       (hit_group[39:30]),
    .hit_acl_override(hit_acl_override[3]),
    .hit_acl_group   (hit_acl_group[39:30]),
    .hit_hash_a      (hit_hash_a[127:96]),
    .hit_hash_b      (hit_hash_b[127:96]),
    .hit_length      (hit_length[55:42]),
    .result_valid    (result_valid[3]),
    .result_ready    (result_ready[3]),
    .result_next_hop (result_next_hop[63:48]),
    .result_port     (result_port[31:24]),
    .result_length   (result_length[55:42]),
    .table_valid     (table_valid),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_done      (table_done[3]),
    .quality_valid   (quality_valid),
    .quality_port    (quality_port),
    .quality_band    (quality_band),
    .time_now        (time_now),
    .time_timeout    (timeout)
  );

endmodule
