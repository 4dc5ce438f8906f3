module bypass_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        step,
  input  logic [2:0]  kind,
  input  logic [4:0]  length,
  input  logic        seed,
  input  logic [3:0]  seed_mask,
  input  logic        seed_bin,
  input  logic [8:0]  range,
  input  logic [8:0]  offset,
  input  logic [1:0]  bits,
  input  logic        two_bits,
  output logic [8:0]  offset_next,
  output logic [1:0]  consumed,
  output logic        last,
  output logic [17:0] value,
  output logic        seed_last,
  output logic [17:0] x_magnitude,
  output logic        x_negative,
  output logic [17:0] y_magnitude,
  output logic        y_negative
);

  localparam logic [2:0] KIND_FIXED = 3'd2;
  localparam logic [2:0] KIND_UNARY = 3'd3;
  localparam logic [2:0] KIND_MVD   = 3'd4;
  localparam logic [4:0] PREFIX_LIMIT = 5'd15;

  logic [2:0]  held_kind;
  logic [4:0]  held_length;
  logic        held_suffix;
  logic [4:0]  held_count;
  logic [17:0] held_accumulator;
  logic [17:0] mvd_x_magnitude;
  logic        mvd_x_negative;
  logic [17:0] mvd_y_magnitude;

  logic [2:0]  step_kind;
  logic [4:0]  step_length;
  logic        first_suffix;
  logic [4:0]  first_count;
  logic [17:0] first_accumulator;

  // first bin state: fresh request or the held one
  always_comb begin
    step_kind         = held_kind;
    step_length       = held_length;
    first_suffix      = held_suffix;
    first_count       = held_count;
    first_accumulator = held_accumulator;
    if (start) begin
      step_kind         = kind;
      step_length       = length;
      first_suffix      = kind == KIND_FIXED;
      first_count       = (kind == KIND_FIXED) ? length : 5'd0;
      first_accumulator = 18'd0;
    end
  end

  // two bins of arithmetic
  logic [9:0] trial0;
  logic [9:0] trial1;
  logic       bin0;
  logic       bin1;
  logic [8:0] offset0;
  logic [8:0] offset1;

  assign trial0  = {offset, bits[1]};
  assign bin0    = trial0 >= {1'b0, range};
  assign offset0 = bin0 ? 9'(trial0 - {1'b0, range}) : trial0[8:0];
  assign trial1  = {offset0, bits[0]};
  assign bin1    = trial1 >= {1'b0, range};
  assign offset1 = bin1 ? 9'(trial1 - {1'b0, range}) : trial1[8:0];

  // Binarisation, one bin at a time. An MVD tail is a list of up to four parts (x magnitude, x sign,
  // y magnitude, y sign) kept as a mask in the length field, and a part that ends on one bin lets
  // the next part start on the following bin of the same step.
  // A magnitude is the limited EGk code of abs_mvd_minus2 with the 2 added: the accumulator starts
  // at 1 where the prefix ends, so after the suffix it holds the magnitude itself. After 15 prefix
  // ones the code has a 17-bit escape instead of a terminating 0. Its first bit is taken where the
  // 0 would stand and starts the accumulator at 2 when set, so the 16 bits after it complete the
  // magnitude as the suffix of a 16th prefix length would.
  // The accumulator keeps a finished magnitude, because only its sign follows and the next prefix
  // reloads it, so the magnitude is taken from the held state in the next cycle.
  typedef struct packed {
    logic        done;
    logic [4:0]  length;
    logic        suffix;
    logic [4:0]  count;
    logic [17:0] accumulator;
  } bin_result_t;

  function automatic bin_result_t advance(
    input logic [2:0]  step_kind_f,
    input logic [4:0]  length_f,
    input logic        suffix,
    input logic [4:0]  count,
    input logic [17:0] accumulator,
    input logic        bin
  );
    bin_result_t result;
    logic        magnitude_part;
    logic [3:0]  part;
    logic        part_done;
    result = '{done: 1'b0, length: length_f, suffix: suffix, count: count, accumulator: accumulator};
    part[0] = length_f[0];
    part[1] = !length_f[0] && length_f[1];
    part[2] = (length_f[1:0] == 2'd0) && length_f[2];
    part[3] = (length_f[2:0] == 3'd0) && length_f[3];
    magnitude_part = (step_kind_f == KIND_MVD) && (part[0] || part[2]);
    part_done = 1'b0;
    if (suffix) begin
      result.accumulator = {accumulator[16:0], bin};
      result.count       = count - 5'd1;
      part_done          = count <= 5'd1;
    end else if (step_kind_f == KIND_UNARY) begin
      if (bin) begin
        result.count = count + 5'd1;
        part_done    = (count + 5'd1) == length_f;
      end else begin
        part_done = 1'b1;
      end
    end else if (step_kind_f == KIND_MVD && !magnitude_part) begin
      part_done = 1'b1;
    end else if (bin && (count != PREFIX_LIMIT)) begin
      result.count = count + 5'd1;
    end else begin
      result.suffix      = 1'b1;
      result.count       = count + 5'd1;
      result.accumulator = {16'd0, bin, !bin};
    end
    if (step_kind_f == KIND_MVD) begin
      if (part_done) begin
        result.length = {1'b0, length_f[3:0] & ~part};
        result.suffix = 1'b0;
        result.count  = 5'd0;
      end
      result.done = part_done && (result.length[3:0] == 4'd0);
    end else begin
      result.done = part_done;
    end
    return result;
  endfunction

  bin_result_t first;
  bin_result_t second_bin;
  bin_result_t seeded;
  logic        second;
  bin_result_t final_state;

  assign first      = advance(step_kind, step_length, first_suffix, first_count, first_accumulator, bin0);
  assign second_bin = advance(step_kind, first.length, first.suffix, first.count, first.accumulator, bin1);
  assign seeded     = advance(KIND_MVD, {1'b0, seed_mask}, 1'b0, 5'd0, 18'd0, seed_bin);

  // Whether the first bin ends the request depends on its value only for a unary code, so the
  // second bin is enabled from the held state and one gate on bin0, to keep the consumed count short.
  logic       first_done_static;
  logic [3:0] first_part;
  logic [3:0] first_rest;

  always_comb begin
    first_part[0] = step_length[0];
    first_part[1] = !step_length[0] && step_length[1];
    first_part[2] = (step_length[1:0] == 2'd0) && step_length[2];
    first_part[3] = (step_length[2:0] == 3'd0) && step_length[3];
    first_rest = step_length[3:0] & ~first_part;
    if (step_kind == KIND_MVD)
      first_done_static = (first_rest == 4'd0)
                          && (first_suffix ? (first_count <= 5'd1) : (first_part[1] || first_part[3]));
    else if (step_kind == KIND_UNARY)
      first_done_static = first_suffix ? (first_count <= 5'd1) : ((first_count + 5'd1) == step_length);
    else
      first_done_static = first_suffix && (first_count <= 5'd1);
  end

  assign second      = !(first_done_static || (step_kind == KIND_UNARY && !first_suffix && !bin0)) && two_bits;
  assign final_state = second ? second_bin : first;
  assign last        = final_state.done;
  assign consumed    = second ? 2'd2 : 2'd1;
  assign offset_next = second ? offset1 : offset0;
  assign seed_last   = seeded.done;

  always_comb begin
    if (step_kind == KIND_UNARY)
      value = {13'd0, final_state.count};
    else
      value = final_state.accumulator;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      held_kind        <= step_kind;
      held_length      <= final_state.length;
      held_suffix      <= final_state.suffix;
      held_count       <= final_state.count;
      held_accumulator <= final_state.accumulator;
    end else if (seed) begin
      held_kind        <= KIND_MVD;
      held_length      <= seeded.length;
      held_suffix      <= seeded.suffix;
      held_count       <= seeded.count;
      held_accumulator <= seeded.accumulator;
    end
  end

  // MVD parts are taken in the cycle after the step that ends them, from the held state. A step ends
  // at most one magnitude, and a sign is the first bin of the step unless an earlier part ended in
  // the same step. A component whose abs_mvd_greater1_flag is 0 has no magnitude part, so the seed
  // sets its magnitude to 1. The y sign ends every tail that has one and is read with the response,
  // in the cycle after its step, so it needs no register of its own.
  logic        parts_taken;
  logic [3:0]  parts_before;
  logic [1:0]  step_bins;
  logic [3:0]  ended;
  logic        x_sign;
  logic        y_sign;

  always_ff @(posedge clk) begin
    if (rst)
      parts_taken <= 1'b0;
    else
      parts_taken <= seed || (step && step_kind == KIND_MVD);
    parts_before <= seed ? seed_mask : step_length[3:0];
    step_bins    <= {bin1, seed ? seed_bin : bin0};
  end

  always_comb begin
    ended  = parts_taken ? (parts_before & ~held_length[3:0]) : 4'd0;
    x_sign = ended[0] ? step_bins[1] : step_bins[0];
    y_sign = (ended[1] || ended[2]) ? step_bins[1] : step_bins[0];
  end

  always_ff @(posedge clk) begin
    if (ended[0])
      mvd_x_magnitude <= held_accumulator;
    else if (seed && !seed_mask[3])
      mvd_x_magnitude <= 18'd1;
    if (ended[1])
      mvd_x_negative <= x_sign;
    if (ended[2])
      mvd_y_magnitude <= held_accumulator;
    else if (seed && seed_mask[3])
      mvd_y_magnitude <= 18'd1;
  end

  assign x_magnitude = ended[0] ? held_accumulator : mvd_x_magnitude;
  assign x_negative  = ended[1] ? x_sign : mvd_x_negative;
  assign y_magnitude = ended[2] ? held_accumulator : mvd_y_magnitude;
  assign y_negative  = y_sign;

endmodule
