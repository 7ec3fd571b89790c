// AXI4-Lite register block

module axi_registers (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_reset_n,
  input  logic         core_reset_n_next,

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

  output logic         settings_request,
  output logic [4:0]   settings_index,
  output logic [15:0]  settings_data,
  input  logic         settings_acknowledge,
  input  logic [15:0]  prescaler,
  input  logic [103:0] timeout,
  input  logic [111:0] load_threshold,
  input  logic [111:0] depth_threshold,

  output logic         command_busy,
  output logic [1:0]   command_select,
  output logic [10:0]  command_address,
  output logic [63:0]  command_data,
  input  logic         command_acknowledge,
  input  logic         distributor_busy,

  input  logic         quality_ready,
  input  logic [15:0]  load_dropped,
  input  logic [15:0]  depth_dropped
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFICATION = 32'h4543_4D50;

  logic        table_busy;
  logic        core_running;
  logic        write_ready;
  logic        write_taken;
  logic        write_is_setting;
  logic        write_is_command;
  logic [4:0]  write_index;
  logic [15:0] write_value;
  logic        read_ready;
  logic        read_taken;
  logic        read_valid_next;
  logic        read_listed;
  logic [31:0] read_value;

  assign table_busy = command_busy || distributor_busy;

  // Check that the core runs now and on the next core edge
  // A settings write is answered only then, so that a core reset cannot
  // clear a value after its write has been answered.
  assign core_running = core_reset_n && core_reset_n_next;

  // Drive the readies
  // cfg_rst_n gates them directly so that no transfer is taken on the edge
  // that samples the reset. The core reset acts through the ready registers
  // and so lowers them one cfg_clk cycle late.
  assign axi_awready = write_ready && cfg_rst_n;
  assign axi_wready = write_ready && cfg_rst_n;
  assign axi_arready = read_ready && cfg_rst_n;

  assign write_taken = write_ready && axi_awvalid && axi_wvalid;
  assign read_taken = read_ready && axi_arvalid;

  // Decode the write
  always_comb begin
    write_is_setting = 1'b0;
    write_is_command = 1'b0;
    write_index = '0;
    write_value = axi_wdata[15:0];
    if (axi_awaddr == 12'h008) begin
      write_is_setting = 1'b1;
      if (axi_wdata[15:0] < 16'd15) begin
        write_value = 16'd15;
      end
    end else if (axi_awaddr[11:5] == 7'h01 && axi_awaddr[1:0] == 2'b00) begin
      write_is_setting = 1'b1;
      write_index = 5'd1 + 5'(axi_awaddr[4:2]);
      write_value = (axi_wdata[12:0] > 13'd4096) ? 16'd4096 : 16'(axi_wdata[12:0]);
    end else if (axi_awaddr[11:5] == 7'h02 && axi_awaddr[4:2] != 3'd7 && axi_awaddr[1:0] == 2'b00) begin
      write_is_setting = 1'b1;
      write_index = 5'd9 + 5'(axi_awaddr[4:2]);
    end else if (axi_awaddr[11:5] == 7'h03 && axi_awaddr[4:2] != 3'd7 && axi_awaddr[1:0] == 2'b00) begin
      write_is_setting = 1'b1;
      write_index = 5'd16 + 5'(axi_awaddr[4:2]);
    end else if (axi_awaddr >= 12'h100 && axi_awaddr <= 12'h110 && axi_awaddr[1:0] == 2'b00) begin
      write_is_command = 1'b1;
    end
  end

  // Accept a write, one at a time
  // The ready is raised in the cycle after both valids are seen, so an
  // address is never taken without its data.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= core_running && axi_awvalid && axi_wvalid && !write_ready
                     && !settings_request && (!axi_bvalid || axi_bready);
    end
  end

  // Answer the write
  // A settings write holds its request until the core flop has the value,
  // across a core reset if one comes, and is answered after that.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      settings_request <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (write_taken) begin
      if (axi_wstrb != 4'hF) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end else if (write_is_setting) begin
        settings_request <= 1'b1;
      end else if (write_is_command && !table_busy
                   && !(axi_awaddr[4:2] == 3'd4 && axi_wdata[0] && command_select == 2'd3)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= OKAY;
      end else begin
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end
    end else if (settings_request && settings_acknowledge && core_running) begin
      settings_request <= 1'b0;
      axi_bvalid <= 1'b1;
      axi_bresp <= OKAY;
    end else if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Hold the settings value for the core side
  always_ff @(posedge cfg_clk) begin
    if (write_taken && write_is_setting) begin
      settings_index <= write_index;
      settings_data <= write_value;
    end
  end

  // Write the table command registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      command_select <= '0;
      command_address <= '0;
      command_data <= '0;
      command_busy <= 1'b0;
    end else begin
      if (write_taken && axi_wstrb == 4'hF && write_is_command && !table_busy) begin
        case (axi_awaddr[4:2])
          3'd0: command_select <= axi_wdata[1:0];
          3'd1: command_address <= axi_wdata[10:0];
          3'd2: command_data[31:0] <= axi_wdata;
          3'd3: command_data[63:32] <= axi_wdata;
          default: begin
            if (axi_wdata[0] && command_select != 2'd3) begin
              command_busy <= 1'b1;
            end
          end
        endcase
      end
      if (command_busy && command_acknowledge) begin
        command_busy <= 1'b0;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_listed = 1'b1;
    read_value = '0;
    if (axi_araddr[1:0] != 2'b00) begin
      read_listed = 1'b0;
    end else if (axi_araddr[11:5] == 7'h01) begin
      read_value = 32'(timeout[13*axi_araddr[4:2] +: 13]);
    end else if (axi_araddr[11:5] == 7'h02 && axi_araddr[4:2] != 3'd7) begin
      read_value = 32'(load_threshold[16*axi_araddr[4:2] +: 16]);
    end else if (axi_araddr[11:5] == 7'h03 && axi_araddr[4:2] != 3'd7) begin
      read_value = 32'(depth_threshold[16*axi_araddr[4:2] +: 16]);
    end else begin
      case (axi_araddr)
        12'h000: read_value = IDENTIFICATION;
        12'h004: read_value = {30'd0, quality_ready, table_busy};
        12'h008: read_value = 32'(prescaler);
        12'h00C: read_value = 32'(load_dropped);
        12'h010: read_value = 32'(depth_dropped);
        12'h100: read_value = 32'(command_select);
        12'h104: read_value = 32'(command_address);
        12'h108: read_value = command_data[31:0];
        12'h10C: read_value = command_data[63:32];
        12'h110: read_value = 32'(table_busy);
        default: read_listed = 1'b0;
      endcase
    end
  end

  // Accept a read, one at a time
  assign read_valid_next = read_taken || (axi_rvalid && !axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      read_ready <= core_running && !read_valid_next;
      axi_rvalid <= read_valid_next;
      if (read_taken) begin
        axi_rresp <= read_listed ? OKAY : SLVERR;
      end
    end
  end

  // Register the read data
  always_ff @(posedge cfg_clk) begin
    if (read_taken) begin
      axi_rdata <= read_value;
    end
  end

endmodule
