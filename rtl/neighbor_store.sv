module neighbor_store (
  input  logic        clk,
  input  logic        rst,

  // coding unit write: rows to the left store, columns to the above store
  input  logic        write,
  input  logic [4:0]  write_x,
  input  logic [4:0]  write_y,
  input  logic [2:0]  write_log2_width,
  input  logic [2:0]  write_log2_height,
  input  logic [2:0]  write_cqt_depth,
  input  logic        write_skip,
  input  logic        write_intra,
  input  logic        write_affine,

  // line-buffer words of the CTU row above
  input  logic        top_write,
  input  logic        top_write_next,
  input  logic [3:0]  top_write_index,
  input  logic [63:0] top_write_data,
  input  logic        advance,

  // two read ports: left entry at (x - 1, y) and above entry at (x, y - 1)
  input  logic [4:0]  read_a_x,
  input  logic [4:0]  read_a_y,
  output logic [8:0]  read_a_left,
  output logic [8:0]  read_a_above,
  output logic        read_a_above_valid,
  input  logic [4:0]  read_b_x,
  input  logic [4:0]  read_b_y,
  output logic [8:0]  read_b_left,
  output logic [8:0]  read_b_above,
  output logic        read_b_above_valid,

  // root of the next CTU
  output logic [8:0]  root_left,
  output logic [8:0]  root_above,
  output logic        root_above_valid
);

  // entry: {affine, intra, skip, cqt_depth[2:0], log2 size[2:0]}
  logic [8:0]  left_entry [32];
  logic [8:0]  above_entry [32];
  logic [8:0]  top_entry [32];
  logic [15:0] top_valid;
  logic [8:0]  next_entry [32];
  logic [15:0] next_valid;

  function automatic logic [8:0] from_line_buffer(input logic [31:0] entry);
    return {entry[11], entry[10], entry[9], entry[8:6], entry[2:0] + 3'd2};
  endfunction

  logic [5:0] write_rows;
  logic [5:0] write_columns;

  always_comb begin
    write_rows = 6'd1 << (write_log2_height - 3'd2);
    write_columns = 6'd1 << (write_log2_width - 3'd2);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (write && (6'(i) >= {1'b0, write_y}) && (6'(i) < {1'b0, write_y} + write_rows))
        left_entry[i] <= {write_affine, write_intra, write_skip, write_cqt_depth, write_log2_height};
      if (write && (6'(i) >= {1'b0, write_x}) && (6'(i) < {1'b0, write_x} + write_columns))
        above_entry[i] <= {write_affine, write_intra, write_skip, write_cqt_depth, write_log2_width};
    end
  end

  // top edge words, with the next CTU's words held apart until it begins
  logic [15:0] next_written;

  assign next_written = (top_write && top_write_next) ? (16'd1 << top_write_index) : 16'd0;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (advance) begin
        if (next_written[w]) begin
          top_entry[2 * w] <= from_line_buffer(top_write_data[31:0]);
          top_entry[2 * w + 1] <= from_line_buffer(top_write_data[63:32]);
        end else begin
          top_entry[2 * w] <= next_entry[2 * w];
          top_entry[2 * w + 1] <= next_entry[2 * w + 1];
        end
      end else if (top_write && !top_write_next && top_write_index == 4'(w)) begin
        top_entry[2 * w] <= from_line_buffer(top_write_data[31:0]);
        top_entry[2 * w + 1] <= from_line_buffer(top_write_data[63:32]);
      end
      if (next_written[w] && !advance) begin
        next_entry[2 * w] <= from_line_buffer(top_write_data[31:0]);
        next_entry[2 * w + 1] <= from_line_buffer(top_write_data[63:32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= '0;
      next_valid <= '0;
    end else if (advance) begin
      top_valid <= next_valid | next_written;
      next_valid <= '0;
    end else begin
      if (top_write && !top_write_next)
        top_valid[top_write_index] <= 1'b1;
      next_valid <= next_valid | next_written;
    end
  end

  // reads
  always_comb begin
    read_a_left = left_entry[read_a_y];
    read_a_above = (read_a_y == 5'd0) ? top_entry[read_a_x] : above_entry[read_a_x];
    read_a_above_valid = (read_a_y != 5'd0) || top_valid[read_a_x[4:1]];
    read_b_left = left_entry[read_b_y];
    read_b_above = (read_b_y == 5'd0) ? top_entry[read_b_x] : above_entry[read_b_x];
    read_b_above_valid = (read_b_y != 5'd0) || top_valid[read_b_x[4:1]];
    root_left = left_entry[0];
    root_above = next_entry[0];
    root_above_valid = next_valid[0];
  end

endmodule
