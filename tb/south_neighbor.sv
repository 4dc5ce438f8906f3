`timescale 1ns/1ps

module south_neighbor #(
  parameter int ENGINES = 3,
  parameter int INDEX = 0,
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abandon,
  input  int          test_index,
  input  int          ready_percent,
  input  int          delay_min,
  input  int          delay_max,
  input  int          long_index,
  input  int          long_delay,
  input  logic [47:0] link_out_state,
  input  logic        link_out_valid,
  output logic        link_out_ready,
  output logic [47:0] link_in_state,
  output logic        link_in_valid,
  input  logic        link_in_ready,
  output int          states_total,
  output int          states_seen,
  output int          states_returned,
  output int          phase_out [8],
  output int          phase_in [8],
  output int          out_waits,
  output int          delayed_returns,
  output logic        finished,
  output int          errors
);

  import bench_pkg::*;

  logic [48:0] expected [DEPTH];
  logic [48:0] returned [DEPTH];
  int due [$];
  int pending [$];
  int cycle;
  logic [31:0] random_state;
  logic previous_valid;
  logic taken;
  logic previous_ready;
  logic [47:0] previous_state;

  function automatic int roll(int range);
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  function automatic int load(string name, ref logic [48:0] table_data [DEPTH]);
    int count;
    for (int i = 0; i < DEPTH; i++)
      table_data[i] = {1'b1, 48'd0};
    if (!file_readable(name)) begin
      $display("BENCH ERROR: cannot read %s", name);
      errors++;
      return 0;
    end
    $readmemh(name, table_data);
    count = 0;
    while (count < DEPTH && !table_data[count][48])
      count++;
    return count;
  endfunction

  task automatic load_case();
    int return_count;
    states_total = load(case_file(test_index, $sformatf("link_out_%0d.hex", INDEX)), expected);
    return_count = load(case_file(test_index, $sformatf("link_in_%0d.hex", INDEX)), returned);
    if (return_count != states_total) begin
      $display("BENCH ERROR: engine %0d has %0d outgoing and %0d returned states in the case", INDEX, states_total, return_count);
      errors++;
    end

    // far return
    if (far_return_run(test_index) && INDEX == 0) begin
      far_plan(ENGINES, test_index);
      if (far_handoff < 0) begin
        $display("BENCH ERROR: engine 0 has no hand-off with a word boundary before its return");
        errors++;
      end else begin
        for (int n = far_handoff; n < far_end; n++) begin
          returned[n][47:0] += FAR_STEP;
          if (n > far_handoff)
            expected[n][47:0] += FAR_STEP;
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    load_case();
    forever begin
      @(test_index);
      load_case();
    end
  end

  task automatic restart();
    pending.delete();
    due.delete();
    link_in_valid = 0;
    taken = 0;
    states_seen = 0;
    states_returned = 0;
    out_waits = 0;
    delayed_returns = 0;
    for (int p = 0; p < 8; p++) begin
      phase_out[p] = 0;
      phase_in[p] = 0;
    end
  endtask

  initial begin
    random_state = 32'h50000000 ^ (INDEX << 20) ^ seed_value();
    cycle = 0;
    restart();
    link_out_ready = 0;
    link_in_valid = 0;
    link_in_state = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_state = 0;
  end

  assign finished = states_seen == states_total && states_returned == states_total;

  // outgoing states and returns
  always @(posedge clk) begin
    int delay;
    cycle++;
    if (rst_n && !abandon) begin
      if (previous_valid && !previous_ready && (!link_out_valid || link_out_state != previous_state)) begin
        $display("BENCH ERROR: engine %0d link_out_valid or state changed before link_out_ready (state %0d)", INDEX, states_seen);
        errors++;
      end

      if (link_out_valid && !link_out_ready)
        out_waits++;

      if (link_out_valid && link_out_ready) begin
        phase_out[link_out_state[20:18]]++;
        if (states_seen >= states_total) begin
          $display("BENCH ERROR: engine %0d sent state %012h beyond the %0d expected", INDEX, link_out_state, states_total);
          errors++;
        end else if (link_out_state !== expected[states_seen][47:0]) begin
          $display("BENCH ERROR: engine %0d state %0d is %012h, expected %012h", INDEX, states_seen, link_out_state, expected[states_seen][47:0]);
          errors++;
        end
        pending.push_back(states_seen);
        if (states_seen == long_index)
          delay = long_delay;
        else
          delay = delay_min + (delay_max > delay_min ? roll(delay_max - delay_min + 1) : 0);
        due.push_back(cycle + delay);
        delayed_returns += int'(delay > 0);
        states_seen++;
      end

      if (link_in_valid && link_in_ready) begin
        phase_in[link_in_state[20:18]]++;
        void'(pending.pop_front());
        void'(due.pop_front());
        taken = 1;
        states_returned++;
      end
    end
    previous_valid = rst_n && !abandon && link_out_valid;
    previous_ready = link_out_ready;
    previous_state = link_out_state;
  end

  // returns, each after its own delay
  always @(negedge clk) begin
    link_out_ready = ready_percent >= 100 || roll(100) < ready_percent;
    if (abandon) begin
      restart();
    end else begin
      if (taken)
        link_in_valid = 0;
      taken = 0;
      if (!link_in_valid && rst_n && pending.size() > 0 && due[0] <= cycle) begin
        link_in_state = returned[pending[0]][47:0];
        link_in_valid = 1;
      end
    end
  end

endmodule
