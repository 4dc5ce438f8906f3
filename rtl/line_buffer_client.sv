module line_buffer_client (
  input  logic        clk,
  input  logic        rst,

  // row and CTU control
  input  logic        row_start,
  input  logic [5:0]  words_per_ctu,
  input  logic        above_available,
  input  logic        next_allowed,
  input  logic        next_exists,
  input  logic        advance,

  // top-edge words wanted by new nodes, and words that a node's children may want
  input  logic [15:0] want,
  input  logic [15:0] hint,

  // span writes
  input  logic        write,
  input  logic [10:0] write_column,
  input  logic [5:0]  write_count,
  input  logic [31:0] write_entry,
  output logic        write_space,
  output logic        write_space_next,
  input  logic        close,
  output logic        close_space,
  output logic        retired,
  output logic        all_retired,

  // to the neighbor store
  output logic        top_write,
  output logic        top_write_next,
  output logic [3:0]  top_write_index,
  output logic [63:0] top_write_data,

  // line buffer ports
  output logic        lb_read_valid,
  output logic [9:0]  lb_read_word,
  input  logic        lb_read_credit,
  input  logic        lb_response_valid,
  input  logic [9:0]  lb_response_word,
  input  logic [63:0] lb_response_data,
  output logic        lb_write_valid,
  output logic [10:0] lb_write_column,
  output logic [5:0]  lb_write_count,
  output logic [31:0] lb_write_entry,
  input  logic        lb_write_credit,
  input  logic        lb_write_done
);

  logic [9:0]  current_base;
  logic [9:0]  next_base;
  logic [15:0] wanted;
  logic [15:0] hinted;
  logic [15:0] requested;
  logic [15:0] next_requested;
  logic [1:0]  read_credits;
  logic [1:0]  write_credits;
  logic [2:0]  reads_outstanding;
  logic        read_credit_pulse;
  logic [48:0] write_queue [4];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic [2:0]  write_queued;
  logic [2:0]  write_queued_next;
  logic        write_issue;
  logic        write_credit_pulse;
  logic        write_done_pulse;

  // returned credits and completions, registered once
  always_ff @(posedge clk) begin
    if (rst) begin
      read_credit_pulse <= 1'b0;
      write_credit_pulse <= 1'b0;
      write_done_pulse <= 1'b0;
    end else begin
      read_credit_pulse <= lb_read_credit;
      write_credit_pulse <= lb_write_credit;
      write_done_pulse <= lb_write_done;
    end
  end

  // The sequencer reports the next CTU only after its first advance of the row, so CTU 0 is
  // taken as present until then to prefetch its word while the row waits for the row above.
  logic row_opening;

  always_ff @(posedge clk) begin
    if (rst)
      row_opening <= 1'b0;
    else if (row_start)
      row_opening <= 1'b1;
    else if (advance)
      row_opening <= 1'b0;
  end

  // a current CTU from the row's first advance to its close
  logic current_open;

  always_ff @(posedge clk) begin
    if (rst || row_start)
      current_open <= 1'b0;
    else if (advance)
      current_open <= 1'b1;
    else if (close)
      current_open <= 1'b0;
  end

  // Read selection: wanted words of the current CTU first, then the next CTU's first word, then
  // hinted words, then the current CTU's other top-edge words in column order, then the next CTU's
  // other words. A pending hint is read before any span write, as every pending read is, and hints
  // still unread are dropped when a split wants its words. The current CTU's unread words and the
  // next CTU's words are read only with a read credit free and no span write queued, so that they
  // never hold back a wanted read or a write; with both credits in use they keep every top-edge
  // word ahead of its node whatever the length of the CTU before.
  logic [15:0] read_candidates;
  logic [15:0] hint_candidates;
  logic        read_wanted;
  logic [3:0]  wanted_index;
  logic        read_hinted;
  logic [3:0]  hinted_index;
  logic        read_current;
  logic [3:0]  read_index;
  logic        read_next;
  logic        read_ahead;
  logic [3:0]  ahead_index;
  logic [15:0] fill_candidates;
  logic        read_fill;
  logic [3:0]  fill_index;
  logic        background_ok;
  logic        next_open;
  logic [15:0] next_words;
  logic [15:0] ahead_candidates;
  logic [15:0] next_issued;
  logic        read_issue;

  // the lowest word of a set, as {found, index}
  function automatic logic [4:0] lowest_word(input logic [15:0] words);
    lowest_word = 5'd0;
    for (int i = 15; i >= 0; i--)
      if (words[i])
        lowest_word = {1'b1, 4'(i)};
  endfunction

  always_comb begin
    read_candidates = wanted & ~requested;
    hint_candidates = hinted & ~requested;
    {read_wanted, wanted_index} = lowest_word(read_candidates);
    {read_hinted, hinted_index} = lowest_word(hint_candidates);
    next_open = above_available && (next_exists || row_opening) && next_allowed;
    next_words = 16'((17'd1 << words_per_ctu) - 17'd1);
    background_ok = (read_credits != 2'd0) && (write_queued == 3'd0);
    fill_candidates = next_words & ~requested & {16{above_available && current_open}};
    {read_fill, fill_index} = lowest_word(fill_candidates);
    ahead_candidates = next_words & ~next_requested & 16'hfffe;
    {read_ahead, ahead_index} = lowest_word(ahead_candidates);
    read_next = !read_wanted && next_open && !next_requested[0];
    read_fill = read_fill && background_ok && !read_wanted && !read_hinted && !read_next;
    read_current = read_wanted || (read_hinted && !read_next) || read_fill;
    read_ahead = read_ahead && next_open && !read_wanted && !read_hinted && !read_next
                 && background_ok && (fill_candidates == 16'd0);
    read_index = read_wanted ? wanted_index : (read_hinted ? hinted_index : fill_index);
    read_issue = (read_credits != 2'd0) && (read_current || read_next) || read_ahead;
    next_issued = '0;
    if (read_issue && read_next)
      next_issued[0] = 1'b1;
    if (read_ahead)
      next_issued[ahead_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_read_valid <= 1'b0;
    end else begin
      lb_read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      lb_read_word <= read_current ? current_base + {6'b0, read_index}
                                   : next_base + {6'b0, read_ahead ? ahead_index : 4'd0};
  end

  logic [15:0] want_mask;
  logic [15:0] hint_mask;

  assign want_mask = want & {16{above_available}};
  assign hint_mask = hint & {16{above_available}};

  always_ff @(posedge clk) begin
    if (rst || row_start) begin
      current_base <= '0;
      next_base <= '0;
      wanted <= '0;
      hinted <= '0;
      requested <= '0;
      next_requested <= '0;
    end else if (advance) begin
      current_base <= next_base;
      next_base <= next_base + {4'b0, words_per_ctu};
      wanted <= {15'b0, above_available};
      hinted <= '0;
      requested <= next_requested | next_issued;
      next_requested <= '0;
    end else begin
      wanted <= wanted | want_mask;
      hinted <= (want_mask != 16'd0) ? 16'd0 : (hinted | hint_mask);
      if (read_issue && read_current)
        requested[read_index] <= 1'b1;
      next_requested <= next_requested | next_issued;
    end
  end

  // responses, registered at the engine end of the crossbar
  logic        response_valid;
  logic [9:0]  response_word;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= lb_response_valid;
  end

  always_ff @(posedge clk) begin
    if (lb_response_valid) begin
      response_word <= lb_response_word;
      response_data <= lb_response_data;
    end
  end

  // Responses go to the current CTU's words or to the next CTU's. The two ranges are apart except
  // before the row's first advance, when both bases are 0 and the words are the next CTU's. A hinted
  // word can still return after its CTU has ended, and is then dropped.
  logic [9:0] response_offset;
  logic [9:0] next_offset;

  always_comb begin
    response_offset = response_word - current_base;
    next_offset = response_word - next_base;
    top_write_next = (next_offset < {4'b0, words_per_ctu});
    top_write = response_valid && (top_write_next || (response_offset < {4'b0, words_per_ctu}));
    top_write_index = top_write_next ? next_offset[3:0] : response_offset[3:0];
    top_write_data = response_data;
  end

  // span writes wait in a small queue until no read of this engine is outstanding

  always_comb begin
    write_issue = (write_queued != 3'd0) && (write_credits != 2'd0) && (reads_outstanding == 3'd0)
                  && !read_issue && !lb_read_valid;
    write_queued_next = write_queued + {2'b0, write} - {2'b0, write_issue};
    write_space = (write_queued < 3'd3);
    write_space_next = (write_queued_next < 3'd3);
  end

  always_ff @(posedge clk) begin
    if (write)
      write_queue[write_tail] <= {write_column, write_count, write_entry};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head <= '0;
      write_tail <= '0;
      write_queued <= '0;
      lb_write_valid <= 1'b0;
    end else begin
      lb_write_valid <= write_issue;
      if (write)
        write_tail <= write_tail + 2'd1;
      if (write_issue)
        write_head <= write_head + 2'd1;
      write_queued <= write_queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue)
      {lb_write_column, lb_write_count, lb_write_entry} <= write_queue[write_head];
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(write && write_queued == 3'd4));
  end

  // credits and outstanding reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_credits <= 2'd2;
      write_credits <= 2'd2;
      reads_outstanding <= '0;
    end else begin
      read_credits <= read_credits - {1'b0, read_issue} + {1'b0, read_credit_pulse};
      write_credits <= write_credits - {1'b0, write_issue} + {1'b0, write_credit_pulse};
      reads_outstanding <= reads_outstanding + {2'b0, read_issue} - {2'b0, response_valid};
    end
  end

  // retirement: a CTU retires when every write queued before its close is done
  logic [7:0] writes_queued_total;
  logic [7:0] writes_done_total;
  logic [7:0] marks [4];
  logic [1:0] mark_head;
  logic [1:0] mark_tail;
  logic [2:0] mark_count;
  logic [2:0] mark_count_next;
  logic       mark_retire;

  always_comb begin
    mark_retire = (mark_count != 3'd0) && (writes_done_total == marks[mark_head]);
    retired = mark_retire;
    all_retired = (mark_count == 3'd0) && (writes_done_total == writes_queued_total);
  end

  always_ff @(posedge clk) begin
    if (close)
      marks[mark_tail] <= writes_queued_total + {7'b0, write};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_queued_total <= '0;
      writes_done_total <= '0;
      mark_head <= '0;
      mark_tail <= '0;
      mark_count <= '0;
    end else begin
      writes_queued_total <= writes_queued_total + {7'b0, write};
      writes_done_total <= writes_done_total + {7'b0, write_done_pulse};
      if (close)
        mark_tail <= mark_tail + 2'd1;
      if (mark_retire)
        mark_head <= mark_head + 2'd1;
      mark_count <= mark_count_next;
    end
  end

  // registered from the next count, so the sequencer's issue does not start at the count
  assign mark_count_next = mark_count + {2'b0, close} - {2'b0, mark_retire};

  always_ff @(posedge clk) begin
    if (rst)
      close_space <= 1'b1;
    else
      close_space <= mark_count_next < 3'd4;
  end

endmodule
