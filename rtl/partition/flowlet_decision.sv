// Flowlet decision and bypass

module flowlet_decision (
  input  logic         clock,
  input  logic         reset,
  input  logic [12:0]  now,
  input  logic [103:0] timeouts,

  input  logic [10:0]  read_index,
  input  logic [2:0]   read_timeout_index,
  input  logic [255:0] read_data,

  input  logic         decide_valid,
  input  logic         command_valid,
  input  logic [10:0]  decide_index,
  input  logic [15:0]  command_entry,
  input  logic [1:0]   best_offset,

  output logic         fresh,
  output logic [1:0]   kept,
  output logic         deciding,
  output logic [2:0]   recent_valid,
  output logic [32:0]  recent_index,
  output logic [15:0]  write_entry
);

  logic [63:0] row;
  logic [15:0] stored;
  logic [2:0]  match;
  logic [3:0]  select_next;

  logic [15:0] entry_q;
  logic [3:0]  select_q;
  logic [12:0] timeout_q;

  logic [15:0] recent_entry [3];
  logic [15:0] decision;
  logic [15:0] source [4];
  logic [3:0]  source_fresh;
  logic [1:0]  offset;

  // pick the entry out of the row read at S5
  assign row = read_data[64 * read_index[10:9] +: 64];
  assign stored = row[16 * read_index[1:0] +: 16];

  // match the reader against the packet in S7 and the last two decisions
  assign match[0] = deciding && (decide_index == read_index);
  assign match[1] = recent_valid[0] && (recent_index[10:0] == read_index);
  assign match[2] = recent_valid[1] && (recent_index[21:11] == read_index);

  // The select is one-hot and points at the position that the match takes
  // after the shift, so the youngest decision wins and the row comes last.
  assign select_next[0] = match[0];
  assign select_next[1] = !match[0] && match[1];
  assign select_next[2] = !match[0] && !match[1] && match[2];
  assign select_next[3] = !(|match);

  always_ff @(posedge clock) begin
    entry_q <= stored;
    select_q <= select_next;
    timeout_q <= timeouts[13 * read_timeout_index +: 13];
  end

  // S7 loop. Every source is aged in parallel, so only the fresh bit and
  // the offset pass through the one-hot select.
  assign source[0] = recent_entry[0];
  assign source[1] = recent_entry[1];
  assign source[2] = recent_entry[2];
  assign source[3] = entry_q;

  for (genvar i = 0; i < 4; i++) begin : g_source
    logic [12:0] age;

    assign age = now - source[i][14:2];
    assign source_fresh[i] = source[i][15] && (age < timeout_q);
  end

  assign fresh = |(select_q & source_fresh);
  assign kept = ({2{select_q[0]}} & source[0][1:0])
              | ({2{select_q[1]}} & source[1][1:0])
              | ({2{select_q[2]}} & source[2][1:0])
              | ({2{select_q[3]}} & source[3][1:0]);
  assign offset = fresh ? kept : best_offset;

  assign deciding = decide_valid || command_valid;
  assign decision = command_valid ? command_entry : {1'b1, now, offset};

  // Shift every cycle, bubbles included. The first entry is also the
  // regfile write, which lands one edge after the decision, so the three
  // entries cover exactly the packets whose writes a reader cannot see.
  always_ff @(posedge clock) begin
    if (reset) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[1:0], deciding};
    end
  end

  always_ff @(posedge clock) begin
    recent_index <= {recent_index[21:0], decide_index};
    recent_entry[2] <= recent_entry[1];
    recent_entry[1] <= recent_entry[0];
    recent_entry[0] <= decision;
  end

  assign write_entry = recent_entry[0];

endmodule
