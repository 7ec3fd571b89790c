// Table command distributor

module table_distributor (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_reset_n_next,
  input  logic        cfg_reset_n,

  input  logic        command_busy,
  input  logic [1:0]  command_select,
  input  logic [10:0] command_address,
  input  logic [63:0] command_data,
  output logic        command_acknowledge,
  output logic        distributor_busy,

  output logic        table_valid,
  output logic [1:0]  table_select,
  output logic [10:0] table_address,
  output logic [63:0] table_data,
  input  logic [3:0]  table_done
);

  logic       pending;
  logic       held;
  logic       resets_together;
  logic [3:0] done_seen;
  logic [3:0] done_next;
  logic       issue;

  // Take a command only when idle with the last acknowledge withdrawn
  // The cfg side clears its busy flag when it sees the acknowledge, and the
  // acknowledge is withdrawn only once that flag reads 0, so a command is
  // never issued twice and a flag is never cleared by an earlier command.
  // A held command is issued again after a core reset.
  assign issue = (command_busy || held) && !pending && !command_acknowledge;
  assign done_next = done_seen | table_done;
  assign distributor_busy = held || pending || command_acknowledge;

  // Handshake with the cfg side
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
      done_seen <= '0;
      command_acknowledge <= 1'b0;
    end else if (issue) begin
      pending <= 1'b1;
      done_seen <= '0;
    end else if (pending) begin
      done_seen <= done_next;
      if (&done_next) begin
        pending <= 1'b0;
        command_acknowledge <= 1'b1;
      end
    end else if (!command_busy) begin
      command_acknowledge <= 1'b0;
    end
  end

  // Sample both reset inputs on one edge
  always_ff @(posedge core_clk) begin
    resets_together <= !core_reset_n_next && !cfg_reset_n;
  end

  // Hold the command until all four partitions have written it
  // Only the two resets low on one edge clear this flag. Either reset alone,
  // or one after the other, leaves the command here to be issued again,
  // because the other reset may already have cleared the cfg side's copy.
  always_ff @(posedge core_clk) begin
    if (resets_together) begin
      held <= 1'b0;
    end else if (core_reset_n) begin
      if (issue) begin
        held <= 1'b1;
      end else if (pending && &done_next) begin
        held <= 1'b0;
      end
    end
  end

  // Pulse the broadcast valid
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= issue;
    end
  end

  // Copy a new command into the broadcast registers
  // These keep a held command for the partitions after either reset.
  always_ff @(posedge core_clk) begin
    if (issue && !held) begin
      table_select <= command_select;
      table_address <= command_address;
      table_data <= command_data;
    end
  end

endmodule
