`timescale 1ns/1ps

module stream_source #(
  parameter int ENGINES = 3,
  parameter int DEPTH = 262144
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abandon,
  input  int                 test_index,
  input  int                 gap_percent,
  input  int                 random_order,
  input  int                 interleave_percent,
  input  int                 foreign_percent,
  input  int                 row_gap,
  input  int                 serial_slices,
  input  int                 rows_finished [ENGINES],
  input  int                 stop_engine,
  input  int                 stop_words,
  input  logic               s_axis_tready,
  input  logic [ENGINES-1:0] s_axis_space,
  output logic [63:0]        s_axis_tdata,
  output logic [2:0]         s_axis_tdest,
  output logic               s_axis_tuser,
  output logic               s_axis_tlast,
  output logic               s_axis_tvalid,
  output int                 beats_total,
  output int                 beats_accepted,
  output int                 packets_started,
  output int                 interleaved_beats,
  output int                 foreign_packets,
  output int                 space_held [ENGINES],
  output int                 rows_held [ENGINES],
  output int                 words_sent [ENGINES],
  output logic               finished,
  output logic               mid_packet,
  output int                 errors
);

  import bench_pkg::*;

  localparam int FOREIGN = -2;

  logic [71:0] beats [DEPTH];
  logic [32:0] counts [32768];
  int packet_first [$];
  int packet_length [$];
  bit packet_zero [$];
  int next_packet [$];
  int packet_row [$];
  int rows_before;
  int tail [8];
  int first_packet [8];
  int head [8];

  // one open packet per destination, so every engine keeps its own packet order
  int open_packet [8];
  int offset [8];
  int foreign_length [8];
  int current;
  logic holding;
  logic first_beat;
  int last_dest;
  logic [31:0] random_state;
  int cycle;
  int configs_started [8];
  int finished_seen [ENGINES];
  int finished_cycle [ENGINES];

  function automatic int roll(int range);
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  // file and packet list of the test's case
  task automatic load_case();
    string name;
    int start;

    beats_total = 0;
    packet_first.delete();
    packet_length.delete();
    packet_zero.delete();
    next_packet.delete();
    for (int i = 0; i < DEPTH; i++)
      beats[i] = {3'b111, 69'd0};
    name = case_file(test_index, "stream.hex");
    if (!file_readable(name)) begin
      $display("BENCH ERROR: cannot read %s", name);
      errors++;
    end else begin
      $readmemh(name, beats);
    end
    while (beats_total < DEPTH && beats[beats_total][71:69] == 3'b000)
      beats_total++;
    if (beats_total < DEPTH && beats[beats_total] != {3'b111, 69'd0}) begin
      $display("BENCH ERROR: %s line %0d is wider than 69 bits", name, beats_total + 1);
      errors++;
    end

    for (int i = 0; i < 32768; i++)
      counts[i] = {1'b1, 32'd0};
    if (file_readable(case_file(test_index, "counts.hex")))
      $readmemh(case_file(test_index, "counts.hex"), counts);
    if (int'(counts[1][31:0]) != beats_total) begin
      $display("BENCH ERROR: stream.hex has %0d lines, counts.hex says %0d", beats_total, counts[1][31:0]);
      errors++;
    end

    // packets of the case must follow the stream rules themselves
    start = 0;
    for (int i = 0; i < beats_total; i++) begin
      if (beats[i][68] != beats[start][68] || beats[i][66:64] != beats[start][66:64]) begin
        $display("BENCH ERROR: %s line %0d changes tdest or tuser inside a packet", name, i + 1);
        errors++;
      end
      if (beats[i][67]) begin
        if (i - start + 1 > 16 || (beats[i][68] && i - start + 1 != 2)) begin
          $display("BENCH ERROR: %s packet at line %0d has %0d beats", name, start + 1, i - start + 1);
          errors++;
        end
        packet_first.push_back(start);
        packet_length.push_back(i - start + 1);
        packet_zero.push_back(0);
        start = i + 1;
      end
    end
    if (start != beats_total) begin
      $display("BENCH ERROR: %s ends inside a packet", name);
      errors++;
    end
    for (int d = 0; d < 8; d++) begin
      first_packet[d] = -1;
      tail[d] = -1;
    end
    packet_row.delete();
    rows_before = 0;
    for (int p = 0; p < packet_first.size(); p++) begin
      int dest;
      dest = int'(beats[packet_first[p]][66:64]);
      next_packet.push_back(-1);
      packet_row.push_back(rows_before);
      if (beats[packet_first[p]][68])
        rows_before++;
      if (tail[dest] < 0)
        first_packet[dest] = p;
      else
        next_packet[tail[dest]] = p;
      tail[dest] = p;
    end
    if (far_return_run(test_index))
      insert_far_words();
    for (int d = 0; d < 8; d++)
      head[d] = first_packet[d];
  endtask

  initial begin
    errors = 0;
    load_case();
    forever begin
      @(test_index);
      load_case();
    end
  end

  // Zero words for the far return go into engine 0's packet order before the chosen word of its
  // row, as packets of 16 beats. A packet that holds that word is split in two there.
  task automatic insert_far_words();
    int p;
    int previous;
    int row;
    int word;
    int earlier;
    int later;
    int added;
    far_plan(ENGINES, test_index);
    if (far_handoff < 0)
      return;
    p = first_packet[0];
    previous = -1;
    row = -1;
    word = 0;
    while (p >= 0 && !(row == far_row && !beats[packet_first[p]][68] && word + packet_length[p] > far_word)) begin
      if (beats[packet_first[p]][68]) begin
        row++;
        word = 0;
      end else begin
        word += packet_length[p];
      end
      previous = p;
      p = next_packet[p];
    end
    if (p < 0) begin
      $display("BENCH ERROR: row %0d of engine 0 has no word %0d", far_row, far_word);
      errors++;
      return;
    end

    earlier = previous;
    later = p;
    if (far_word > word) begin
      later = packet_first.size();
      packet_first.push_back(packet_first[p] + far_word - word);
      packet_length.push_back(packet_length[p] - (far_word - word));
      packet_zero.push_back(0);
      next_packet.push_back(next_packet[p]);
      packet_row.push_back(packet_row[p]);
      packet_length[p] = far_word - word;
      earlier = p;
    end

    for (added = 0; added < FAR_WORDS; added += 16) begin
      packet_first.push_back(packet_first[later]);
      packet_length.push_back(16);
      packet_zero.push_back(1);
      next_packet.push_back(-1);
      packet_row.push_back(packet_row[later]);
      if (earlier < 0)
        first_packet[0] = packet_first.size() - 1;
      else
        next_packet[earlier] = packet_first.size() - 1;
      earlier = packet_first.size() - 1;
    end
    next_packet[earlier] = later;
    beats_total += FAR_WORDS;
  endtask

  task automatic restart();
    s_axis_tvalid = 0;
    holding = 0;
    current = -1;
    first_beat = 1;
    beats_accepted = 0;
    packets_started = 0;
    interleaved_beats = 0;
    foreign_packets = 0;
    last_dest = 7;
    for (int d = 0; d < 8; d++) begin
      head[d] = first_packet[d];
      open_packet[d] = -1;
      offset[d] = 0;
      configs_started[d] = 0;
    end
    for (int k = 0; k < ENGINES; k++) begin
      space_held[k] = 0;
      rows_held[k] = 0;
      finished_seen[k] = 0;
      finished_cycle[k] = 0;
      words_sent[k] = 0;
    end
  endtask

  initial begin
    random_state = 32'h5eed0000 ^ seed_value();
    cycle = 0;
    s_axis_tdata = 0;
    s_axis_tdest = 0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    restart();
  end

  function automatic bit open_any();
    for (int d = 0; d < 8; d++)
      if (open_packet[d] != -1)
        return 1;
    return 0;
  endfunction

  always_comb begin
    mid_packet = 0;
    for (int d = 0; d < ENGINES; d++)
      if (open_packet[d] >= 0 && offset[d] > 0)
        mid_packet = 1;
  end

  assign finished = (beats_accepted == beats_total) && !holding && !open_any();

  // With row_gap set, the next row of engine k is sent only row_gap cycles after its row before has
  // shown its last record, so the reader meets the row end with nothing behind the last word.
  function automatic bit row_waits(int dest);
    if (row_gap <= 0 || dest >= ENGINES || configs_started[dest] == 0 || !beats[packet_first[head[dest]]][68])
      return 0;
    return finished_seen[dest] < configs_started[dest] || cycle - finished_cycle[dest] < row_gap;
  endfunction

  // With serial_slices set, a configuration packet that starts a slice is sent only after every
  // row before it in the case has shown its last record, so that a slice never waits for the rows
  // of the slice before it.
  function automatic bit slice_waits(int dest);
    int ended;
    if (serial_slices == 0 || dest >= ENGINES || !beats[packet_first[head[dest]]][68]
        || !beats[packet_first[head[dest]]][9])
      return 0;
    ended = 0;
    for (int k = 0; k < ENGINES; k++)
      ended += finished_seen[k];
    return ended < packet_row[head[dest]];
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < ENGINES; k++)
      if (rows_finished[k] != finished_seen[k]) begin
        finished_seen[k] = rows_finished[k];
        finished_cycle[k] = cycle;
      end
  end

  // With stop_words set, engine stop_engine is sent nothing more once it has taken that many
  // data words, also inside a packet, while the other engines go on.
  function automatic bit stopped(int dest);
    return stop_words >= 0 && dest == stop_engine && words_sent[dest] >= stop_words;
  endfunction

  // acceptance
  always @(posedge clk) begin
    if (rst_n && !abandon && s_axis_tvalid && s_axis_tready) begin
      logic inside_other;
      holding = 0;
      inside_other = 0;
      for (int d = 0; d < 8; d++)
        if (d != current && open_packet[d] != -1 && offset[d] > 0)
          inside_other = 1;
      interleaved_beats += int'(inside_other);
      if (open_packet[current] >= 0)
        beats_accepted++;
      if (open_packet[current] >= 0 && current < ENGINES && !s_axis_tuser)
        words_sent[current]++;
      offset[current]++;
      if (s_axis_tlast)
        open_packet[current] = -1;
    end
  end

  task automatic present(int dest);
    logic [71:0] beat;
    current = dest;
    if (open_packet[dest] == FOREIGN) begin
      s_axis_tdata = {random_state, random_state ^ 32'hdeadbeef};
      s_axis_tdest = 3'(dest);
      s_axis_tlast = offset[dest] + 1 == foreign_length[dest];
      s_axis_tuser = 0;
    end else begin
      if (packet_zero[open_packet[dest]])
        beat = {5'b0, 3'(dest), 64'd0};
      else
        beat = beats[packet_first[open_packet[dest]] + offset[dest]];
      s_axis_tdata = beat[63:0];
      s_axis_tdest = beat[66:64];
      s_axis_tlast = offset[dest] + 1 == packet_length[open_packet[dest]];
      s_axis_tuser = beat[68];
    end
    s_axis_tvalid = 1;
    holding = 1;
    first_beat = 0;
  endtask

  // A packet for engine k is transferred first only in a cycle in which s_axis_space[k] is high.
  // The first beat after a reset is offered while the flags are still low, because they are all
  // high at the edge that takes it. Beats of open packets for different destinations are
  // interleaved when interleave_percent is set, and packets for destinations past the engines are
  // mixed in to be dropped.
  always @(negedge clk) begin
    int candidates [$];
    int open_list [$];
    int chosen;
    if (abandon) begin
      restart();
    end else if (holding) begin
      s_axis_tvalid = 1;
    end else if (!rst_n || (!first_beat && gap_percent > 0 && roll(100) < gap_percent)) begin
      s_axis_tvalid = 0;
    end else begin
      candidates.delete();
      open_list.delete();
      for (int step = 1; step <= 8; step++) begin
        int dest;
        dest = (last_dest + step) % 8;
        if (stopped(dest))
          continue;
        if (open_packet[dest] != -1)
          open_list.push_back(dest);
        else if (head[dest] >= 0 && (row_waits(dest) || slice_waits(dest)))
          rows_held[dest]++;
        else if (head[dest] >= 0 && (dest >= ENGINES || s_axis_space[dest] || first_beat))
          candidates.push_back(dest);
        else if (head[dest] >= 0 && dest < ENGINES)
          space_held[dest]++;
      end
      if (interleave_percent == 0 && open_list.size() > 0) begin
        present(open_list[0]);
      end else if (open_list.size() > 0 && (candidates.size() == 0 || roll(100) < interleave_percent)) begin
        present(open_list[roll(open_list.size())]);
      end else if (candidates.size() > 0 && foreign_percent > 0 && roll(100) < foreign_percent) begin
        chosen = ENGINES + roll(8 - ENGINES);
        if (open_packet[chosen] == -1) begin
          open_packet[chosen] = FOREIGN;
          offset[chosen] = 0;
          foreign_length[chosen] = 1 + roll(16);
          foreign_packets++;
          present(chosen);
        end else begin
          s_axis_tvalid = 0;
        end
      end else if (candidates.size() > 0) begin
        chosen = random_order != 0 ? candidates[roll(candidates.size())] : candidates[0];
        last_dest = chosen;
        if (chosen < ENGINES && beats[packet_first[head[chosen]]][68])
          configs_started[chosen]++;
        open_packet[chosen] = head[chosen];
        head[chosen] = next_packet[head[chosen]];
        offset[chosen] = 0;
        packets_started++;
        present(chosen);
      end else begin
        s_axis_tvalid = 0;
      end
    end
  end

endmodule
