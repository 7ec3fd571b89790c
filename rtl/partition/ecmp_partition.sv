// ECMP resolution partition

module ecmp_partition #(
  parameter int CANDIDATES = 4
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [9:0]    hit_group,
  input  logic          hit_acl_override,
  input  logic [9:0]    hit_acl_group,
  input  logic [31:0]   hit_hash_a,
  input  logic [31:0]   hit_hash_b,
  input  logic [13:0]   hit_length,

  output logic          result_valid,
  input  logic          result_ready,
  output logic [15:0]   result_next_hop,
  output logic [7:0]    result_port,
  output logic [13:0]   result_length,

  input  logic          table_valid,
  input  logic [1:0]    table_select,
  input  logic [10:0]   table_address,
  input  logic [63:0]   table_data,
  output logic          table_done,

  input  logic          quality_valid,
  input  logic [7:0]    quality_port,
  input  logic [2:0]    quality_band,

  input  logic [12:0]   time_now,
  input  logic [103:0]  time_timeout
);

  localparam logic [1:0] SELECT_DESCRIPTOR = 2'd0;
  localparam logic [1:0] SELECT_MEMBER     = 2'd1;
  localparam logic [1:0] SELECT_FLOWLET    = 2'd2;

  logic         reset;
  logic         hit_accept;
  logic         result_taken;
  logic [1:0]   command_select;
  logic [10:0]  command_address;
  logic [63:0]  command_data;
  logic         command_slot;
  logic         command_in_flight;
  logic         clearing;
  logic [6:0]   clear_row;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // register the north inputs
  logic [12:0]  now;
  logic [103:0] timeouts;
  logic         update_valid;
  logic [7:0]   update_port;
  logic [2:0]   update_band;

  always_ff @(posedge core_clk) begin
    now <= time_now;
    timeouts <= time_timeout;
    update_port <= quality_port;
    update_band <= quality_band;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= quality_valid;
    end
  end

  // reset, ready, write slots and flowlet clear
  logic         sweep_force;

  partition_control u_control (
    .clock            (core_clk),
    .core_rst_n       (core_rst_n),
    .reset            (reset),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_accept       (hit_accept),
    .result_taken     (result_taken),
    .table_valid      (table_valid),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_data       (table_data),
    .command_select   (command_select),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_slot     (command_slot),
    .command_in_flight(command_in_flight),
    .sweep_force      (sweep_force),
    .clearing         (clearing),
    .clear_row        (clear_row)
  );

  // Shift the valids and command slots down the pipeline. The next command
  // can arrive while this one is still in flight, so the table select
  // travels with the slot.
  logic [7:0] valid;
  logic [7:0] command;
  logic [3:0] member_command;
  logic [7:0] flowlet_command;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      valid <= '0;
      command <= '0;
      member_command <= '0;
      flowlet_command <= '0;
    end else begin
      valid <= {valid[6:0], hit_accept};
      command <= {command[6:0], command_slot};
      member_command <= {member_command[2:0], command_slot && (command_select == SELECT_MEMBER)};
      flowlet_command <= {flowlet_command[6:0], command_slot && (command_select == SELECT_FLOWLET)};
    end
  end

  assign command_in_flight = |command;

  // H, hit register
  logic         h_override;
  logic [9:0]   h_group;
  logic [9:0]   h_acl_group;
  logic [15:0]  h_hash_a;
  logic [12:0]  h_hash_b;
  logic [13:0]  h_length;

  always_ff @(posedge core_clk) begin
    h_override <= hit_acl_override;
    h_group <= hit_group;
    h_acl_group <= hit_acl_group;
    h_hash_a <= hit_hash_a[15:0];
    h_hash_b <= hit_hash_b[12:0];
    h_length <= hit_length;
  end

  // registers inside the tables
  logic [10:0]  s2_base;
  logic [11:0]  s2_count;
  logic         s2_dynamic;
  logic [2:0]   s2_timeout_index;
  logic [95:0]  s5_members;
  logic [8*CANDIDATES-1:0] s5_candidate_port;

  // S1, group select and descriptor read
  logic [9:0]   group_pointer;
  logic [15:0]  s1_hash_a;
  logic [12:0]  s1_hash_b;
  logic [13:0]  s1_length;

  assign group_pointer = h_override ? h_acl_group : h_group;

  descriptor_table u_descriptor_table (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .lookup_valid (valid[0]),
    .lookup_group (group_pointer),
    .write_valid  (command[0] && (command_select == SELECT_DESCRIPTOR)),
    .write_row    (command_address[8:0]),
    .write_data   (command_data),
    .base         (s2_base),
    .count        (s2_count),
    .dynamic      (s2_dynamic),
    .timeout_index(s2_timeout_index)
  );

  always_ff @(posedge core_clk) begin
    s1_hash_a <= h_hash_a;
    s1_hash_b <= h_hash_b;
    s1_length <= h_length;
  end

  // S2, descriptor register
  logic [15:0]  s2_hash_a;
  logic [12:0]  s2_hash_b;
  logic [13:0]  s2_length;

  always_ff @(posedge core_clk) begin
    s2_hash_a <= s1_hash_a;
    s2_hash_b <= s1_hash_b;
    s2_length <= s1_length;
  end

  // S3, slot multiply
  logic [27:0]  product;
  logic [10:0]  s3_slot;
  logic [10:0]  s3_base;
  logic         s3_dynamic;
  logic [2:0]   s3_timeout_index;
  logic [12:0]  s3_hash_b;
  logic [13:0]  s3_length;

  assign product = s2_hash_a * s2_count;

  always_ff @(posedge core_clk) begin
    s3_slot <= product[26:16];
    s3_base <= s2_base;
    s3_dynamic <= s2_dynamic;
    s3_timeout_index <= s2_timeout_index;
    s3_hash_b <= s2_hash_b;
    s3_length <= s2_length;
  end

  // S4, member index and member read
  logic [10:0]  member_index;
  logic [1:0]   s4_column;
  logic         s4_dynamic;
  logic [2:0]   s4_timeout_index;
  logic [12:0]  s4_hash_b;
  logic [13:0]  s4_length;

  assign member_index = s3_base + (s3_dynamic ? {s3_slot[10:2], 2'b00} : s3_slot);

  member_table #(
    .CANDIDATES(CANDIDATES)
  ) u_member_table (
    .clock         (core_clk),
    .test_enable   (scan_en),
    .lookup_valid  (valid[3]),
    .lookup_row    (member_index[10:2]),
    .write_valid   (member_command[3]),
    .write_word    (command_address[9:0]),
    .write_data    (command_data),
    .rotation      (s4_hash_b[12:11]),
    .members       (s5_members),
    .candidate_port(s5_candidate_port)
  );

  always_ff @(posedge core_clk) begin
    s4_column <= member_index[1:0];
    s4_dynamic <= s3_dynamic;
    s4_timeout_index <= s3_timeout_index;
    s4_hash_b <= s3_hash_b;
    s4_length <= s3_length;
  end

  // S5, member register and flowlet read
  logic         s5_dynamic;
  logic [10:0]  s5_index;
  logic [1:0]   s5_rotation;
  logic [1:0]   s5_column;
  logic [2:0]   s5_timeout_index;
  logic [13:0]  s5_length;
  logic         flowlet_read;
  logic         flowlet_command_read;
  logic [3:0]   flowlet_busy;
  logic [255:0] flowlet_data;

  assign flowlet_read = valid[4] && s4_dynamic;
  assign flowlet_command_read = flowlet_command[4];

  // A flowlet command holds its regfile's read port, so that the sweep
  // keeps off the write port that the command takes three edges later.
  for (genvar k = 0; k < 4; k++) begin : g_busy
    assign flowlet_busy[k] = (flowlet_read && (s4_hash_b[10:9] == k[1:0])) || (flowlet_command_read && (command_address[10:9] == k[1:0]));
  end

  always_ff @(posedge core_clk) begin
    s5_dynamic <= s4_dynamic;
    s5_index <= flowlet_command[4] ? command_address : s4_hash_b[10:0];
    s5_rotation <= s4_hash_b[12:11];
    s5_column <= s4_column;
    s5_timeout_index <= s4_timeout_index;
    s5_length <= s4_length;
  end

  // S6, quality lookups in rotated candidate order
  logic [3*CANDIDATES-1:0] s6_band;
  logic [95:0]  s6_members;
  logic         s6_dynamic;
  logic [10:0]  s6_index;
  logic [1:0]   s6_rotation;
  logic [1:0]   s6_column;
  logic [13:0]  s6_length;

  quality_vector #(
    .CANDIDATES(CANDIDATES)
  ) u_quality_vector (
    .clock       (core_clk),
    .reset       (reset),
    .update_valid(update_valid),
    .update_port (update_port),
    .update_band (update_band),
    .lookup_port (s5_candidate_port),
    .lookup_band (s6_band)
  );

  always_ff @(posedge core_clk) begin
    s6_members <= s5_members;
    s6_dynamic <= s5_dynamic;
    s6_index <= s5_index;
    s6_rotation <= s5_rotation;
    s6_column <= s5_column;
    s6_length <= s5_length;
  end

  // S7, best pick, flowlet decision and member select
  logic [1:0]   best_offset;
  logic         fresh;
  logic [1:0]   kept;
  logic         decide_valid;
  logic         command_write;
  logic         deciding;
  logic [15:0]  flowlet_entry;
  logic [2:0]   recent_valid;
  logic [32:0]  recent_index;
  logic [1:0]   other;
  logic [23:0]  member_kept;
  logic [23:0]  member_other;
  logic [23:0]  member;
  logic [15:0]  s7_next_hop;
  logic [7:0]   s7_port;
  logic [13:0]  s7_length;

  best_pick #(
    .CANDIDATES(CANDIDATES)
  ) u_best_pick (
    .band    (s6_band),
    .rotation(s6_rotation),
    .offset  (best_offset)
  );

  assign decide_valid = valid[6] && s6_dynamic;
  assign command_write = flowlet_command[6];

  flowlet_decision u_flowlet_decision (
    .clock             (core_clk),
    .reset             (reset),
    .now               (now),
    .timeouts          (timeouts),
    .read_index        (s5_index),
    .read_timeout_index(s5_timeout_index),
    .read_data         (flowlet_data),
    .decide_valid      (decide_valid),
    .command_valid     (command_write),
    .decide_index      (s6_index),
    .command_entry     (command_data[15:0]),
    .best_offset       (best_offset),
    .fresh             (fresh),
    .kept              (kept),
    .deciding          (deciding),
    .recent_valid      (recent_valid),
    .recent_index      (recent_index),
    .write_entry       (flowlet_entry)
  );

  // Select both possible members ahead of the fresh bit, which arrives last.
  assign other = s6_dynamic ? best_offset : s6_column;
  assign member_kept = s6_members[24 * kept +: 24];
  assign member_other = s6_members[24 * other +: 24];
  assign member = (s6_dynamic && fresh) ? member_kept : member_other;

  always_ff @(posedge core_clk) begin
    s7_next_hop <= member[15:0];
    s7_port <= member[23:16];
    s7_length <= s6_length;
  end

  // flowlet table and its sweep
  logic [3:0]   sweep_read;
  logic [3:0]   sweep_write;
  logic [15:0]  sweep_expire;
  logic [6:0]   sweep_row;

  flowlet_table u_flowlet_table (
    .clock       (core_clk),
    .test_enable (scan_en),
    .lookup_valid(flowlet_read),
    .lookup_index(s4_hash_b[10:0]),
    .write_valid (recent_valid[0]),
    .write_index (recent_index[10:0]),
    .write_entry (flowlet_entry),
    .sweep_read  (sweep_read),
    .sweep_write (sweep_write),
    .sweep_expire(sweep_expire),
    .sweep_row   (sweep_row),
    .clearing    (clearing),
    .clear_row   (clear_row),
    .read_data   (flowlet_data)
  );

  flowlet_sweep u_flowlet_sweep (
    .clock       (core_clk),
    .reset       (reset),
    .enable      (!clearing),
    .now         (now),
    .busy        (flowlet_busy),
    .read_data   (flowlet_data),
    .writer_valid({recent_valid, deciding}),
    .writer_index({recent_index, s6_index}),
    .read        (sweep_read),
    .write       (sweep_write),
    .expire      (sweep_expire),
    .row         (sweep_row),
    .force_slot  (sweep_force)
  );

  // S8, result FIFO with the result register at its head. Like hit_ready,
  // result_valid drops on the edge that loads the reset register.
  result_fifo #(
    .WIDTH(38),
    .DEPTH(12)
  ) u_result_fifo (
    .clock     (core_clk),
    .reset     (reset || !core_rst_n),
    .push      (valid[7]),
    .push_data ({s7_length, s7_port, s7_next_hop}),
    .head_valid(result_valid),
    .head_ready(result_ready),
    .head_data ({result_length, result_port, result_next_hop})
  );

  assign result_taken = result_valid && result_ready;

  // acknowledge a command at the edge that writes it
  always_ff @(posedge core_clk) begin
    if (reset) begin
      table_done <= 1'b0;
    end else begin
      table_done <= (command[0] && (command_select != SELECT_MEMBER) && (command_select != SELECT_FLOWLET))
                 || member_command[3]
                 || flowlet_command[7];
    end
  end

endmodule
