module cabac_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,

  input  logic        start_row,
  input  logic        end_row,
  input  logic        init_contexts,
  input  logic [1:0]  init_type,
  input  logic [5:0]  slice_qp,
  input  logic        save_snapshot,
  input  logic        load_snapshot,
  output logic        busy,

  output logic        snap_write_valid,
  output logic [5:0]  snap_write_address,
  output logic [27:0] snap_write_data,
  input  logic        snap_write_ready,
  output logic        snap_read_valid,
  output logic [5:0]  snap_read_address,
  input  logic        snap_read_ready,
  input  logic        snap_read_data_valid,
  input  logic [27:0] snap_read_data,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [2:0]  request_kind,
  input  logic [6:0]  request_context,
  input  logic [4:0]  request_length,
  input  logic [1:0]  request_then_bypass,
  input  logic [3:0]  request_tail,
  output logic        response_valid,
  output logic        response_bin,
  output logic        response_bypass_bin,
  output logic [17:0] response_value,
  output logic [17:0] response_mvd_x,
  output logic        response_mvd_x_negative,
  output logic [17:0] response_mvd_y,
  output logic        response_mvd_y_negative,

  output logic [43:0] state,
  input  logic        load_state,
  input  logic [43:0] state_in
);

  localparam logic [2:0] KIND_REGULAR   = 3'd0;
  localparam logic [2:0] KIND_TERMINATE = 3'd1;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_UPDATE,
    PHASE_BYPASS
  } phase_t;

  phase_t      phase;
  logic [8:0]  range;
  logic [8:0]  offset;
  logic        row_opening;

  // bitstream reader
  logic [15:0] bits;
  logic [4:0]  bit_count;
  logic [25:0] position;
  logic [4:0]  consume;
  logic        skipping;

  bitstream_reader reader (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .bits          (bits),
    .bit_count     (bit_count),
    .position      (position),
    .consume       (consume),
    .align         (start_row || end_row),
    .restart       (start_row),
    .seek          (load_state),
    .seek_position (state_in[43:18]),
    .skipping      (skipping)
  );

  // context store
  logic [6:0]  lookup_index;
  logic        lookup_mps;
  logic [4:0]  lookup_probability;
  logic        update_valid;
  logic [6:0]  update_index;
  logic        update_bin;
  logic        store_busy;
  logic        begin_decision;
  logic        pending_valid;
  logic [65:0] pending_select;

  context_store store (
    .clk                  (clk),
    .rst                  (rst),
    .lookup_index         (lookup_index),
    .lookup_request       (request_context),
    .lookup_held          (pending_valid),
    .lookup_held_select   (pending_select),
    .lookup_take          (begin_decision),
    .lookup_mps           (lookup_mps),
    .lookup_probability   (lookup_probability),
    .update_valid         (update_valid),
    .update_index         (update_index),
    .update_bin           (update_bin),
    .init_start           (init_contexts),
    .init_type            (init_type),
    .slice_qp             (slice_qp),
    .load_start           (load_snapshot),
    .save_start           (save_snapshot),
    .busy                 (store_busy),
    .snap_write_valid     (snap_write_valid),
    .snap_write_address   (snap_write_address),
    .snap_write_data      (snap_write_data),
    .snap_write_ready     (snap_write_ready),
    .snap_read_valid      (snap_read_valid),
    .snap_read_address    (snap_read_address),
    .snap_read_ready      (snap_read_ready),
    .snap_read_data_valid (snap_read_data_valid),
    .snap_read_data       (snap_read_data)
  );

  assign busy  = store_busy || skipping || row_opening;
  assign state = {position, offset, range};

  // request taken now or held until the engine is free
  logic [2:0]  pending_kind;
  logic [6:0]  pending_context;
  logic [4:0]  pending_length;
  logic [1:0]  pending_then_bypass;
  logic [3:0]  pending_tail;

  logic        free;
  logic        accept;
  logic        operation_valid;
  logic [2:0]  operation_kind;
  logic [6:0]  operation_context;
  logic [4:0]  operation_length;
  logic [1:0]  operation_then_bypass;
  logic [3:0]  operation_tail;
  logic        operation_regular;
  logic        operation_terminate;
  logic        operation_bypass;
  logic        begin_bypass;
  logic        held_tail_valid;

  // A regular bin with an MVD tail takes no request before the tail ends, since the sequencer has
  // already moved on to the element after the tail.
  assign free          = (phase == PHASE_IDLE) && !busy;
  assign request_ready = !pending_valid && (free || (phase == PHASE_UPDATE && !held_tail_valid));
  assign accept        = request_valid && request_ready;

  assign operation_valid       = pending_valid || (free && request_valid);
  assign operation_kind        = pending_valid ? pending_kind : request_kind;
  assign operation_context     = pending_valid ? pending_context : request_context;
  assign operation_length      = pending_valid ? pending_length : request_length;
  assign operation_then_bypass = pending_valid ? pending_then_bypass : request_then_bypass;
  assign operation_tail        = pending_valid ? pending_tail : request_tail;
  assign operation_regular     = operation_kind == KIND_REGULAR;
  assign operation_terminate   = operation_kind == KIND_TERMINATE;
  assign operation_bypass      = !operation_regular && !operation_terminate;

  assign begin_decision = free && operation_valid && !operation_bypass;
  assign begin_bypass   = free && operation_valid && operation_bypass && (bit_count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (begin_decision || begin_bypass) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_kind        <= request_kind;
      pending_context     <= request_context;
      pending_length      <= request_length;
      pending_then_bypass <= request_then_bypass;
      pending_tail        <= request_tail;
      for (int k = 0; k < 66; k++)
        pending_select[k] <= request_context == 7'(k);
    end
  end

  // Cycle A: the half product, the LPS decision and the renormalisation shift are formed for all
  // 32 probability indices from the range and offset while the context is looked up, so the
  // looked-up index only selects them. The new range and offset are formed from the registered
  // half product in cycle B.
  logic [7:0]  half;
  logic [7:0]  half_by_index [32];
  logic [9:0]  gap;
  logic [31:0] lps_by_index;
  logic [2:0]  shift_by_index [32];
  logic        is_lps;
  logic        decision_bin;
  logic [8:0]  terminate_range;
  logic        terminate_bin;

  function automatic logic [2:0] lps_shift_of(input logic [8:0] lps_range_f);
    if (lps_range_f[7])
      return 3'd1;
    else if (lps_range_f[6])
      return 3'd2;
    else if (lps_range_f[5])
      return 3'd3;
    else if (lps_range_f[4])
      return 3'd4;
    else if (lps_range_f[3])
      return 3'd5;
    else
      return 3'd6;
  endfunction

  assign lookup_index = operation_context;
  assign gap          = {1'b0, range} - {1'b0, offset} - 10'd4;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [8:0] candidate_product;
      logic [7:0] candidate_half;
      logic [9:0] candidate_difference;
      logic [8:0] candidate_mps_range;
      candidate_product    = range[8:5] * 5'(k);
      candidate_half       = candidate_product[8:1];
      half_by_index[k]     = candidate_half;
      candidate_difference = {2'b0, candidate_half} - gap;
      candidate_mps_range  = range - 9'd4 - {1'b0, candidate_half};
      lps_by_index[k]      = !candidate_difference[9];
      shift_by_index[k]    = lps_by_index[k] ? lps_shift_of({1'b0, candidate_half} + 9'd4) : {2'b0, !candidate_mps_range[8]};
    end
  end

  assign half         = half_by_index[lookup_probability];
  assign is_lps       = lps_by_index[lookup_probability];
  assign decision_bin = lookup_mps ^ is_lps;

  assign terminate_range = range - 9'd2;
  assign terminate_bin   = offset >= terminate_range;

  // bounds for the bypass bin after an MPS and after an LPS
  logic [12:0] mps_bound;
  logic [12:0] lps_bound;

  assign mps_bound = {4'b0, range} - {3'b0, offset, 1'b0} - 13'd4;
  assign lps_bound = {3'b0, range, 1'b0} - {3'b0, offset, 1'b0} - 13'd4;

  logic        held_regular;
  logic        held_bin;
  logic        held_lps;
  logic [6:0]  held_context;
  logic [8:0]  held_range;
  logic [8:0]  held_offset;
  logic [7:0]  held_half;
  logic [12:0] held_mps_bound;
  logic [12:0] held_lps_bound;
  logic [2:0]  held_shift;
  logic        held_then_bypass;
  logic [3:0]  held_tail;

  always_ff @(posedge clk) begin
    if (begin_decision) begin
      held_regular <= operation_regular;
      held_context <= operation_context;
      held_range   <= range;
      held_offset  <= offset;
      held_half    <= half;
      held_tail    <= operation_tail;
      if (operation_regular) begin
        held_bin         <= decision_bin;
        held_lps         <= is_lps;
        held_mps_bound   <= mps_bound;
        held_lps_bound   <= lps_bound;
        held_shift       <= shift_by_index[lookup_probability];
        held_then_bypass <= operation_then_bypass[decision_bin];
      end else begin
        held_bin         <= terminate_bin;
        held_lps         <= 1'b0;
        held_shift       <= {2'b0, !terminate_bin && !terminate_range[8]};
        held_then_bypass <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_tail_valid <= 1'b0;
    else if (begin_decision)
      held_tail_valid <= operation_tail != 4'd0;
  end

  // cycle B: new range and offset, renormalise, optional bypass bin, adapt the context
  logic [8:0]  mps_range;
  logic [8:0]  decided_range;
  logic [8:0]  decided_offset;
  logic        update_go;
  logic [8:0]  renorm_range;
  logic [16:0] renorm_window;
  logic [8:0]  renorm_offset;
  logic [9:0]  extra_trial;
  logic        extra_bin;
  logic [8:0]  extra_offset;

  assign mps_range = held_range - 9'd4 - {1'b0, held_half};

  always_comb begin
    decided_range  = held_range - 9'd2;
    decided_offset = held_offset;
    if (held_regular && held_lps) begin
      decided_range  = {1'b0, held_half} + 9'd4;
      decided_offset = held_offset - mps_range;
    end else if (held_regular) begin
      decided_range = mps_range;
    end
  end

  assign update_go     = (phase == PHASE_UPDATE) && (held_then_bypass ? (bit_count > {2'b0, held_shift}) : (bit_count >= {2'b0, held_shift}));
  assign renorm_range  = decided_range << held_shift;
  assign renorm_window = {decided_offset, bits[15:8]} << held_shift;
  assign renorm_offset = renorm_window[16:8];
  assign extra_trial   = {renorm_offset, renorm_window[7]};
  assign extra_offset  = extra_bin ? 9'(extra_trial - {1'b0, renorm_range}) : extra_trial[8:0];

  // The bypass bin after a regular bin is decided before the renormalisation and the new offset.
  // Shifting offset and range by the same amount leaves 2 x offset + bit >= range unchanged while
  // the offset stays below the range, as it does in every conforming stream. After an MPS and after
  // an LPS the test becomes a compare of the half product with a bound formed in cycle A.
  logic [12:0] extra_trial_half;

  assign extra_trial_half = {5'b0, held_half} + {12'b0, bits[15]};
  assign extra_bin        = $signed(extra_trial_half) >= $signed(held_lps ? held_lps_bound : held_mps_bound);

  assign update_valid = update_go && held_regular;
  assign update_index = held_context;
  assign update_bin   = held_bin;

  // bypass requests, two bins a cycle
  logic        bypass_step;
  logic [8:0]  bypass_offset;
  logic [1:0]  bypass_consumed;
  logic        bypass_last;
  logic [17:0] bypass_value;

  assign bypass_step = begin_bypass || ((phase == PHASE_BYPASS) && (bit_count != 5'd0));

  // An MVD tail starts with the bypass bin of cycle B and goes on as a bypass request. The
  // magnitude of the component whose abs_mvd_greater1_flag this is joins the tail when the bin is 1.
  // The bypass decoder is seeded in every cycle B of such a bin, not only at update_go, to keep
  // update_go's load small. A seed without update_go is repeated at update_go.
  logic       tail_seed;
  logic       tail_waiting;
  logic [3:0] tail_mask;
  logic       tail_last;

  assign tail_waiting = (phase == PHASE_UPDATE) && held_tail_valid;
  assign tail_seed    = update_go && held_tail_valid;
  assign tail_mask = held_tail | (held_bin ? (held_tail[3] ? 4'b0100 : 4'b0001) : 4'b0000);

  bypass_decoder bypass (
    .clk             (clk),
    .rst             (rst),
    .start           (begin_bypass),
    .step            (bypass_step),
    .kind            (operation_kind),
    .length          (operation_length),
    .seed            (tail_waiting),
    .seed_mask       (tail_mask),
    .seed_bin        (extra_bin),
    .range           (range),
    .offset          (offset),
    .bits            (bits[15:14]),
    .two_bits        (bit_count >= 5'd2),
    .offset_next     (bypass_offset),
    .consumed        (bypass_consumed),
    .last            (bypass_last),
    .value           (bypass_value),
    .seed_last       (tail_last),
    .x_magnitude     (response_mvd_x),
    .x_negative      (response_mvd_x_negative),
    .y_magnitude     (response_mvd_y),
    .y_negative      (response_mvd_y_negative)
  );

  // row start reads nine bits into the offset
  logic row_open_go;

  assign row_open_go = row_opening && !skipping && (bit_count >= 5'd9);

  always_comb begin
    consume = 5'd0;
    if (row_open_go) begin
      consume = 5'd9;
    end else if (update_go) begin
      consume = {2'b0, held_shift} + {4'b0, held_then_bypass};
    end else if (bypass_step) begin
      consume = {3'b0, bypass_consumed};
    end
  end

  // sequencing and arithmetic state
  logic bypass_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= PHASE_IDLE;
      range           <= 9'd510;
      offset          <= 9'd0;
      row_opening     <= 1'b0;
      bypass_response <= 1'b0;
    end else begin
      bypass_response <= (bypass_step && bypass_last) || (tail_seed && tail_last);
      if (start_row) begin
        row_opening <= 1'b1;
      end else if (row_open_go) begin
        row_opening <= 1'b0;
        range       <= 9'd510;
        offset      <= bits[15:7];
      end
      if (load_state) begin
        range  <= state_in[8:0];
        offset <= state_in[17:9];
      end
      case (phase)
        PHASE_IDLE: begin
          if (begin_decision) begin
            phase <= PHASE_UPDATE;
          end else if (begin_bypass) begin
            offset <= bypass_offset;
            if (!bypass_last) begin
              phase <= PHASE_BYPASS;
            end
          end
        end
        PHASE_UPDATE: begin
          if (update_go) begin
            phase  <= (held_tail_valid && !tail_last) ? PHASE_BYPASS : PHASE_IDLE;
            range  <= renorm_range;
            offset <= held_then_bypass ? extra_offset : renorm_offset;
          end
        end
        default: begin
          if (bypass_step) begin
            offset <= bypass_offset;
            if (bypass_last) begin
              phase <= PHASE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_step && bypass_last) begin
      response_value <= bypass_value;
    end
  end

  assign response_valid      = bypass_response || (update_go && !held_tail_valid);
  assign response_bin        = held_bin;
  assign response_bypass_bin = extra_bin && held_then_bypass;

endmodule
