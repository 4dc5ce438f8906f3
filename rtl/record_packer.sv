module record_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [255:0] push_record,
  input  logic [2:0]   push_beats,
  output logic         space,
  output logic         empty,
  output logic         idle,
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic         record_last,
  input  logic         record_ready
);

  logic [191:0] rest;
  logic [1:0]   rest_count;
  logic         pending_valid;
  logic [255:0] pending_record;
  logic [2:0]   pending_beats;
  logic         out_free;
  logic         take_pending;
  logic         take_push;
  logic         pending_next;
  logic         output_next;

  // Space and emptiness are those after this cycle's push, because the sequencer registers them
  // before it issues the next bin.
  always_comb begin
    out_free = !record_valid || record_ready;
    take_pending = out_free && (rest_count == 2'd0) && pending_valid;
    take_push = out_free && (rest_count == 2'd0) && !pending_valid && push;
    if (take_pending)
      pending_next = push;
    else
      pending_next = pending_valid || (push && !take_push);
    output_next = !out_free || (rest_count != 2'd0) || take_pending || take_push;
    space = !pending_next;
    empty = !pending_next && !output_next;
    idle = !record_valid && (rest_count == 2'd0) && !pending_valid;
  end

  // output beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      rest_count <= 2'd0;
    end else if (out_free) begin
      if (rest_count != 2'd0) begin
        record_valid <= 1'b1;
        rest_count <= rest_count - 2'd1;
      end else if (take_pending) begin
        record_valid <= 1'b1;
        rest_count <= 2'(pending_beats - 3'd1);
      end else if (take_push) begin
        record_valid <= 1'b1;
        rest_count <= 2'(push_beats - 3'd1);
      end else begin
        record_valid <= 1'b0;
      end
    end
  end

  // The data registers select their source from registered state only and load the pushed
  // record whenever it is the source, so that the late push reaches only the valid and count flops.
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (rest_count != 2'd0) begin
        record_data <= rest[63:0];
        record_last <= (rest_count == 2'd1);
        rest <= {64'b0, rest[191:64]};
      end else if (pending_valid) begin
        record_data <= pending_record[63:0];
        record_last <= (pending_beats == 3'd1);
        rest <= pending_record[255:64];
      end else begin
        record_data <= push_record[63:0];
        record_last <= (push_beats == 3'd1);
        rest <= push_record[255:64];
      end
    end
  end

  // one record waiting behind the one on the port
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= pending_next;
  end

  always_ff @(posedge clk) begin
    if (!pending_valid || take_pending) begin
      pending_record <= push_record;
      pending_beats <= push_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(push && pending_valid && !take_pending));
  end

endmodule
