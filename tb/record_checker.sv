`timescale 1ns/1ps

module record_checker #(
  parameter int ENGINES = 3,
  parameter int INDEX = 0,
  parameter int DEPTH = 65536,
  parameter int STREAM_DEPTH = 262144,
  parameter int COUNTS_DEPTH = 32768
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abandon,
  input  int          test_index,
  input  int          ready_percent,
  input  int          stall_period,
  input  int          stall_length,
  input  logic        hold,
  input  int          hold_after,
  input  int          check_turnaround,
  input  int          show_ratios,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        link_out_valid,
  input  logic        link_out_ready,
  input  logic        link_in_valid,
  input  logic        link_in_ready,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [2:0]  s_axis_tdest,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        space,
  input  int          check_order,
  output int          beats_total,
  output int          beats_seen,
  output int          records_total,
  output int          handoffs_total,
  output int          rows_total,
  output int          rows_shown,
  output logic        finished,
  output int          errors,
  output int          handoff_fixed_max,
  output int          handoffs_measured,
  output int          window_rows,
  output int          windows_measured,
  output real         worst_ratio,
  output int          worst_row,
  output int          rec_waits,
  output int          longest_burst,
  output int          ctu_handoffs,
  output int          pairs_skipped,
  output int          space_checks,
  output int          space_limits,
  output int          early_configs,
  output int          order_checks,
  output int          order_waits,
  output int          order_close,
  output logic        busy
);

  import bench_pkg::*;

  // fixed part of the turnaround bound between two hand-offs
  localparam int TURNAROUND = 7;
  localparam int HEADER = 2 + 2 * ENGINES;

  logic [65:0] expected [DEPTH];
  logic [71:0] stream [STREAM_DEPTH];
  logic [32:0] counts [COUNTS_DEPTH];
  logic [48:0] states [DEPTH];
  logic [48:0] returns [DEPTH];
  logic [32:0] handoff_bins [DEPTH];

  // per record
  int record_first [$];
  int record_coded_handoff [$];
  int record_need [$];
  int record_window_row [$];
  int record_row [$];
  int record_ctu [$];
  logic record_ctu_first [$];
  logic record_ctu_last [$];
  int first_cycle [$];

  // per hand-off
  int handoff_last_record [$];
  int handoff_ctu [$];
  logic handoff_ctu_start [$];
  int handoff_row [$];
  int pair_allowance [$];
  int offer_cycle [$];
  int return_cycle [$];

  // per row of this engine
  int row_ctus [$];
  int row_words [$];
  logic row_filters [$];
  int row_number [$];
  int row_records [$];
  int row_start [$];
  int row_ctu1 [$];
  int row_handoffs [$];
  int row_window_context [$];
  int row_window_bypass [$];
  int row_ctu_log2s [$];
  int row_last_handoff [$];
  int row_words_end [$];
  int row_data_cycle [$];

  // configuration packets of this engine since reset
  int config_start [$];
  int config_end [$];
  logic packet_open;
  int data_beats;

  int cycle;
  int record_index;
  int states_accepted;
  int states_returned;
  logic [31:0] random_state;
  logic previous_valid;
  logic previous_ready;
  logic [64:0] previous_beat;
  logic extra_reported;
  logic show_rows;
  int space_errors;
  int space_accepted;
  logic space_open;
  logic space_open_config;
  int space_open_beats;
  int space_configs;
  int space_count [2];
  int space_configs_seen [2];
  int space_high_most;
  int space_age;
  int rows_started;
  int burst;
  logic draining;

  function automatic int roll(int range);
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  function automatic bit readable(string name);
    if (file_readable(name))
      return 1;
    $display("BENCH ERROR: cannot read %s", name);
    errors++;
    return 0;
  endfunction

  function automatic void mismatch(string what, int row, int derived, int listed);
    if (derived != listed) begin
      $display("BENCH ERROR: engine %0d row %0d: %0d %s from the records, %0d in counts.hex", INDEX, row, derived, what, listed);
      errors++;
    end
  endfunction

  // rows of this engine, from its configuration packets in stream order
  task automatic load_configurations();
    logic previous_last;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream[i] = {3'b111, 69'd0};
    if (!readable(case_file(test_index, "stream.hex")))
      return;
    $readmemh(case_file(test_index, "stream.hex"), stream);
    previous_last = 1;
    for (int i = 0; i < STREAM_DEPTH && stream[i][71:69] == 3'b000; i++) begin
      if (previous_last && stream[i][68] && int'(stream[i][66:64]) == INDEX) begin
        row_ctus.push_back(ctus_per_row(stream[i][63:0]));
        row_ctu_log2s.push_back(5 + int'(stream[i][41:40]));
        row_filters.push_back(filters_enabled(stream[i][63:0]));
        row_words.push_back(0);
      end
      if (!stream[i][68] && int'(stream[i][66:64]) == INDEX && row_words.size() > 0)
        row_words[row_words.size() - 1]++;
      previous_last = stream[i][67];
    end
  endtask

  task automatic load_counts();
    int rows;
    int start;
    for (int i = 0; i < COUNTS_DEPTH; i++)
      counts[i] = {1'b1, 32'd0};
    if (!readable(case_file(test_index, "counts.hex")))
      return;
    $readmemh(case_file(test_index, "counts.hex"), counts);
    rows = int'(counts[0][31:0]);
    if (counts[HEADER + 8 * rows - 1][32] || !counts[HEADER + 8 * rows][32]) begin
      $display("BENCH ERROR: counts.hex does not hold %0d rows", rows);
      errors++;
      return;
    end
    if (int'(counts[2 + INDEX][31:0]) != beats_total) begin
      $display("BENCH ERROR: records_%0d.hex has %0d lines, counts.hex says %0d", INDEX, beats_total, counts[2 + INDEX][31:0]);
      errors++;
    end
    start = 0;
    for (int r = INDEX; r < rows; r += ENGINES) begin
      row_number.push_back(r);
      row_start.push_back(start);
      row_records.push_back(int'(counts[HEADER + 8 * r][31:0]));
      row_ctu1.push_back(counts[HEADER + 1 + 8 * r][31:0] == 32'hffffffff ? -1 : int'(counts[HEADER + 1 + 8 * r][31:0]));
      row_handoffs.push_back(int'(counts[HEADER + 2 + 8 * r][31:0]));
      row_window_context.push_back(int'(counts[HEADER + 6 + 8 * r][31:0]));
      row_window_bypass.push_back(int'(counts[HEADER + 7 + 8 * r][31:0]));
      start += int'(counts[HEADER + 8 * r][31:0]);
    end
  endtask

  // Hand-offs follow from the records: one before the first record of every CTU of a row with
  // SAO or ALF enabled, and one after every record with coded = 1. The result is held against
  // the per-row numbers of counts.hex.
  task automatic derive_handoffs();
    int row;
    int ctu;
    int ctus_before;
    int first;
    int records_in_row [$];
    int ctu1_in_row [$];
    int handoffs_in_row [$];
    int start_words;
    logic [63:0] data;

    first = 0;
    for (int i = 0; i < beats_total; i++) begin
      if (expected[i][64]) begin
        record_first.push_back(first);
        first = i + 1;
      end
    end
    if (first != beats_total) begin
      $display("BENCH ERROR: records_%0d.hex ends inside a record", INDEX);
      errors++;
    end
    records_total = record_first.size();

    for (int j = 0; j < rows_total; j++) begin
      records_in_row.push_back(0);
      ctu1_in_row.push_back(-1);
      handoffs_in_row.push_back(0);
    end
    row = -1;
    ctu = 0;
    ctus_before = 0;
    for (int r = 0; r < records_total; r++) begin
      data = expected[record_first[r]][63:0];
      if (data[9:0] == 0 && data[19:16] != 1) begin
        ctu++;
        if (row < 0 || ctu > row_ctus[row]) begin
          if (row >= 0)
            ctus_before += row_ctus[row];
          row++;
          ctu = 1;
        end
        if (row >= rows_total) begin
          $display("BENCH ERROR: records_%0d.hex holds more CTUs than the configuration packets of engine %0d", INDEX, INDEX);
          errors++;
          return;
        end
        if (row_filters[row]) begin
          handoff_last_record.push_back(r - 1);
          handoff_ctu.push_back(ctus_before + ctu);
          handoff_ctu_start.push_back(1);
          handoff_row.push_back(row);
          handoffs_in_row[row]++;
        end
        if (ctu == 2)
          ctu1_in_row[row] = records_in_row[row];
      end
      if (row < 0) begin
        $display("BENCH ERROR: records_%0d.hex does not begin with a CTU", INDEX);
        errors++;
        return;
      end
      records_in_row[row]++;
      record_row.push_back(row);
      record_ctu.push_back(ctu - 1);
      record_ctu_first.push_back(data[9:0] == 0 && data[19:16] != 1);
      record_ctu_last.push_back(0);
      if (r > 0 && record_ctu_first[r])
        record_ctu_last[r - 1] = 1;
      if (data[21]) begin
        record_coded_handoff.push_back(handoff_last_record.size());
        handoff_last_record.push_back(r);
        handoff_ctu.push_back(ctus_before + ctu);
        handoff_ctu_start.push_back(0);
        handoff_row.push_back(row);
        handoffs_in_row[row]++;
      end else begin
        record_coded_handoff.push_back(-1);
      end
    end
    handoffs_total = handoff_last_record.size();
    if (records_total > 0)
      record_ctu_last[records_total - 1] = 1;

    start_words = 0;
    for (int j = 0; j < rows_total; j++) begin
      row_last_handoff.push_back(-1);
      start_words += row_words[j];
      row_words_end.push_back(start_words);
    end
    for (int n = 0; n < handoffs_total; n++)
      row_last_handoff[handoff_row[n]] = n;

    for (int j = 0; j < rows_total && j < row_number.size(); j++) begin
      mismatch("records", row_number[j], records_in_row[j], row_records[j]);
      mismatch("records before CTU 1", row_number[j], ctu1_in_row[j], row_ctu1[j]);
      mismatch("hand-offs", row_number[j], handoffs_in_row[j], row_handoffs[j]);
    end

    // hand-offs that must have returned before record r can show at the port
    row = 0;
    for (int r = 0; r < records_total; r++) begin
      while (row < handoffs_total && handoff_last_record[row] < r)
        row++;
      record_need.push_back(row);
      record_window_row.push_back(-1);
    end

    // rows whose window closes with record r
    window_rows = 0;
    for (int j = 0; j < rows_total && j < row_number.size(); j++) begin
      if (row_ctu1[j] >= 0 && row_records[j] > 0 && row_start[j] + row_records[j] <= records_total) begin
        record_window_row[row_start[j] + row_records[j] - 1] = j;
        window_rows++;
      end
    end
  endtask

  task automatic load_case();
    int state_count;
    beats_total = 0;
    records_total = 0;
    handoffs_total = 0;
    window_rows = 0;
    record_first.delete();
    record_coded_handoff.delete();
    record_need.delete();
    record_window_row.delete();
    record_row.delete();
    record_ctu.delete();
    record_ctu_first.delete();
    record_ctu_last.delete();
    handoff_last_record.delete();
    handoff_ctu.delete();
    handoff_ctu_start.delete();
    handoff_row.delete();
    pair_allowance.delete();
    row_ctus.delete();
    row_words.delete();
    row_filters.delete();
    row_number.delete();
    row_records.delete();
    row_start.delete();
    row_ctu1.delete();
    row_handoffs.delete();
    row_window_context.delete();
    row_window_bypass.delete();
    row_ctu_log2s.delete();
    row_last_handoff.delete();
    row_words_end.delete();
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = {2'b10, 64'd0};
      states[i] = {1'b1, 48'd0};
    end
    if (readable(case_file(test_index, $sformatf("records_%0d.hex", INDEX))))
      $readmemh(case_file(test_index, $sformatf("records_%0d.hex", INDEX)), expected);
    while (beats_total < DEPTH && !expected[beats_total][65])
      beats_total++;

    load_configurations();
    rows_total = row_ctus.size();
    load_counts();
    if (row_number.size() != rows_total) begin
      $display("BENCH ERROR: engine %0d has %0d configuration packets, counts.hex lists %0d rows", INDEX, rows_total, row_number.size());
      errors++;
    end
    derive_handoffs();
    for (int j = 0; j < rows_total && j < row_number.size(); j++)
      if (row_number[j] < MAX_ROWS) begin
        row_ctu_log2[row_number[j]] = row_ctu_log2s[j];
        row_ctu_count[row_number[j]] = row_ctus[j];
      end

    if (readable(case_file(test_index, $sformatf("link_out_%0d.hex", INDEX))))
      $readmemh(case_file(test_index, $sformatf("link_out_%0d.hex", INDEX)), states);
    state_count = 0;
    while (state_count < DEPTH && !states[state_count][48])
      state_count++;
    if (state_count != handoffs_total) begin
      $display("BENCH ERROR: engine %0d records imply %0d hand-offs but link_out_%0d.hex holds %0d states", INDEX, handoffs_total, INDEX, state_count);
      errors++;
    end
    if (!counts[2 + ENGINES + INDEX][32] && int'(counts[2 + ENGINES + INDEX][31:0]) != state_count) begin
      $display("BENCH ERROR: link_out_%0d.hex has %0d lines, counts.hex says %0d", INDEX, state_count, counts[2 + ENGINES + INDEX][31:0]);
      errors++;
    end
    if (readable(case_file(test_index, $sformatf("link_in_%0d.hex", INDEX))))
      $readmemh(case_file(test_index, $sformatf("link_in_%0d.hex", INDEX)), returns);
    for (int i = 0; i < DEPTH; i++)
      handoff_bins[i] = {1'b1, 32'd0};
    if (readable(case_file(test_index, $sformatf("handoff_bins_%0d.hex", INDEX))))
      $readmemh(case_file(test_index, $sformatf("handoff_bins_%0d.hex", INDEX)), handoff_bins);
    for (int n = 0; n < DEPTH; n++)
      if (handoff_bins[n][32] != (n >= state_count)) begin
        $display("BENCH ERROR: handoff_bins_%0d.hex does not hold one line per hand-off", INDEX);
        errors++;
        break;
      end
    if (state_count == handoffs_total)
      allow_pairs();
  endtask

  initial begin
    errors = 0;
    load_case();
    forever begin
      @(test_index);
      load_case();
    end
  end

  // Turnaround between successive hand-offs n - 1 and n of one CTU: from the return of n - 1 to
  // the first cycle with n offered, at most TURNAROUND + S + 2 R + B cycles. Only pairs that meet the
  // conditions of that bound are checked.
  task automatic allow_pairs();
    int words_out;
    int words_in;
    int skipped;
    logic below_top;
    pair_allowance.push_back(-1);
    for (int n = 1; n < handoffs_total; n++) begin
      words_out = int'(states[n - 1][43:18]) >> 6;
      words_in = int'(returns[n - 1][43:18]) >> 6;
      skipped = words_in - words_out - 1 > 0 ? words_in - words_out - 1 : 0;
      below_top = 1;
      for (int r = handoff_last_record[n - 1] + 1; r <= handoff_last_record[n]; r++)
        if (expected[record_first[r]][9:5] == 0)
          below_top = 0;
      if (handoff_ctu_start[n] || handoff_ctu[n] != handoff_ctu[n - 1] || !below_top
          || words_in + 2 >= row_words[handoff_row[n - 1]])
        pair_allowance.push_back(-1);
      else
        pair_allowance.push_back(TURNAROUND + skipped + 2 * int'(handoff_bins[n][15:0]) + int'(handoff_bins[n][31:16]));
    end
  endtask

  task automatic restart();
    beats_seen = 0;
    record_index = 0;
    states_accepted = 0;
    states_returned = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_beat = 0;
    extra_reported = 0;
    worst_ratio = 0.0;
    worst_row = -1;
    handoff_fixed_max = -1000;
    handoffs_measured = 0;
    windows_measured = 0;
    rec_waits = 0;
    longest_burst = 0;
    burst = 0;
    draining = 0;
    ctu_handoffs = 0;
    pairs_skipped = 0;
    space_checks = 0;
    space_errors = 0;
    space_accepted = 0;
    space_open = 0;
    space_open_config = 0;
    space_open_beats = 0;
    space_configs = 0;
    space_count = '{0, 0};
    space_configs_seen = '{0, 0};
    space_high_most = -1;
    space_age = 0;
    space_limits = 0;
    rows_started = 0;
    early_configs = 0;
    order_checks = 0;
    order_waits = 0;
    order_close = 0;
    busy = 0;
    packet_open = 0;
    data_beats = 0;
    rows_shown = 0;
    config_start.delete();
    config_end.delete();
    row_data_cycle.delete();
    first_cycle.delete();
    offer_cycle.delete();
    return_cycle.delete();
  endtask

  initial begin
    show_rows = $test$plusargs("show_rows");
    random_state = 32'h7ec00000 ^ (INDEX << 20) ^ seed_value();
    cycle = 0;
    rec_ready = 0;
    restart();
  end

  assign finished = beats_seen == beats_total && states_returned == handoffs_total;

  // excess of a pair over the bin and word terms of its bound, whose fixed part is TURNAROUND
  task automatic measured(int n);
    int fixed;
    if (row_data_cycle.size() <= handoff_row[n - 1] || row_data_cycle[handoff_row[n - 1]] > return_cycle[n - 1] - 8) begin
      pairs_skipped++;
      return;
    end
    fixed = cycle - return_cycle[n - 1] - (pair_allowance[n] - TURNAROUND);
    if (fixed > handoff_fixed_max)
      handoff_fixed_max = fixed;
    handoffs_measured++;
    if (cycle - return_cycle[n - 1] > pair_allowance[n]) begin
      $display("BENCH ERROR: engine %0d offers state %0d %0d cycles after state %0d returned, bound %0d (R %0d, B %0d, S %0d)",
               INDEX, n, cycle - return_cycle[n - 1], n - 1, pair_allowance[n], handoff_bins[n][15:0], handoff_bins[n][31:16],
               pair_allowance[n] - TURNAROUND - 2 * int'(handoff_bins[n][15:0]) - int'(handoff_bins[n][31:16]));
      errors++;
    end
  endtask

  // bin_rate_ratio of a row: cycles between the records that bound its window over the credited cycles
  task automatic close_window(int j);
    int first;
    real credit;
    real ratio;
    first = row_start[j] + row_ctu1[j];
    credit = 2.0 * row_window_context[j] + 0.5 * row_window_bypass[j];
    if (credit <= 0.0)
      return;
    ratio = real'(first_cycle[record_index] - first_cycle[first]) / credit;
    windows_measured++;
    if (show_ratios != 0)
      $display("bench: engine %0d row %0d: bin_rate_ratio %0.4f, %0d cycles for %0d context-coded and %0d bypass bins",
               INDEX, row_number[j], ratio, first_cycle[record_index] - first_cycle[first], row_window_context[j],
               row_window_bypass[j]);
    if (ratio > worst_ratio) begin
      worst_ratio = ratio;
      worst_row = row_number[j];
    end
  endtask

  // Row order at the ports: row r may start CTU x only after row r - 1 has retired the columns up
  // to the end of CTU x, so with rec_ready held high the first record of CTU x follows the last
  // record of the CTUs above it. Where row r - 1 ends short of those columns, the last earlier row
  // that reaches them wrote them last, and row r must wait for it too.
  task automatic row_order(int r);
    int row;
    int x;
    int above;
    int own;
    int first;
    int last;
    int reached;
    int columns;
    int writer;
    row = row_number[record_row[r]];
    x = record_ctu[r];
    if (row == 0 || row >= MAX_ROWS || x >= MAX_CTUS)
      return;
    above = needed_ctu(row, x);
    order_checks++;
    if (ctu_done[row - 1][above] < 0 || ctu_done[row - 1][above] >= cycle) begin
      $display("BENCH ERROR: engine %0d row %0d starts CTU %0d before row %0d has shown the last record of its CTU %0d",
               INDEX, row, x, row - 1, above);
      errors++;
      return;
    end
    // the next CTU's first-word read still waits for the row above
    if (x + 1 < MAX_CTUS && needed_ctu(row, x + 1) > above && ctu_done[row - 1][needed_ctu(row, x + 1)] < 0)
      order_close++;
    own = x > 0 ? ctu_done[row][x - 1] : -1;
    if (own >= 0 && ctu_done[row - 1][above] - own > 16)
      order_waits++;

    first = (x << row_ctu_log2[row]) >> 2;
    last = ((x + 1) << row_ctu_log2[row]) >> 2;
    reached = (row_ctu_count[row - 1] << row_ctu_log2[row - 1]) >> 2;
    for (int q = row - 2; q >= 0 && reached < last; q--) begin
      columns = (row_ctu_count[q] << row_ctu_log2[q]) >> 2;
      if (columns <= reached)
        continue;
      if (columns > first) begin
        writer = ((((columns < last ? columns : last) << 2) + (1 << row_ctu_log2[q]) - 1) >> row_ctu_log2[q]) - 1;
        if (ctu_done[q][writer] < 0 || ctu_done[q][writer] >= cycle) begin
          $display("BENCH ERROR: engine %0d row %0d starts CTU %0d before row %0d, the last row to reach its columns, has shown the last record of its CTU %0d",
                   INDEX, row, x, q, writer);
          errors++;
          return;
        end
      end
      reached = columns;
    end
  endtask

  // s_axis_space[k] must be low while a configuration packet of engine k is open or waiting in its
  // queue. A packet is counted by the flag two edges after its first beat, and the queue surely
  // holds the packet of row j while a hand-off of row j - 1 has not returned.
  task automatic space_rule();
    int c;
    logic open;
    logic waiting;
    c = config_start.size() - 1;
    if (c < 0 || config_start[c] > cycle - 2)
      return;
    open = config_end.size() <= c || config_end[c] >= cycle - 1;
    waiting = c > 0 && c - 1 < rows_total && row_last_handoff[c - 1] >= 0 && states_returned <= row_last_handoff[c - 1];
    if (!open && !waiting)
      return;
    space_checks++;
    if (space) begin
      if (space_errors < 3)
        $display("BENCH ERROR: engine %0d cycle %0d: s_axis_space is high while the configuration of its row %0d is %s",
                 INDEX, cycle, c, open ? "open" : "queued behind a pending hand-off");
      space_errors++;
      errors++;
    end
  endtask

  // The taken words are not visible here, but their count only grows. So once s_axis_space was high
  // at some count of accepted data beats (an open data packet counted as 16 beats), it may never be
  // low later at the same or a smaller count. The flag sampled at an edge covers the beats accepted
  // up to two edges before. Low samples count only while every configuration packet accepted has
  // started its row.
  task automatic space_count_rule();
    int count;
    space_age++;
    if (space) begin
      if (space_count[1] > space_high_most)
        space_high_most = space_count[1];
    end else if (space_age > 4 && space_configs_seen[1] == rows_started) begin
      space_limits++;
      if (space_count[1] <= space_high_most) begin
        if (space_errors < 3)
          $display("BENCH ERROR: engine %0d cycle %0d: s_axis_space is low at a count of %0d words, after it was high at %0d",
                   INDEX, cycle, space_count[1], space_high_most);
        space_errors++;
        errors++;
      end
    end

    if (s_axis_tvalid && s_axis_tready && int'(s_axis_tdest) == INDEX) begin
      if (!space_open) begin
        space_open_config = s_axis_tuser;
        space_open_beats = 0;
        space_configs += int'(s_axis_tuser);
      end
      space_open = !s_axis_tlast;
      space_open_beats++;
      space_accepted += int'(!s_axis_tuser);
    end
    count = space_accepted + ((space_open && !space_open_config) ? 16 - space_open_beats : 0);
    space_count[1] = space_count[0];
    space_count[0] = count;
    space_configs_seen[1] = space_configs_seen[0];
    space_configs_seen[0] = space_configs;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n && !abandon) begin

      // valid/ready hold rule
      if (previous_valid && !previous_ready && (!rec_valid || {rec_last, rec_data} != previous_beat)) begin
        $display("BENCH ERROR: engine %0d rec_valid or record beat changed before rec_ready (beat %0d)", INDEX, beats_seen);
        errors++;
      end
      if (rec_valid && !rec_ready)
        rec_waits++;

      // beats that leave back to back while rec_ready is held high after a stall
      if (draining && rec_ready && rec_valid) begin
        burst++;
        if (burst > longest_burst)
          longest_burst = burst;
      end else begin
        burst = 0;
      end

      space_rule();
      space_count_rule();

      // record order against the hand-offs and the row above
      if (rec_valid && beats_seen < beats_total && beats_seen == record_first[record_index]
          && first_cycle.size() == record_index) begin
        first_cycle.push_back(cycle);
        if (record_coded_handoff[record_index] >= offer_cycle.size()) begin
          $display("BENCH ERROR: engine %0d record %0d shows before its state %0d is offered", INDEX, record_index, record_coded_handoff[record_index]);
          errors++;
        end
        if (states_returned < record_need[record_index]) begin
          $display("BENCH ERROR: engine %0d record %0d shows before state %0d has returned", INDEX, record_index, record_need[record_index] - 1);
          errors++;
        end
        if (record_window_row[record_index] >= 0)
          close_window(record_window_row[record_index]);
        if (check_order != 0 && record_ctu_first[record_index])
          row_order(record_index);
        if (record_ctu_last[record_index] && row_number[record_row[record_index]] < MAX_ROWS
            && record_ctu[record_index] < MAX_CTUS)
          ctu_done[row_number[record_row[record_index]]][record_ctu[record_index]] = cycle;
        if (record_index == row_start[record_row[record_index]]) begin
          busy = 1;
          rows_started++;
          if (show_rows)
            $display("bench: cycle %0d row %0d shows its first record", cycle, row_number[record_row[record_index]]);
        end
        if (record_index == row_start[record_row[record_index]] + row_records[record_row[record_index]] - 1) begin
          busy = 0;
          rows_shown++;
          if (show_rows)
            $display("bench: cycle %0d row %0d shows its last record", cycle, row_number[record_row[record_index]]);
        end
      end

      if (link_out_valid && offer_cycle.size() == states_accepted) begin
        offer_cycle.push_back(cycle);
        if (states_returned != states_accepted) begin
          $display("BENCH ERROR: engine %0d offers state %0d while state %0d has not returned", INDEX, states_accepted, states_returned);
          errors++;
        end else if (check_turnaround != 0 && states_accepted > 0 && states_accepted < handoffs_total
                     && pair_allowance[states_accepted] >= 0) begin
          measured(states_accepted);
        end
      end

      // nothing beyond the case
      if (rec_valid && beats_seen >= beats_total && !extra_reported) begin
        $display("BENCH ERROR: engine %0d offers record beat %016h beyond the %0d expected", INDEX, rec_data, beats_total);
        errors++;
        extra_reported = 1;
      end

      // record beats
      if (rec_valid && rec_ready && beats_seen < beats_total) begin
        if ({rec_last, rec_data} !== expected[beats_seen][64:0]) begin
          $display("BENCH ERROR: engine %0d record %0d beat %0d is %016h last %0d, expected %016h last %0d", INDEX,
                   record_index, beats_seen - record_first[record_index], rec_data, rec_last,
                   expected[beats_seen][63:0], expected[beats_seen][64]);
          errors++;
        end
        beats_seen++;
        if (record_index + 1 < records_total && beats_seen == record_first[record_index + 1])
          record_index++;
      end

      // link handshakes
      if (link_out_valid && link_out_ready) begin
        if (states_accepted < handoffs_total && handoff_ctu_start[states_accepted])
          ctu_handoffs++;
        states_accepted++;
      end
      if (link_in_valid && link_in_ready) begin
        states_returned++;
        return_cycle.push_back(cycle);
      end

      // stream beats of this engine
      if (s_axis_tvalid && s_axis_tready && int'(s_axis_tdest) == INDEX) begin
        if (!packet_open && s_axis_tuser) begin
          config_start.push_back(cycle);
          if (config_start.size() > 1 && rows_shown < config_start.size() - 1)
            early_configs++;
        end
        packet_open = !s_axis_tlast;
        if (s_axis_tuser && s_axis_tlast)
          config_end.push_back(cycle);
        if (!s_axis_tuser) begin
          data_beats++;
          if (row_data_cycle.size() < rows_total && data_beats == row_words_end[row_data_cycle.size()])
            row_data_cycle.push_back(cycle);
        end
      end
    end
    previous_valid = rst_n && !abandon && rec_valid;
    previous_ready = rec_ready;
    previous_beat = {rec_last, rec_data};
  end

  // Long stalls fill the record FIFO. Each is followed by a window with rec_ready held high, in
  // which a full FIFO shows as a long run of beats.
  always @(negedge clk) begin
    int phase;
    phase = stall_period > 0 ? (cycle + INDEX * stall_period / ENGINES) % stall_period : stall_length;
    draining = stall_period > 0 && phase >= stall_length && phase < stall_length + 200;
    if (hold || (hold_after >= 0 && beats_seen >= hold_after) || phase < stall_length)
      rec_ready = 0;
    else
      rec_ready = draining || ready_percent >= 100 || roll(100) < ready_percent;
    if (abandon)
      restart();
  end

endmodule
