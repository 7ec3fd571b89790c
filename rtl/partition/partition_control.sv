// Partition control

module partition_control (
  input  logic        clock,
  input  logic        core_rst_n,
  output logic        reset,

  input  logic        hit_valid,
  output logic        hit_ready,
  output logic        hit_accept,
  input  logic        result_taken,

  input  logic        table_valid,
  input  logic [1:0]  table_select,
  input  logic [10:0] table_address,
  input  logic [63:0] table_data,
  output logic [1:0]  command_select,
  output logic [10:0] command_address,
  output logic [63:0] command_data,
  output logic        command_slot,
  input  logic        command_in_flight,

  input  logic        sweep_force,
  output logic        clearing,
  output logic [6:0]  clear_row
);

  localparam logic [1:0] PHASE_CLEAR  = 2'd0;
  localparam logic [1:0] PHASE_SETTLE = 2'd1;
  localparam logic [1:0] PHASE_RUN    = 2'd2;

  logic       core_rst_q;
  logic [1:0] phase;
  logic       pending;
  logic [5:0] wait_count;
  logic       force_slot;
  logic       taken;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] count_ahead;
  logic       room;
  logic       run_next;

  // register the reset once more
  always_ff @(posedge clock) begin
    core_rst_q <= core_rst_n;
  end

  assign reset = !core_rst_q;
  assign clearing = (phase == PHASE_CLEAR);
  assign hit_accept = hit_valid && hit_ready;

  // clear the flowlet table, settle the held command, then run
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= PHASE_CLEAR;
      clear_row <= '0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          clear_row <= clear_row + 7'd1;
          if (clear_row == 7'd127) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          if (!pending && !table_valid && !command_in_flight) begin
            phase <= PHASE_RUN;
          end
        end
        default: begin
          phase <= PHASE_RUN;
        end
      endcase
    end
  end

  // hold the table command
  always_ff @(posedge clock) begin
    if (table_valid) begin
      command_select <= table_select;
      command_address <= table_address;
      command_data <= table_data;
    end
  end

  // A command that arrives in the last reset cycle is kept, because the
  // distributor sends an interrupted command again right after the reset.
  always_ff @(posedge clock) begin
    if (table_valid) begin
      pending <= 1'b1;
    end else if (reset || command_slot) begin
      pending <= 1'b0;
    end
  end

  assign command_slot = pending && !hit_accept && !clearing;

  // force a slot after 64 cycles
  always_ff @(posedge clock) begin
    if (reset || !pending || clearing) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // The forced slot ignores whether a hit comes in this cycle, because
  // hit_valid arrives late. A slot taken in the same cycle wastes the bubble.
  assign force_slot = pending && !clearing && (wait_count == 6'd63);

  // count hits past the hit register and in the result FIFO
  always_ff @(posedge clock) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= hit_accept;
    end
  end

  assign count_next = count + {3'd0, taken} - {3'd0, result_taken};

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Count a hit in every cycle that ready is high, and the hit register's
  // own one, to keep the late hit_valid out of the room check.
  assign count_ahead = count + {3'd0, taken} + {3'd0, hit_ready} - {3'd0, result_taken};
  assign room = (count_ahead <= 4'd11);
  assign run_next = (phase == PHASE_RUN) || ((phase == PHASE_SETTLE) && !pending && !table_valid && !command_in_flight);

  // Drop ready on the edge that loads the reset register, so that no hit
  // is taken in the first reset cycle.
  always_ff @(posedge clock) begin
    if (reset || !core_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= run_next && room && !force_slot && !sweep_force;
    end
  end

endmodule
