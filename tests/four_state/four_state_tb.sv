// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM_CYCLE = 6;
  localparam int FLOWLET_CLEAR_CYCLES = 128;
  localparam int QUALITY_CLEAR_CYCLES = 256;
  localparam int RUN_CYCLES = 700;
  localparam int WAIT_LIMIT = 2000;
  localparam int HITS_PER_PIPE = 6;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TABLE_SELECT = 12'h100;
  localparam logic [11:0] TABLE_ADDRESS = 12'h104;
  localparam logic [11:0] TABLE_DATA_LOW = 12'h108;
  localparam logic [11:0] TABLE_DATA_HIGH = 12'h10C;
  localparam logic [11:0] TABLE_CONTROL = 12'h110;
  localparam logic [31:0] ID_VALUE = 32'h4543_4D50;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic [3:0]   hit_valid = '0;
  logic [3:0]   hit_ready;
  logic [39:0]  hit_group = '0;
  logic [3:0]   hit_acl_override = '0;
  logic [39:0]  hit_acl_group = '0;
  logic [127:0] hit_hash_a = '0;
  logic [127:0] hit_hash_b = '0;
  logic [55:0]  hit_length = '0;

  logic [3:0]   result_valid;
  logic [3:0]   result_ready = '0;
  logic [63:0]  result_next_hop;
  logic [31:0]  result_port;
  logic [55:0]  result_length;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         load_sample_valid = 1'b0;
  logic [7:0]   load_sample_port = '0;
  logic [15:0]  load_sample_value = '0;
  logic         depth_sample_valid = 1'b0;
  logic [7:0]   depth_sample_port = '0;
  logic [15:0]  depth_sample_value = '0;

  ecmp_top dut (.*);

  // AXI4-Lite master runs on the register clock edges
  wire cfg_clk = dut.cfg_clk;

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  int hits_sent = 0;
  int results_taken = 0;
  int unknown_results = 0;

  always #0.5 core_clk = ~core_clk;

  // Toggle cfg_phase from the first edge, through both resets
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    cfg_phase <= #0.1 ~cfg_phase;
  end

  // Check the control outputs every cycle
  task automatic check_known(string name, logic [31:0] value, int width);
    bit known = 1'b1;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (!(value[bit_index] === 1'b0 || value[bit_index] === 1'b1)) begin
        known = 1'b0;
      end
    end
    if (!known) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: %s = %0b is not 0 or 1", cycle, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("hit_ready", 32'(hit_ready), 4);
      check_known("result_valid", 32'(result_valid), 4);
      check_known("axi_awready", 32'(axi_awready), 1);
      check_known("axi_wready", 32'(axi_wready), 1);
      check_known("axi_bvalid", 32'(axi_bvalid), 1);
      check_known("axi_arready", 32'(axi_arready), 1);
      check_known("axi_rvalid", 32'(axi_rvalid), 1);
      check_known("scan_out", 32'(scan_out), 20);
    end
  end

  // Count results and note any with unknown fields
  always @(posedge core_clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (result_valid[pipe] === 1'b1 && result_ready[pipe] === 1'b1) begin
        results_taken++;
        if ((^{result_next_hop[16*pipe +: 16], result_port[8*pipe +: 8],
               result_length[14*pipe +: 14]}) === 1'bx) begin
          unknown_results++;
          $display("ERROR cycle %0d: pipe %0d result has unknown bits (next hop %h, port %h)",
                   cycle, pipe, result_next_hop[16*pipe +: 16], result_port[8*pipe +: 8]);
        end
      end
    end
  end

  // AXI4-Lite transfers
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < WAIT_LIMIT);
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    response = axi_bresp;
    @(posedge cfg_clk);
    #0.1;
    axi_bready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $display("ERROR: AXI write to 0x%03h not answered", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    #0.1;
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    data = axi_rdata;
    response = axi_rresp;
    #0.1;
    axi_rready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $display("ERROR: AXI read of 0x%03h not answered", address);
    end
  endtask

  task automatic table_command(input logic [1:0] select, input logic [10:0] address,
                               input logic [63:0] data);
    logic [1:0] response;
    logic [31:0] busy;
    axi_write(TABLE_SELECT, 32'(select), response);
    axi_write(TABLE_ADDRESS, 32'(address), response);
    axi_write(TABLE_DATA_LOW, data[31:0], response);
    axi_write(TABLE_DATA_HIGH, data[63:32], response);
    axi_write(TABLE_CONTROL, 32'd1, response);
    if (response !== 2'd0) begin
      errors++;
      $display("ERROR: table command %0d/0x%03h refused", select, address);
    end
    busy = 32'd1;
    for (int poll = 0; poll < 20 && busy[0] !== 1'b0; poll++) begin
      axi_read(TABLE_CONTROL, busy, response);
    end
    if (busy[0] !== 1'b0) begin
      errors++;
      $display("ERROR: table command %0d/0x%03h still busy", select, address);
    end
  endtask

  // Send one hit on a pipe and wait for it to be taken
  task automatic send_hit(input int pipe, input logic [9:0] group, input logic [31:0] hash_a,
                          input logic [31:0] hash_b);
    int waited;
    @(posedge core_clk);
    #0.1;
    hit_group[10*pipe +: 10] = group;
    hit_hash_a[32*pipe +: 32] = hash_a;
    hit_hash_b[32*pipe +: 32] = hash_b;
    hit_length[14*pipe +: 14] = 14'(64 + hits_sent);
    hit_valid[pipe] = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (hit_ready[pipe] !== 1'b1 && waited < WAIT_LIMIT);
    #0.1;
    hit_valid[pipe] = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $display("ERROR: pipe %0d never took a hit", pipe);
    end else begin
      hits_sent++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;
    int          release_cycle;

    $timeformat(-9, 1, " ns", 0);
    $display("four-state reset test of ecmp_top");

    // Hold both resets with cfg_phase toggling
    $display("cycle %0d: core_rst_n and cfg_rst_n low", cycle);
    repeat (CHECK_FROM_CYCLE) @(posedge core_clk);
    #0.2;
    checking = 1'b1;
    $display("cycle %0d: checking control outputs from here on", cycle);
    repeat (RESET_CYCLES - CHECK_FROM_CYCLE) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    $display("cycle %0d: resets released", cycle);

    // Wait for the flowlet clear in every partition
    waited = 0;
    while (hit_ready !== 4'hF && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (hit_ready === 4'hF) begin
      $display("cycle %0d: hit_ready high on all pipes, %0d cycles after release (flowlet clear %0d)",
               cycle, cycle - release_cycle, FLOWLET_CLEAR_CYCLES);
    end else begin
      errors++;
      $display("ERROR cycle %0d: hit_ready = %b after %0d cycles", cycle, hit_ready, waited);
    end

    // Read the identification register
    axi_read(ID, data, response);
    $display("cycle %0d: ID reads 0x%08h, response %0d", cycle, data, response);
    if (data !== ID_VALUE || response !== 2'd0) begin
      errors++;
      $display("ERROR: ID expected 0x%08h with OKAY", ID_VALUE);
    end

    // Program a static group 0 and a dynamic group 1 over members 0 to 7
    table_command(2'd0, 11'd0, {32'h0040_1804, 32'h0000_1800});
    table_command(2'd1, 11'd0, {32'h0002_0101, 32'h0001_0100});
    table_command(2'd1, 11'd1, {32'h0004_0103, 32'h0003_0102});
    table_command(2'd1, 11'd2, {32'h0006_0105, 32'h0005_0104});
    table_command(2'd1, 11'd3, {32'h0008_0107, 32'h0007_0106});
    $display("cycle %0d: descriptor and member rows written", cycle);

    // Send hits on every pipe, holding results back for a while
    for (int hit = 0; hit < HITS_PER_PIPE; hit++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        send_hit(pipe, 10'(hit & 1), 32'h9E37_79B9 * (4 * hit + pipe + 1),
                 32'h0001_0203 * (hit + 3) + 32'h40 * pipe);
      end
    end
    $display("cycle %0d: %0d hits taken", cycle, hits_sent);
    repeat (20) @(posedge core_clk);
    #0.1;
    result_ready = 4'hF;

    // Wait for the quality state clear, then send one sample on each bus
    waited = 0;
    while (cycle - release_cycle < QUALITY_CLEAR_CYCLES + 8 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    axi_read(STATUS, data, response);
    $display("cycle %0d: STATUS reads 0x%08h", cycle, data);
    if (data[1] !== 1'b1) begin
      errors++;
      $display("ERROR: STATUS.QUALITY_READY not set %0d cycles after release", cycle - release_cycle);
    end
    @(posedge core_clk);
    #0.1;
    load_sample_valid = 1'b1;
    load_sample_port = 8'h02;
    load_sample_value = 16'h0100;
    depth_sample_valid = 1'b1;
    depth_sample_port = 8'h03;
    depth_sample_value = 16'h0200;
    @(posedge core_clk);
    #0.1;
    load_sample_valid = 1'b0;
    depth_sample_valid = 1'b0;

    // Run on past both clears
    while (cycle - release_cycle < RUN_CYCLES) begin
      @(posedge core_clk);
      if ((cycle - release_cycle) % 100 == 0) begin
        $display("cycle %0d: %0d results taken, %0d errors", cycle, results_taken, errors);
      end
    end

    if (results_taken != hits_sent || hits_sent != 4 * HITS_PER_PIPE) begin
      errors++;
      $display("ERROR: %0d hits sent, %0d results taken", hits_sent, results_taken);
    end
    errors += unknown_results;

    if (errors == 0) begin
      $display("PASS: control outputs known in every cycle from reset cycle %0d to cycle %0d",
               CHECK_FROM_CYCLE, cycle);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
