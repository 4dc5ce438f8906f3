module bypass_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        step,
  input  logic [2:0]  kind,
  input  logic [4:0]  length,
  input  logic [8:0]  range,
  input  logic [8:0]  offset,
  input  logic [1:0]  bits,
  input  logic        two_bits,
  output logic [8:0]  offset_next,
  output logic [1:0]  consumed,
  output logic        last,
  output logic [17:0] value
);

  localparam logic [2:0] KIND_FIXED  = 3'd2;
  localparam logic [2:0] KIND_UNARY  = 3'd3;
  localparam logic [2:0] KIND_GOLOMB = 3'd4;
  localparam logic [4:0] PREFIX_LIMIT = 5'd15;

  logic [2:0]  held_kind;
  logic [4:0]  held_length;
  logic        held_suffix;
  logic [4:0]  held_count;
  logic [17:0] held_accumulator;
  logic [17:0] held_decrement;

  logic [2:0]  step_kind;
  logic [4:0]  step_length;
  logic        first_suffix;
  logic [4:0]  first_count;
  logic [17:0] first_accumulator;
  logic [17:0] first_decrement;

  // first bin state: fresh request or the held one
  always_comb begin
    step_kind         = held_kind;
    step_length       = held_length;
    first_suffix      = held_suffix;
    first_count       = held_count;
    first_accumulator = held_accumulator;
    first_decrement   = held_decrement;
    if (start) begin
      step_kind         = kind;
      step_length       = length;
      first_suffix      = kind == KIND_FIXED;
      first_count       = (kind == KIND_FIXED) ? length : 5'd0;
      first_accumulator = 18'd0;
      first_decrement   = '1;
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

  // Binarisation, one bin at a time. The accumulator minus one is carried beside it, so the
  // Exp-Golomb value needs no subtractor after the bins. That value is only taken at the last bin,
  // which for Exp-Golomb is always a suffix bin.
  // After 15 prefix ones the limited code has a 17-bit escape instead of a terminating 0. Its first
  // bit is taken where the 0 would stand and seeds the accumulator with 1 or 2, so the 16 bits
  // after it complete the value as the suffix of a 16th prefix length would.
  function automatic logic [42:0] advance(
    input logic [2:0]  step_kind_f,
    input logic [4:0]  cmax,
    input logic        suffix,
    input logic [4:0]  count,
    input logic [17:0] accumulator,
    input logic [17:0] decrement,
    input logic        bin
  );
    logic        next_suffix;
    logic [4:0]  next_count;
    logic [17:0] next_accumulator;
    logic [17:0] next_decrement;
    logic        done;
    next_suffix      = suffix;
    next_count       = count;
    next_accumulator = accumulator;
    next_decrement   = decrement;
    done             = 1'b0;
    if (suffix) begin
      next_accumulator = {accumulator[16:0], bin};
      next_decrement   = bin ? {accumulator[16:0], 1'b0} : {decrement[16:0], 1'b1};
      next_count       = count - 5'd1;
      done             = count <= 5'd1;
    end else if (step_kind_f == KIND_UNARY) begin
      if (bin) begin
        next_count = count + 5'd1;
        done       = (count + 5'd1) == cmax;
      end else begin
        done = 1'b1;
      end
    end else if (bin && (count != PREFIX_LIMIT)) begin
      next_count = count + 5'd1;
    end else begin
      next_suffix      = 1'b1;
      next_count       = count + 5'd1;
      next_accumulator = {16'd0, bin, !bin};
      next_decrement   = {17'd0, bin};
    end
    return {done, next_suffix, next_count, next_accumulator, next_decrement};
  endfunction

  logic        done0;
  logic        suffix0;
  logic [4:0]  count0;
  logic [17:0] accumulator0;
  logic [17:0] decrement0;
  logic        done1;
  logic        suffix1;
  logic [4:0]  count1;
  logic [17:0] accumulator1;
  logic [17:0] decrement1;
  logic        second;
  logic [4:0]  final_count;
  logic [17:0] final_accumulator;
  logic [17:0] final_decrement;
  logic [17:0] golomb_value;

  assign {done0, suffix0, count0, accumulator0, decrement0} = advance(step_kind, step_length, first_suffix, first_count,
                                                                     first_accumulator, first_decrement, bin0);
  assign {done1, suffix1, count1, accumulator1, decrement1} = advance(step_kind, step_length, suffix0, count0,
                                                                     accumulator0, decrement0, bin1);

  assign second            = !done0 && two_bits;
  assign last              = second ? done1 : done0;
  assign consumed          = second ? 2'd2 : 2'd1;
  assign offset_next       = second ? offset1 : offset0;
  assign final_count       = second ? count1 : count0;
  assign final_accumulator = second ? accumulator1 : accumulator0;
  assign final_decrement   = second ? decrement1 : decrement0;
  assign golomb_value      = second ? {decrement0[16:0], bin1} : {first_decrement[16:0], bin0};

  always_comb begin
    case (step_kind)
      KIND_UNARY:  value = {13'd0, final_count};
      KIND_GOLOMB: value = golomb_value;
      default:     value = final_accumulator;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step) begin
      held_kind        <= step_kind;
      held_length      <= step_length;
      held_suffix      <= second ? suffix1 : suffix0;
      held_count       <= final_count;
      held_accumulator <= final_accumulator;
      held_decrement   <= final_decrement;
    end
  end

endmodule
