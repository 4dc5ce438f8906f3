module line_buffer #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [ENGINES-1:0]    read_valid,
  input  logic [ENGINES*10-1:0] read_word,
  output logic [ENGINES-1:0]    read_credit,
  output logic [ENGINES-1:0]    response_valid,
  output logic [ENGINES*10-1:0] response_word,
  output logic [ENGINES*64-1:0] response_data,
  input  logic [ENGINES-1:0]    write_valid,
  input  logic [ENGINES*11-1:0] write_column,
  input  logic [ENGINES*6-1:0]  write_count,
  input  logic [ENGINES*32-1:0] write_entry,
  output logic [ENGINES-1:0]    write_credit,
  output logic [ENGINES-1:0]    write_done
);

  localparam int BANKS = 8;

  // crossbar between engine queues and banks
  logic [ENGINES-1:0]    bank_read_request  [BANKS];
  logic [ENGINES-1:0]    bank_read_grant    [BANKS];
  logic [ENGINES*7-1:0]  head_read_index;
  logic [ENGINES-1:0]    bank_write_request [BANKS];
  logic [ENGINES-1:0]    bank_write_grant   [BANKS];
  logic [ENGINES*7-1:0]  bank_write_index   [BANKS];
  logic [ENGINES-1:0]    bank_write_low     [BANKS];
  logic [ENGINES-1:0]    bank_write_high    [BANKS];
  logic [ENGINES*32-1:0] head_write_entry;
  logic                  bank_response_valid  [BANKS];
  logic [ENGINES-1:0]    bank_response_engine [BANKS];
  logic [6:0]            bank_response_index  [BANKS];
  logic [63:0]           bank_response_data   [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    line_buffer_bank #(.ENGINES(ENGINES)) bank (
      .clk             (clk),
      .rst             (rst),
      .read_request    (bank_read_request[b]),
      .read_index      (head_read_index),
      .read_grant      (bank_read_grant[b]),
      .write_request   (bank_write_request[b]),
      .write_index     (bank_write_index[b]),
      .write_low       (bank_write_low[b]),
      .write_high      (bank_write_high[b]),
      .write_entry     (head_write_entry),
      .write_grant     (bank_write_grant[b]),
      .response_valid  (bank_response_valid[b]),
      .response_engine (bank_response_engine[b]),
      .response_index  (bank_response_index[b]),
      .response_data   (bank_response_data[b])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine

    // input registers at the bank side
    logic        read_in_valid;
    logic [9:0]  read_in_word;
    logic        write_in_valid;
    logic [10:0] write_in_column;
    logic [5:0]  write_in_count;
    logic [31:0] write_in_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_in_valid <= 1'b0;
        write_in_valid <= 1'b0;
      end else begin
        read_in_valid <= read_valid[e];
        write_in_valid <= write_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[e])
        read_in_word <= read_word[e*10 +: 10];
      if (write_valid[e]) begin
        write_in_column <= write_column[e*11 +: 11];
        write_in_count <= write_count[e*6 +: 6];
        write_in_entry <= write_entry[e*32 +: 32];
      end
    end

    // Read queue of two entries. A read that finds the queue empty requests its bank straight
    // from the input register, so a read without conflict costs no queue cycle.
    logic       read_head_valid;
    logic [9:0] read_head_word;
    logic       read_tail_valid;
    logic [9:0] read_tail_word;
    logic       read_taken;
    logic       read_load;
    logic       read_request_valid;
    logic [9:0] read_request_word;
    logic       read_in_kept;

    always_comb begin
      read_taken = 1'b0;
      for (int b = 0; b < BANKS; b++)
        read_taken |= bank_read_grant[b][e];
    end

    assign read_request_valid = read_head_valid | read_in_valid;
    assign read_request_word = read_head_valid ? read_head_word : read_in_word;
    assign read_load = ~read_head_valid | read_taken;
    assign read_in_kept = read_in_valid & (read_head_valid | ~read_taken);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_head_valid <= 1'b0;
        read_tail_valid <= 1'b0;
      end else if (read_load) begin
        read_head_valid <= read_tail_valid | read_in_kept;
        read_tail_valid <= read_tail_valid & read_in_kept;
      end else if (read_in_valid) begin
        read_tail_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (read_load && read_tail_valid)
        read_head_word <= read_tail_word;
      else if (read_load && read_in_kept)
        read_head_word <= read_in_word;
      if (read_in_kept && (read_tail_valid || !read_load))
        read_tail_word <= read_in_word;
    end

    assign head_read_index[e*7 +: 7] = read_request_word[9:3];

    for (genvar b = 0; b < BANKS; b++) begin : g_read_request
      assign bank_read_request[b][e] = read_request_valid && read_request_word[2:0] == 3'(b);
    end

    // write queue: the tail keeps the request as sent, the head holds it split by bank
    logic        write_tail_valid;
    logic [10:0] write_tail_column;
    logic [5:0]  write_tail_count;
    logic [31:0] write_tail_entry;
    logic        write_head_valid;
    logic [31:0] write_head_entry;
    logic [6:0]  write_head_index     [BANKS];
    logic [1:0]  write_head_left      [BANKS];
    logic [BANKS-1:0] write_head_skip_low;
    logic [BANKS-1:0] write_head_skip_high;
    logic        write_finished;
    logic        write_load;
    logic        write_source_valid;
    logic [31:0] source_entry;

    always_comb begin
      write_finished = write_head_valid;
      for (int b = 0; b < BANKS; b++)
        write_finished &= write_head_left[b] == 2'd0 || (bank_write_grant[b][e] && write_head_left[b] == 2'd1);
    end

    assign write_load = ~write_head_valid | write_finished;
    assign write_source_valid = write_tail_valid | write_in_valid;
    assign source_entry = write_tail_valid ? write_tail_entry : write_in_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_head_valid <= 1'b0;
        write_tail_valid <= 1'b0;
      end else if (write_load) begin
        write_head_valid <= write_source_valid;
        write_tail_valid <= write_tail_valid & write_in_valid;
      end else if (write_in_valid) begin
        write_tail_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (write_in_valid && (write_tail_valid || !write_load)) begin
        write_tail_column <= write_in_column;
        write_tail_count <= write_in_count;
        write_tail_entry <= write_in_entry;
      end
      if (write_load && write_source_valid)
        write_head_entry <= source_entry;
    end

    // Span split: words first_word .. first_word + span, word w in bank w mod 8. The split is
    // formed for the tail and for the input register apart and selected afterwards, so the
    // heavily loaded tail valid only drives the final multiplexers.
    logic [9:0] first_word [2];
    logic [4:0] span       [2];
    logic [2:0] last_bank  [2];
    logic       first_odd  [2];
    logic       last_even  [2];

    for (genvar s = 0; s < 2; s++) begin : g_split
      logic [10:0] column;
      logic [5:0]  count;

      assign column = (s == 0) ? write_in_column : write_tail_column;
      assign count = (s == 0) ? write_in_count : write_tail_count;
      assign first_word[s] = column[10:1];
      assign first_odd[s] = column[0];
      assign span[s] = 5'(({5'd0, column[0]} + count - 6'd1) >> 1);
      assign last_bank[s] = first_word[s][2:0] + span[s][2:0];
      assign last_even[s] = column[0] ^ count[0];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_write_bank
      logic [2:0] offset     [2];
      logic [1:0] left_of    [2];
      logic [6:0] index_of   [2];
      logic       skip_low_of  [2];
      logic       skip_high_of [2];
      logic [1:0] left;
      logic [6:0] index;
      logic       skip_low;
      logic       skip_high;

      // first word of the span in this bank: first_word + offset
      for (genvar s = 0; s < 2; s++) begin : g_source
        assign offset[s] = 3'(b) - first_word[s][2:0];
        assign left_of[s] = (5'(offset[s]) > span[s]) ? 2'd0 : 2'((span[s] - 5'(offset[s])) >> 3) + 2'd1;
        assign index_of[s] = first_word[s][9:3] + 7'(offset[s] > ~first_word[s][2:0]);
        assign skip_low_of[s] = first_odd[s] && first_word[s][2:0] == 3'(b);
        assign skip_high_of[s] = last_even[s] && last_bank[s] == 3'(b);
      end

      assign left = write_tail_valid ? left_of[1] : left_of[0];
      assign index = write_tail_valid ? index_of[1] : index_of[0];
      assign skip_low = write_tail_valid ? skip_low_of[1] : skip_low_of[0];
      assign skip_high = write_tail_valid ? skip_high_of[1] : skip_high_of[0];

      // the head registers of a bank are reset so that an empty head never requests
      always_ff @(posedge clk) begin
        if (rst) begin
          write_head_left[b] <= '0;
        end else if (write_load) begin
          write_head_left[b] <= write_source_valid ? left : 2'd0;
        end else if (bank_write_grant[b][e]) begin
          write_head_left[b] <= write_head_left[b] - 2'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (write_load && write_source_valid) begin
          write_head_index[b] <= index;
          write_head_skip_low[b] <= skip_low;
          write_head_skip_high[b] <= skip_high;
        end else if (bank_write_grant[b][e]) begin
          write_head_index[b] <= write_head_index[b] + 7'd1;
          write_head_skip_low[b] <= 1'b0;
        end
      end

      assign bank_write_request[b][e] = write_head_left[b] != 2'd0;
      assign bank_write_index[b][e*7 +: 7] = write_head_index[b];
      assign bank_write_low[b][e] = ~write_head_skip_low[b];
      assign bank_write_high[b][e] = ~(write_head_skip_high[b] && write_head_left[b] == 2'd1);
    end

    assign head_write_entry[e*32 +: 32] = write_head_entry;

    // credits and completion
    always_ff @(posedge clk) begin
      if (rst) begin
        read_credit[e] <= 1'b0;
        write_credit[e] <= 1'b0;
        write_done[e] <= 1'b0;
      end else begin
        read_credit[e] <= read_taken;
        write_credit[e] <= write_finished;
        write_done[e] <= write_finished;
      end
    end

    // responses, at most one a cycle for each engine
    logic [BANKS-1:0] response_hit;
    logic [9:0]       response_word_next;
    logic [63:0]      response_data_next;

    always_comb begin
      response_word_next = '0;
      response_data_next = '0;
      for (int b = 0; b < BANKS; b++) begin
        response_hit[b] = bank_response_valid[b] & bank_response_engine[b][e];
        response_word_next |= {bank_response_index[b], 3'(b)} & {10{response_hit[b]}};
        response_data_next |= bank_response_data[b] & {64{response_hit[b]}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        response_valid[e] <= 1'b0;
      else
        response_valid[e] <= |response_hit;
    end

    always_ff @(posedge clk) begin
      if (|response_hit) begin
        response_word[e*10 +: 10] <= response_word_next;
        response_data[e*64 +: 64] <= response_data_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(read_in_valid && read_tail_valid && !read_load));
        assert (!(write_in_valid && write_tail_valid && !write_load));
        assert ($onehot0(response_hit));
      end
    end
  end

endmodule
