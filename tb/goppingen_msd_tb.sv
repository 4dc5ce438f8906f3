`timescale 1ns/1ps

module goppingen_msd_tb;

  import bench_pkg::*;

  // must match the default of goppingen_msd and the engine count of the cases
  localparam int ENGINES = 3;

  // Edge 0 is the first rising edge that samples rst_n at a new level. Going low, the flops are
  // reset from edge 3 on. Going high, edge 2 resets them for the last time and edge 3 is the first
  // running edge. A beat offered right after edge 2 meets s_axis_tready low at edge 3 and is taken
  // at edge 4.
  localparam int FIRST_RESET_EDGE = 3;
  localparam int FIRST_RUNNING_EDGE = 3;

  localparam int DRAIN_CYCLES = 300;

  logic                   clk;
  logic                   rst_n;
  logic                   abandon;
  logic [63:0]            s_axis_tdata;
  logic [2:0]             s_axis_tdest;
  logic                   s_axis_tuser;
  logic                   s_axis_tlast;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic [ENGINES-1:0]     s_axis_space;
  logic [ENGINES*64-1:0]  rec_data;
  logic [ENGINES-1:0]     rec_last;
  logic [ENGINES-1:0]     rec_valid;
  logic [ENGINES-1:0]     rec_ready;
  logic [ENGINES*48-1:0]  link_out_state;
  logic [ENGINES-1:0]     link_out_valid;
  logic [ENGINES-1:0]     link_out_ready;
  logic [ENGINES*48-1:0]  link_in_state;
  logic [ENGINES-1:0]     link_in_valid;
  logic [ENGINES-1:0]     link_in_ready;
  logic                   scan_en;
  logic [15:0]            scan_in;
  logic [15:0]            scan_out;

  goppingen_msd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_space   (s_axis_space),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .link_out_state (link_out_state),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_in_state  (link_in_state),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The record_fill run holds rec_ready[0] low from reset for RECORD_HOLD cycles. The
  // narrow_picture run holds the return of engine 1's third hand-off, at the start of row 1's
  // CTU 2, for NARROW_HOLD cycles, which is long enough for rows 2 and 3 to finish when nothing
  // stops them.
  localparam int RECORD_HOLD = 3000;
  localparam int NARROW_HOLD = 2000;

  // The bypass_stall run takes its engine, its word count and its beat count from stall.hex. It
  // holds the engine's words from that count on for STREAM_HOLD cycles, with rec_ready held low from
  // that beat count on, and keeps rec_ready low for RECORD_AFTER cycles once the words flow again.
  localparam int STREAM_HOLD = 2000;
  localparam int RECORD_AFTER = 300;

  // run settings
  int test_index;
  string test;
  real period_ns;
  int gap_percent;
  int random_order;
  int interleave_percent;
  int foreign_percent;
  int rec_ready_percent;
  int stall_period;
  int stall_length;
  logic [ENGINES-1:0] hold_records;
  int hold_after [ENGINES];
  int held_engine;
  int stop_engine;
  int stop_words;
  int link_ready_percent;
  int delay_min;
  int delay_max;
  int long_engine;
  int long_index;
  int long_delay;
  int check_turnaround;
  int check_order;
  int row_gap;
  int serial_slices;
  int show_ratios;

  // settings of one test; the plusargs below apply to every test of the run
  task automatic configure(string name);
    test = name;
    gap_percent = 0;
    random_order = 1;
    interleave_percent = 0;
    foreign_percent = 0;
    rec_ready_percent = 100;
    stall_period = 0;
    stall_length = 0;
    hold_records = '0;
    for (int k = 0; k < ENGINES; k++)
      hold_after[k] = -1;
    held_engine = 0;
    stop_engine = -1;
    stop_words = -1;
    link_ready_percent = 100;
    delay_min = 0;
    delay_max = 0;
    long_engine = -1;
    long_index = -1;
    long_delay = 0;
    check_turnaround = 0;
    row_gap = 0;
    serial_slices = 0;
    show_ratios = 0;
    case (test)
      "workload": random_order = 0;
      "backpressure": begin
        gap_percent = 20;
        rec_ready_percent = 60;
        stall_period = 8000;
        stall_length = 4000;
        link_ready_percent = 60;
        delay_max = 40;
      end
      "reset": begin
        gap_percent = 10;
        interleave_percent = 30;
        rec_ready_percent = 80;
        link_ready_percent = 80;
        delay_max = 20;
      end
      "slices": begin
        gap_percent = 5;
        delay_max = 4;
      end
      "filters": begin
        gap_percent = 5;
        rec_ready_percent = 90;
        link_ready_percent = 90;
        delay_max = 8;
      end
      "handoff": begin
        random_order = 0;
        check_turnaround = 1;
      end
      "interleave": begin
        interleave_percent = 60;
        foreign_percent = 5;
        delay_max = 2;
        long_delay = 4000;
      end
      "row_ends": begin
        row_gap = 64;
        delay_max = 6;
      end
      "record_fill": begin
        hold_records[0] = 1;
        delay_max = 2;
      end
      "narrow_picture": begin
        row_gap = 1;
        delay_max = 2;
        long_delay = NARROW_HOLD;
      end
      "mvd_rate", "edge_rate", "skip_rate", "edge_close", "quad_above", "quad_rate": begin
        random_order = 0;
        show_ratios = 1;
      end
      "quad_after_short": begin
        random_order = 0;
        show_ratios = 1;
        serial_slices = 1;
      end
      default: delay_max = 2;
    endcase
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("rec_ready=%d", rec_ready_percent));
    void'($value$plusargs("link_ready=%d", link_ready_percent));
    void'($value$plusargs("delay_min=%d", delay_min));
    void'($value$plusargs("delay_max=%d", delay_max));
    void'($value$plusargs("stall_period=%d", stall_period));
    void'($value$plusargs("stall_length=%d", stall_length));
    check_order = rec_ready_percent >= 100;
  endtask

  initial begin
    period_ns = 1.1111;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_index = 0;
    configure(test_name(0));
  end

  // clock
  initial begin
    clk = 0;
    #1;
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns - period_ns / 2.0);
    end
  end

  // models
  int source_beats_total;
  int source_beats;
  int source_packets;
  int source_interleaved;
  int source_foreign;
  int space_held [ENGINES];
  int rows_held [ENGINES];
  int words_sent [ENGINES];
  int rows_shown [ENGINES];
  logic source_finished;
  logic source_mid_packet;
  int source_errors;

  stream_source #(.ENGINES(ENGINES)) source (
    .clk             (clk),
    .rst_n           (rst_n),
    .abandon         (abandon),
    .test_index      (test_index),
    .gap_percent     (gap_percent),
    .random_order    (random_order),
    .interleave_percent (interleave_percent),
    .foreign_percent (foreign_percent),
    .row_gap         (row_gap),
    .serial_slices   (serial_slices),
    .rows_finished   (rows_shown),
    .stop_engine     (stop_engine),
    .stop_words      (stop_words),
    .s_axis_tready   (s_axis_tready),
    .s_axis_space    (s_axis_space),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .beats_total     (source_beats_total),
    .beats_accepted  (source_beats),
    .packets_started (source_packets),
    .interleaved_beats (source_interleaved),
    .foreign_packets (source_foreign),
    .space_held      (space_held),
    .rows_held       (rows_held),
    .words_sent      (words_sent),
    .finished        (source_finished),
    .mid_packet      (source_mid_packet),
    .errors          (source_errors)
  );

  int states_total [ENGINES];
  int states_seen [ENGINES];
  int states_returned [ENGINES];
  logic [ENGINES-1:0] neighbor_finished;
  int neighbor_errors [ENGINES];
  int beats_total [ENGINES];
  int beats_seen [ENGINES];
  int records_total [ENGINES];
  int handoffs_total [ENGINES];
  int rows_total [ENGINES];
  logic [ENGINES-1:0] checker_finished;
  int checker_errors [ENGINES];
  int handoff_fixed_max [ENGINES];
  int handoffs_measured [ENGINES];
  int window_rows [ENGINES];
  real worst_ratio [ENGINES];
  int worst_row [ENGINES];
  int windows_measured [ENGINES];
  int phase_out [ENGINES][8];
  int phase_in [ENGINES][8];
  int out_waits [ENGINES];
  int delayed_returns [ENGINES];
  int rec_waits [ENGINES];
  int longest_burst [ENGINES];
  int ctu_handoffs [ENGINES];
  int pairs_skipped [ENGINES];
  int space_checks [ENGINES];
  int space_limits [ENGINES];
  int early_configs [ENGINES];
  int order_checks [ENGINES];
  int order_waits [ENGINES];
  int order_close [ENGINES];
  logic [ENGINES-1:0] busy;

  for (genvar k = 0; k < ENGINES; k++) begin : engine
    south_neighbor #(.ENGINES(ENGINES), .INDEX(k)) neighbor (
      .clk             (clk),
      .rst_n           (rst_n),
      .abandon         (abandon),
      .test_index      (test_index),
      .ready_percent   (link_ready_percent),
      .delay_min       (delay_min),
      .delay_max       (delay_max),
      .long_index      (long_engine == k ? long_index : -1),
      .long_delay      (long_delay),
      .link_out_state  (link_out_state[k*48 +: 48]),
      .link_out_valid  (link_out_valid[k]),
      .link_out_ready  (link_out_ready[k]),
      .link_in_state   (link_in_state[k*48 +: 48]),
      .link_in_valid   (link_in_valid[k]),
      .link_in_ready   (link_in_ready[k]),
      .states_total    (states_total[k]),
      .states_seen     (states_seen[k]),
      .states_returned (states_returned[k]),
      .phase_out       (phase_out[k]),
      .phase_in        (phase_in[k]),
      .out_waits       (out_waits[k]),
      .delayed_returns (delayed_returns[k]),
      .finished        (neighbor_finished[k]),
      .errors          (neighbor_errors[k])
    );

    record_checker #(.ENGINES(ENGINES), .INDEX(k)) records (
      .clk               (clk),
      .rst_n             (rst_n),
      .abandon           (abandon),
      .test_index        (test_index),
      .ready_percent     (rec_ready_percent),
      .stall_period      (stall_period),
      .stall_length      (stall_length),
      .hold              (hold_records[k]),
      .hold_after        (hold_after[k]),
      .check_turnaround  (check_turnaround),
      .show_ratios       (show_ratios),
      .rec_data          (rec_data[k*64 +: 64]),
      .rec_last          (rec_last[k]),
      .rec_valid         (rec_valid[k]),
      .rec_ready         (rec_ready[k]),
      .link_out_valid    (link_out_valid[k]),
      .link_out_ready    (link_out_ready[k]),
      .link_in_valid     (link_in_valid[k]),
      .link_in_ready     (link_in_ready[k]),
      .s_axis_tvalid     (s_axis_tvalid),
      .s_axis_tready     (s_axis_tready),
      .s_axis_tdest      (s_axis_tdest),
      .s_axis_tuser      (s_axis_tuser),
      .s_axis_tlast      (s_axis_tlast),
      .space             (s_axis_space[k]),
      .check_order       (check_order),
      .beats_total       (beats_total[k]),
      .beats_seen        (beats_seen[k]),
      .records_total     (records_total[k]),
      .handoffs_total    (handoffs_total[k]),
      .rows_total        (rows_total[k]),
      .rows_shown        (rows_shown[k]),
      .finished          (checker_finished[k]),
      .errors            (checker_errors[k]),
      .handoff_fixed_max (handoff_fixed_max[k]),
      .handoffs_measured (handoffs_measured[k]),
      .window_rows       (window_rows[k]),
      .windows_measured  (windows_measured[k]),
      .worst_ratio       (worst_ratio[k]),
      .worst_row         (worst_row[k]),
      .rec_waits         (rec_waits[k]),
      .longest_burst     (longest_burst[k]),
      .ctu_handoffs      (ctu_handoffs[k]),
      .pairs_skipped     (pairs_skipped[k]),
      .space_checks      (space_checks[k]),
      .space_limits      (space_limits[k]),
      .early_configs     (early_configs[k]),
      .order_checks      (order_checks[k]),
      .order_waits       (order_waits[k]),
      .order_close       (order_close[k]),
      .busy              (busy[k])
    );
  end

  assign scan_en = 0;
  assign scan_in = 0;

  // what the case holds, from its configuration packets and records
  int case_rows;
  int case_pictures;
  int picture_rows [$];
  int picture_engine [$];
  int ctu_size_changes;
  int sao_rows;
  int alf_rows;
  int filter_both_rows;
  int cabac_init_p_rows;
  int cabac_init_b_rows;
  int continued_rows;
  int ctu_start_handoffs;
  logic [3:0] long_lists;
  int escape_components;

  task automatic scan_case();
    logic [71:0] beats [262144];
    logic [65:0] record_beats [65536];
    logic [255:0] record;
    logic previous_last;
    int previous_log2;
    int beat;
    logic [63:0] low;
    logic [63:0] high;
    case_rows = 0;
    picture_rows.delete();
    picture_engine.delete();
    ctu_size_changes = 0;
    sao_rows = 0;
    alf_rows = 0;
    filter_both_rows = 0;
    cabac_init_p_rows = 0;
    cabac_init_b_rows = 0;
    continued_rows = 0;
    ctu_start_handoffs = 0;
    long_lists = 0;
    escape_components = 0;
    previous_log2 = -1;
    for (int i = 0; i < 262144; i++)
      beats[i] = {3'b111, 69'd0};
    if (file_readable(case_file(test_index, "stream.hex")))
      $readmemh(case_file(test_index, "stream.hex"), beats);
    previous_last = 1;
    for (int i = 0; i < 262144 && beats[i][71:69] == 3'b000; i++) begin
      if (previous_last && beats[i][68]) begin
        low = beats[i][63:0];
        high = beats[i + 1][63:0];
        if (low[49:42] == 0) begin
          picture_rows.push_back(0);
          picture_engine.push_back(case_rows % ENGINES);
        end
        if (picture_rows.size() > 0)
          picture_rows[picture_rows.size() - 1]++;
        if (previous_log2 >= 0 && previous_log2 != int'(low[41:40]))
          ctu_size_changes++;
        previous_log2 = int'(low[41:40]);
        sao_rows += int'(low[10] && !low[11]);
        alf_rows += int'(low[11] && !low[10]);
        filter_both_rows += int'(low[10] && low[11]);
        cabac_init_p_rows += int'(low[8] && low[1:0] == 1);
        cabac_init_b_rows += int'(low[8] && low[1:0] == 0);
        continued_rows += int'(!low[9]);
        if (filters_enabled(low))
          ctu_start_handoffs += ctus_per_row(low);
        // num_ref_idx_l0 and num_ref_idx_l1 of 10 and 11
        long_lists |= {high[23:20] == 11, high[23:20] == 10, high[19:16] == 11, high[19:16] == 10};
        case_rows++;
      end
      previous_last = beats[i][67];
    end
    case_pictures = picture_rows.size();

    // MVD components of -2^17 in AMVP records
    for (int k = 0; k < ENGINES; k++) begin
      for (int i = 0; i < 65536; i++)
        record_beats[i] = {2'b10, 64'd0};
      if (file_readable(case_file(test_index, $sformatf("records_%0d.hex", k))))
        $readmemh(case_file(test_index, $sformatf("records_%0d.hex", k)), record_beats);
      record = 0;
      beat = 0;
      for (int i = 0; i < 65536 && !record_beats[i][65] && beat < 4; i++) begin
        record[64 * beat +: 64] = record_beats[i][63:0];
        beat++;
        if (record_beats[i][64]) begin
          if (record[19:16] >= 7)
            for (int m = 0; m < 6; m++)
              escape_components += int'(record[40 + 36 * m +: 18] == 18'h20000) + int'(record[58 + 36 * m +: 18] == 18'h20000);
          record = 0;
          beat = 0;
        end
      end
    end
  endtask

  // port rules
  int cycle;
  int low_edge;
  int high_edge;
  int rule_errors;
  int transfers;
  int first_accept_edge;
  int first_offer_edge;
  int busy_cycles [ENGINES + 1];
  int return_waits [ENGINES];

  initial begin
    cycle = 0;
    low_edge = -1;
    high_edge = -1;
    rule_errors = 0;
    transfers = 0;
    first_accept_edge = -1;
    first_offer_edge = -1;
    for (int n = 0; n <= ENGINES; n++)
      busy_cycles[n] = 0;
    for (int k = 0; k < ENGINES; k++)
      return_waits[k] = 0;
  end

  function automatic void rule(string text);
    if (rule_errors < 10)
      $display("BENCH ERROR: cycle %0d: %s", cycle, text);
    rule_errors++;
  endfunction

  // outputs are sampled at the edge that ends the cycle, so they show what the previous edge made
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      high_edge = -1;
      low_edge++;
      if (low_edge > FIRST_RESET_EDGE && (s_axis_tready || |s_axis_space || |link_in_ready || |rec_valid || |link_out_valid))
        rule($sformatf("edge %0d of reset: s_axis_tready %0b s_axis_space %b link_in_ready %b rec_valid %b link_out_valid %b",
                       low_edge - 1, s_axis_tready, s_axis_space, link_in_ready, rec_valid, link_out_valid));
      if (low_edge >= 0 && (s_axis_tvalid || |link_in_valid))
        rule("the bench offers a transfer while rst_n is low");
    end else begin
      low_edge = -1;
      high_edge++;
      if (high_edge <= FIRST_RUNNING_EDGE && (s_axis_tready || |s_axis_space || |link_in_ready || |rec_valid || |link_out_valid))
        rule($sformatf("edge %0d after release: s_axis_tready %0b s_axis_space %b link_in_ready %b rec_valid %b link_out_valid %b",
                       high_edge - 1, s_axis_tready, s_axis_space, link_in_ready, rec_valid, link_out_valid));
      if (high_edge < FIRST_RUNNING_EDGE && (s_axis_tvalid || |link_in_valid))
        rule("the bench offers a transfer before the block runs");
      if (s_axis_tvalid && first_offer_edge < 0)
        first_offer_edge = high_edge;
      if (high_edge == FIRST_RUNNING_EDGE + 1 && (!s_axis_tready || s_axis_space != '1 || link_in_ready != '1 || |rec_valid || |link_out_valid))
        rule($sformatf("first running edge: s_axis_tready %0b s_axis_space %b link_in_ready %b rec_valid %b link_out_valid %b",
                       s_axis_tready, s_axis_space, link_in_ready, rec_valid, link_out_valid));
      if (high_edge > FIRST_RUNNING_EDGE + 1 && !s_axis_tready)
        rule("s_axis_tready fell outside reset");
      if (s_axis_tvalid && s_axis_tready && first_accept_edge < 0)
        first_accept_edge = high_edge;
      transfers += int'(s_axis_tvalid && s_axis_tready) + $countones(rec_valid & rec_ready)
                 + $countones(link_out_valid & link_out_ready) + $countones(link_in_valid & link_in_ready);
      if (!abandon) begin
        busy_cycles[$countones(busy)]++;
        for (int k = 0; k < ENGINES; k++)
          return_waits[k] += int'(link_in_valid[k] && !link_in_ready[k]);
      end
    end
  end

  // status
  function automatic int total_errors();
    int sum;
    sum = rule_errors + source_errors;
    for (int k = 0; k < ENGINES; k++)
      sum += neighbor_errors[k] + checker_errors[k];
    return sum;
  endfunction

  function automatic int records_seen_total();
    int sum;
    sum = 0;
    for (int k = 0; k < ENGINES; k++)
      sum += beats_seen[k];
    return sum;
  endfunction

  function automatic int record_beats_total();
    int sum;
    sum = 0;
    for (int k = 0; k < ENGINES; k++)
      sum += beats_total[k];
    return sum;
  endfunction

  function automatic bit all_finished();
    return source_finished && &neighbor_finished && &checker_finished;
  endfunction

  function automatic bit handoff_pending();
    for (int k = 0; k < ENGINES; k++)
      if (states_seen[k] > states_returned[k])
        return 1;
    return 0;
  endfunction

  function automatic void claim(bit held, string text);
    if (!held) begin
      $display("BENCH ERROR: the run did not exercise what it claims: %s", text);
      rule_errors++;
    end
  endfunction

  // control actions happen a quarter period after the rising edge, clear of both edges
  task automatic step(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic finish(bit pass);
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_case(int limit, int stop_fraction, bit need_pending, output bit done);
    int idle;
    int last_transfers;
    int start;
    idle = 0;
    last_transfers = transfers;
    start = cycle;
    done = 0;
    forever begin
      step(1);
      if (all_finished()) begin
        done = 1;
        return;
      end
      if (stop_fraction > 0 && records_seen_total() * 100 >= record_beats_total() * stop_fraction
          && (!need_pending || (source_mid_packet && handoff_pending()) || records_seen_total() * 100 >= record_beats_total() * 80))
        return;
      if (transfers != last_transfers) begin
        idle = 0;
        last_transfers = transfers;
      end else begin
        idle++;
      end
      if (idle > 5000 + long_delay || cycle - start > limit) begin
        $display("BENCH ERROR: watchdog at cycle %0d (%0d idle): stream %0d of %0d beats", cycle, idle, source_beats, source_beats_total);
        for (int k = 0; k < ENGINES; k++)
          $display("BENCH ERROR:   engine %0d records %0d of %0d beats, states %0d of %0d sent, %0d returned", k,
                   beats_seen[k], beats_total[k], states_seen[k], states_total[k], states_returned[k]);
        return;
      end
    end
  endtask

  // The models abandon their traffic as rst_n falls and offer nothing until the block runs again.
  // Their ready outputs keep toggling, so whatever the block offers meanwhile is taken and dropped.
  task automatic reset_block(int length);
    rst_n = 0;
    abandon = 1;
    step(length);
    rst_n = 1;
    clear_progress();
    first_accept_edge = -1;
    first_offer_edge = -1;
    step(FIRST_RUNNING_EDGE);
    abandon = 0;
  endtask

  // the first beat after a reset is offered in the last cycle of s_axis_tready low and taken once
  task automatic first_beat_check();
    step(2);
    if (first_offer_edge != FIRST_RUNNING_EDGE || first_accept_edge != FIRST_RUNNING_EDGE + 1)
      rule($sformatf("first beat after reset offered at edge %0d and taken at edge %0d, not at edges %0d and %0d",
                     first_offer_edge, first_accept_edge, FIRST_RUNNING_EDGE, FIRST_RUNNING_EDGE + 1));
    else
      $display("bench: first beat after reset offered at edge %0d and taken at edge %0d after the release", first_offer_edge,
               first_accept_edge);
  endtask

  function automatic string counts_text(int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = i == 0 ? $sformatf("%0d", values[i]) : $sformatf("%s %0d", text, values[i]);
    return text;
  endfunction

  function automatic int sum(int values [ENGINES]);
    int total;
    total = 0;
    for (int k = 0; k < ENGINES; k++)
      total += values[k];
    return total;
  endfunction

  function automatic int largest(int values [ENGINES]);
    int most;
    most = 0;
    for (int k = 0; k < ENGINES; k++)
      if (values[k] > most)
        most = values[k];
    return most;
  endfunction

  task automatic report_reset();
    int waiting_records;
    int pending_states;
    waiting_records = 0;
    pending_states = 0;
    for (int k = 0; k < ENGINES; k++) begin
      waiting_records += beats_total[k] > beats_seen[k] && rec_valid[k];
      pending_states += states_seen[k] - states_returned[k];
    end
    $display("bench: reset at cycle %0d: stream %0d of %0d beats, records %0d of %0d beats, open packet %0b, %0d hand-offs pending, %0d record ports offering",
             cycle, source_beats, source_beats_total, records_seen_total(), record_beats_total(), source_mid_packet,
             pending_states, waiting_records);
  endtask

  // the held engine's record beats leaving back to back once its rec_ready hold has ended
  logic held_released;
  int held_burst;
  int held_longest;

  always @(posedge clk) begin
    if (rst_n && !abandon && held_released && rec_valid[held_engine] && rec_ready[held_engine]) begin
      held_burst++;
      if (held_burst > held_longest)
        held_longest = held_burst;
    end else begin
      held_burst = 0;
    end
  end

  // narrow_picture: when rows 1 to 3 end against the held return of row 1
  int narrow_row2_end;
  int narrow_row3_end;
  int narrow_return;
  logic narrow_row2_held;

  always @(posedge clk) begin
    if (rst_n && !abandon && test == "narrow_picture") begin
      if (narrow_row2_end < 0 && rows_shown[2] >= 1) begin
        narrow_row2_end = cycle;
        narrow_row2_held = states_seen[1] > long_index && states_returned[1] <= long_index;
      end
      if (narrow_row3_end < 0 && rows_shown[0] >= 2)
        narrow_row3_end = cycle;
      if (narrow_return < 0 && long_index >= 0 && states_returned[1] > long_index)
        narrow_return = cycle;
    end
  end

  // engine, stream words and record beats of the bypass_stall run
  int stall_engine;
  int stall_words;
  int stall_beats;
  logic stall_reached;

  task automatic read_stall();
    logic [31:0] values [3];
    values = '{-1, -1, -1};
    if (file_readable(case_file(test_index, "stall.hex")))
      $readmemh(case_file(test_index, "stall.hex"), values);
    stall_engine = values[0];
    stall_words = values[1];
    stall_beats = values[2];
    if (stall_engine < 0 || stall_engine >= ENGINES || stall_words < 1 || stall_beats < 0) begin
      $display("BENCH ERROR: %s holds no engine, word count and beat count", case_file(test_index, "stall.hex"));
      rule_errors++;
      stall_engine = 0;
    end
  endtask

  task automatic report_ratio();
    real ratio;
    int row;
    ratio = 0.0;
    row = -1;
    for (int k = 0; k < ENGINES; k++)
      if (worst_ratio[k] > ratio) begin
        ratio = worst_ratio[k];
        row = worst_row[k];
      end
    $display("bench: worst bin rate ratio in row %0d, %0d of %0d windows measured", row, sum(windows_measured), sum(window_rows));
    if (test == "workload")
      $display("FIGURE bin_rate_ratio %0.4f", ratio);
    else
      $display("bench: bin_rate_ratio %0.4f", ratio);
    $display("bench: %0d CTU starts waited for the row above", sum(order_waits));
    claim(sum(window_rows) > 0 && sum(windows_measured) == sum(window_rows), "a bin rate window in every row of two or more CTUs");
    claim((case_rows < 2 || sum(order_checks) > 0) && sum(order_waits) == 0, "rows that never wait for the row above");
    if (ratio > 1.0) begin
      $display("BENCH ERROR: bin rate ratio %0.4f of row %0d is above 1.0", ratio, row);
      rule_errors++;
    end
  endtask

  // one test from a reset: its case is loaded and the settings made before it is called
  task automatic run_test(int errors_before, output bit passed);
    bit done;
    int limit;
    for (int n = 0; n <= ENGINES; n++)
      busy_cycles[n] = 0;
    for (int k = 0; k < ENGINES; k++)
      return_waits[k] = 0;
    held_released = 0;
    held_longest = 0;
    narrow_row2_end = -1;
    narrow_row3_end = -1;
    narrow_return = -1;
    narrow_row2_held = 0;
    stall_reached = 0;
    if (test == "bypass_stall") begin
      read_stall();
      held_engine = stall_engine;
      stop_engine = stall_engine;
      stop_words = stall_words;
      hold_after[stall_engine] = stall_beats;
    end

    // row 1 stops in a hand-off early in its row, so the rows below wait while row 0 goes on
    if (test == "interleave" && handoffs_total[1] > 0) begin
      long_engine = 1;
      long_index = handoffs_total[1] > 2 ? 2 : 0;
    end
    // row 1 stops at the start of its CTU 2, while the narrow row 2 and the wide row 3 go on
    if (test == "narrow_picture") begin
      long_engine = 1;
      long_index = 2;
    end
    limit = 40 * (source_beats_total + record_beats_total()) + 20000 + long_delay;
    $display("bench: test %s case %s seed %0d period %0.4f ns", test, case_name(test_index), seed_value(), period_ns);
    $display("bench: %0d stream beats, gap %0d%%, interleave %0d%%, foreign %0d%%, rec_ready %0d%%, link_out_ready %0d%%, return delay %0d..%0d",
             source_beats_total, gap_percent, interleave_percent, foreign_percent, rec_ready_percent, link_ready_percent,
             delay_min, delay_max);
    $display("bench: case has %0d rows in %0d pictures, %0d CTU size changes, %0d rows continue a slice",
             case_rows, case_pictures, ctu_size_changes, continued_rows);
    for (int k = 0; k < ENGINES; k++)
      $display("bench: engine %0d: %0d rows, %0d records (%0d beats), %0d hand-offs", k, rows_total[k],
               records_total[k], beats_total[k], handoffs_total[k]);
    if (long_engine >= 0)
      $display("bench: engine %0d holds hand-off %0d for %0d cycles", long_engine, long_index, long_delay);
    passed = 0;
    if (total_errors() > errors_before || source_beats_total == 0)
      return;

    step(1);
    reset_block(16);
    first_beat_check();

    // The shortest reset the interface allows, in mid-traffic, then a second one with the record
    // FIFOs full. After it the record FIFOs must again take 64 beats behind a stall.
    if (test == "reset") begin
      run_case(limit, 35, 1, done);
      report_reset();
      claim(!done && source_mid_packet && handoff_pending(), "reset in mid-traffic with an open packet and a pending hand-off");
      reset_block(4);
      first_beat_check();

      run_case(limit, 35, 0, done);
      hold_records = '1;
      step(3000);
      report_reset();
      claim(!done && |(rec_valid & ~rec_ready), "reset with records queued behind rec_ready");
      reset_block(6);
      hold_records = '0;
      first_beat_check();
      stall_period = 8000;
      stall_length = 4000;
    end

    if (test == "record_fill") begin
      step(RECORD_HOLD - 2);
      hold_records[0] = 0;
      held_released = 1;
    end

    if (test == "bypass_stall") begin
      step(STREAM_HOLD);
      stall_reached = words_sent[stall_engine] == stall_words && beats_seen[stall_engine] == stall_beats
                      && rec_valid[stall_engine] && !rec_ready[stall_engine];
      stop_words = -1;
      step(RECORD_AFTER);
      hold_after[stall_engine] = -1;
      held_released = 1;
    end

    run_case(limit, 0, 0, done);
    if (!done)
      return;

    // nothing more may come out
    step(DRAIN_CYCLES);
    if (!all_finished()) begin
      $display("BENCH ERROR: outputs after the end of the case");
      rule_errors++;
    end
    if (s_axis_space != '1) begin
      $display("BENCH ERROR: s_axis_space is %b with every FIFO drained", s_axis_space);
      rule_errors++;
    end

    $display("bench: finished at cycle %0d", cycle);
    $display("bench: stream %0d beats in %0d packets, %0d beats interleaved, %0d packets for no engine", source_beats,
             source_packets, source_interleaved, source_foreign);
    for (int k = 0; k < ENGINES; k++)
      $display("bench: engine %0d: %0d record beats, %0d states returned, waits: rec %0d link_out %0d link_in %0d stream %0d, %0d returns delayed, %0d beats after a stall, %0d space checks, %0d early configurations, %0d row order checks",
               k, beats_seen[k], states_returned[k], rec_waits[k], out_waits[k], return_waits[k], space_held[k],
               delayed_returns[k], longest_burst[k], space_checks[k], early_configs[k], order_checks[k]);
    begin
      int busy_list [$];
      foreach (busy_cycles[n])
        busy_list.push_back(busy_cycles[n]);
      $display("bench: cycles with 0..%0d engines inside a row: %s", ENGINES, counts_text(busy_list));
    end

    case (test)
      "workload", "mvd_rate", "edge_rate", "skip_rate", "quad_above", "quad_rate", "quad_after_short": report_ratio();
      "edge_close": begin
        report_ratio();
        $display("bench: %0d CTU starts came before the row above had retired the next CTU", sum(order_close));
        claim(sum(order_close) >= 8, "the next CTU's first-word read held by the row order at eight CTU starts or more");
      end
      "backpressure": begin
        for (int k = 0; k < ENGINES; k++) begin
          claim(beats_total[k] == 0 || rec_waits[k] > 0, $sformatf("rec_ready low against a record beat of engine %0d", k));
          claim(handoffs_total[k] == 0 || out_waits[k] > 0, $sformatf("link_out_ready low against a state of engine %0d", k));
          claim(handoffs_total[k] == 0 || delayed_returns[k] > 0, $sformatf("delayed returns to engine %0d", k));
        end
        claim(sum(space_held) > 0, "a packet held back by s_axis_space");
        for (int k = 0; k < ENGINES; k++)
          claim(beats_total[k] < 100 || longest_burst[k] >= 48, $sformatf("a record FIFO of engine %0d nearly full behind rec_ready", k));
        claim(largest(longest_burst) >= 64,
              "a full record FIFO, 64 beats leaving back to back");
      end
      "slices": begin
        $display("bench: rows per picture %s, first engine per picture %s", counts_text(picture_rows), counts_text(picture_engine));
        claim(case_pictures >= 3 && picture_rows[0] == 34 && picture_rows[1] == 34 && picture_engine[1] == 34 % ENGINES,
              $sformatf("two pictures of 34 rows, the second starting on engine %0d", 34 % ENGINES));
        claim(ctu_size_changes > 0, "a CTU size change between pictures");
        claim(sum(order_checks) > 0, "row order checked at CTU starts");
      end
      "filters": begin
        $display("bench: %0d CTU-start hand-offs of %0d, rows with SAO %0d, ALF %0d, both %0d, cabac_init_flag in P %0d and B %0d",
                 sum(ctu_handoffs), ctu_start_handoffs, sao_rows, alf_rows, filter_both_rows, cabac_init_p_rows, cabac_init_b_rows);
        claim(sao_rows > 0 && alf_rows > 0 && filter_both_rows > 0, "rows with SAO, with ALF and with both");
        claim(ctu_start_handoffs > 0 && sum(ctu_handoffs) == ctu_start_handoffs, "a hand-off at every CTU start");
        claim(cabac_init_p_rows > 0 && cabac_init_b_rows > 0, "cabac_init_flag in P and B slices");
      end
      "handoff": begin
        int measured;
        int fixed;
        int out_phases [$];
        int in_phases [$];
        measured = 0;
        fixed = -1000;
        for (int p = 0; p < 8; p++) begin
          out_phases.push_back(0);
          in_phases.push_back(0);
        end
        for (int k = 0; k < ENGINES; k++) begin
          measured += handoffs_measured[k];
          fixed = handoff_fixed_max[k] > fixed ? handoff_fixed_max[k] : fixed;
          for (int p = 0; p < 8; p++) begin
            out_phases[p] += phase_out[k][p];
            in_phases[p] += phase_in[k][p];
          end
        end
        $display("bench: hand-offs per bit phase 0..7, outgoing %s, returned %s", counts_text(out_phases), counts_text(in_phases));
        $display("bench: %0d hand-off pairs checked against 7 + S + 2 R + B cycles, %0d skipped for missing words", measured,
                 sum(pairs_skipped));
        for (int p = 0; p < 8; p++)
          claim(out_phases[p] > 0 && in_phases[p] > 0, $sformatf("a hand-off at bit phase %0d both ways", p));
        claim(measured > 0, "a hand-off pair under the conditions of the turnaround bound");
        if (measured > 0)
          $display("FIGURE handoff_fixed_cycles %0d", fixed);
      end
      "bank_conflicts": begin
        claim(busy_cycles[ENGINES] > 0, "every engine inside a row of 64x64 CTUs at once, all on the same eight banks");
        claim(sum(order_checks) > 0, "row order checked at CTU starts");
      end
      "slow_above": begin
        $display("bench: %0d CTU starts waited for the row above", sum(order_waits));
        claim(sum(order_waits) > 0, "a CTU start held back by a slow CTU above");
      end
      "interleave": begin
        claim(source_interleaved > 0, "beats of different engines interleaved within packets");
        claim(source_foreign > 0, "packets for no engine dropped");
        claim(long_engine < 0 || space_held[long_engine] > 0, "a packet held back by s_axis_space of the waiting engine");
        claim(sum(early_configs) > 0, "a configuration for the next row taken while its engine was inside a row");
      end
      "reset": begin
        claim(largest(longest_burst) >= 64,
              "64 record beats leaving back to back after the reset with full record FIFOs");
      end
      "contexts": begin
        claim(continued_rows >= 4, "rows that take their contexts from the row above");
      end
      "far_return": begin
        if (far_handoff >= 0)
          $display("bench: engine 0 hand-off %0d returns %0d words further on, %0d later states of its row moved with it",
                   far_handoff, FAR_WORDS, far_end - far_handoff - 1);
        claim(far_handoff >= 0 && states_returned[0] > far_handoff && source_beats >= FAR_WORDS,
              "a returned position 2^24 bits past its word, with the words between sent");
      end
      "row_ends": begin
        for (int k = 0; k < ENGINES; k++) begin
          $display("bench: engine %0d: %0d cycles with a row held back, %0d cycles with s_axis_space low on the data count",
                   k, rows_held[k], space_limits[k]);
          claim(rows_total[k] < 2 || rows_held[k] > 0, $sformatf("a row of engine %0d held back until the row before had ended", k));
          claim(space_limits[k] > 0, $sformatf("s_axis_space of engine %0d low on the data count alone", k));
        end
      end
      "ref_idx_cmax": begin
        $display("bench: lists of 10 and 11 references, list 0 %b, list 1 %b", long_lists[1:0], long_lists[3:2]);
        claim(long_lists == 4'b1111, "rows with 10 and with 11 references in each list");
      end
      "record_fill": begin
        $display("bench: engine 0: rec_ready low for %0d cycles from reset, %0d cycles with a record beat waiting, %0d beats back to back after it rose",
                 RECORD_HOLD, rec_waits[0], held_longest);
        claim(rows_total[0] == 1 && rec_waits[0] > 0 && held_longest >= 64,
              "a full record FIFO of engine 0 behind rec_ready, 64 beats leaving back to back when it rose");
      end
      "bypass_stall": begin
        $display("bench: engine %0d: words held after %0d, rec_ready low after %0d beats, %0d beats back to back after it rose",
                 stall_engine, stall_words, stall_beats, held_longest);
        claim(stall_reached, "the engine waiting for its next word with the record FIFO full behind rec_ready");
        claim(held_longest >= 64, "a full record FIFO, 64 beats leaving back to back when rec_ready rose");
      end
      "narrow_picture": begin
        $display("bench: row 2 finished at cycle %0d, row 3 at cycle %0d, row 1 resumed at cycle %0d", narrow_row2_end,
                 narrow_row3_end, narrow_return);
        claim(narrow_row2_held, "row 2, one CTU wide, finished while row 1 waited at the start of its CTU 2");
        claim(rows_held[1] > 0, "the packets of row 4 held back until row 1 had finished");
      end
      "mvd_escape": begin
        $display("bench: %0d MVD components of -2^17", escape_components);
        claim(escape_components > 0, "an MVD component of -2^17");
      end
      default: ;
    endcase
    claim(sum(space_checks) > 0 || sum(handoffs_total) == 0, "s_axis_space checked against a configuration");
    passed = total_errors() == errors_before;
  endtask

  // main sequence: the tests of the run in turn
  initial begin
    bit passed;
    bit all_passed;
    int errors_before;
    int start;
    rst_n = 0;
    abandon = 1;
    clear_progress();
    #(0.5);

    all_passed = 1;
    errors_before = 0;
    for (int index = 0; index < test_count(); index++) begin
      if (index > 0) begin
        rst_n = 0;
        abandon = 1;
        errors_before = total_errors();
        configure(test_name(index));
        test_index = index;
        step(1);
      end
      scan_case();
      start = cycle;
      run_test(errors_before, passed);
      $display("bench: test %s %s after %0d cycles (%0.1f us)", test, passed ? "passed" : "failed", cycle - start,
               (cycle - start) * period_ns / 1000.0);
      if (!passed)
        $display("BENCH ERROR: test %s failed", test);
      all_passed &= passed;
    end
    $display("FIGURE cycles %0d", cycle);
    finish(all_passed && total_errors() == 0);
  end

endmodule
