module prefetch_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stored,
  output logic             fetch,
  input  logic [WIDTH-1:0] fetch_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The memory output is valid only in the cycle after a read, so every fetched word goes into a
  // register at once. A read is issued only when one of the three registers is sure to be free for
  // its word, so out_ready never reaches the read enable.
  logic             fetched;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             third_valid;
  logic [WIDTH-1:0] third_data;
  logic             head_free;

  assign head_free = ~out_valid | out_ready;
  assign fetch = stored & ~third_valid & ~(fetched & out_valid & second_valid);

  // occupancy, oldest word first: out, second, third, then the word on fetch_data
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      fetched <= fetch;
      if (head_free) begin
        out_valid <= second_valid | fetched;
        second_valid <= second_valid & (third_valid | fetched);
        third_valid <= 1'b0;
      end else begin
        second_valid <= second_valid | fetched;
        third_valid <= third_valid | (second_valid & fetched);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && second_valid)
      out_data <= second_data;
    else if (head_free && fetched)
      out_data <= fetch_data;
  end

  // The third register is full only while fetched is low. The data registers also load words that
  // their valid flags then ignore, which keeps out_ready off the third register's enable.
  always_ff @(posedge clk) begin
    if (head_free && third_valid)
      second_data <= third_data;
    else if (fetched && (head_free || !second_valid))
      second_data <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (fetched && second_valid)
      third_data <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(third_valid && (fetched || !second_valid)));
  end

endmodule
