// Flowlet table sweep

module flowlet_sweep (
  input  logic         clock,
  input  logic         reset,
  input  logic         enable,
  input  logic [12:0]  now,

  input  logic [3:0]   busy,
  input  logic [255:0] read_data,

  input  logic [3:0]   writer_valid,
  input  logic [43:0]  writer_index,

  output logic [3:0]   read,
  output logic [3:0]   write,
  output logic [15:0]  expire,
  output logic [6:0]   row,
  output logic         force_slot
);

  logic [5:0]  rest;
  logic        due;
  logic [3:0]  done;
  logic [3:0]  reading;
  logic [3:0]  checking;
  logic [15:0] aged;
  logic [15:0] skip;
  logic [15:0] stale;
  logic        advance;
  logic        starving;
  logic [5:0]  starve_count;

  // Every regfile sweeps the same row through its own read port, in any
  // cycle in which no packet in S5 reads that regfile. The write then lands
  // three edges later, where no decision can write that regfile.
  assign due = enable && (rest == 6'd0);
  assign read = {4{due}} & ~done & ~busy;
  assign advance = due && (&done) && !(|reading) && !(|checking) && !(|write);

  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= '0;
      checking <= '0;
      write <= '0;
      done <= '0;
      row <= '0;
      rest <= '0;
    end else begin
      reading <= read;
      checking <= reading;
      for (int k = 0; k < 4; k++) begin
        write[k] <= checking[k] && (|stale[4 * k +: 4]);
      end
      // Rest 64 cycles after each row to save read power. A starved row
      // still ends within about 140 cycles, so a pass stays far inside
      // 32,768 cycles.
      if (advance) begin
        done <= '0;
        row <= row + 7'd1;
        rest <= 6'd63;
      end else begin
        done <= done | read;
        if (rest != 6'd0) begin
          rest <= rest - 6'd1;
        end
      end
    end
  end

  // find valid entries aged 4096 ticks or more
  for (genvar k = 0; k < 4; k++) begin : g_regfile
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic [15:0] entry;
      logic [12:0] age;

      assign entry = read_data[64 * k + 16 * e +: 16];
      assign age = now - entry[14:2];

      always_ff @(posedge clock) begin
        aged[4 * k + e] <= entry[15] && age[12];
      end
    end
  end

  // skip entries that a decision in flight writes
  for (genvar k = 0; k < 4; k++) begin : g_skip
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic [3:0] match;

      for (genvar w = 0; w < 4; w++) begin : g_writer
        assign match[w] = writer_valid[w] && (writer_index[11 * w +: 11] == {k[1:0], row, e[1:0]});
      end

      assign skip[4 * k + e] = |match;
    end
  end

  assign stale = aged & ~skip;

  always_ff @(posedge clock) begin
    expire <= stale;
  end

  // force a slot after 64 cycles without progress
  assign starving = due && !(&done) && !(|read);

  always_ff @(posedge clock) begin
    if (reset || !starving) begin
      starve_count <= '0;
    end else begin
      starve_count <= starve_count + 6'd1;
    end
  end

  assign force_slot = starving && (starve_count == 6'd63);

endmodule
