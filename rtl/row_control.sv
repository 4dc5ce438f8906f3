module row_control #(
  parameter int ENGINES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  // configuration packet
  input  logic         config_valid,
  input  logic [127:0] config_data,
  output logic         config_ready,
  output logic [127:0] row_config,

  // decoder control
  output logic         start_row,
  output logic         end_row,
  output logic         init_contexts,
  output logic [1:0]   init_type,
  output logic         save_snapshot,
  output logic         load_snapshot,
  input  logic         busy,

  // sequencer
  output logic         row_go,
  input  logic         row_done,
  input  logic         ctu0_done,
  output logic         snapshot_done,
  input  logic         advance,
  output logic         next_allowed,
  output logic         row_start,

  // retirement from the line-buffer client
  input  logic         ctu_retired,
  input  logic         all_retired,

  // row order
  output logic [7:0]   row_sequence,
  output logic [11:0]  row_retired_columns,
  input  logic [7:0]   previous_row_sequence,
  input  logic [11:0]  previous_retired_columns
);

  localparam logic [3:0] S_CONFIG = 4'd0;
  localparam logic [3:0] S_START = 4'd1;
  localparam logic [3:0] S_START_WAIT = 4'd2;
  localparam logic [3:0] S_CONTEXTS = 4'd3;
  localparam logic [3:0] S_CONTEXTS_WAIT = 4'd4;
  localparam logic [3:0] S_DECODE = 4'd5;
  localparam logic [3:0] S_SNAPSHOT_WAIT = 4'd6;
  localparam logic [3:0] S_END_WAIT = 4'd7;
  localparam logic [3:0] S_RETIRE = 4'd8;

  logic [3:0]  state;
  logic        settle;
  logic [7:0]  next_ctu;
  logic [8:0]  written_ctus;
  logic        snapshot_written;
  logic        row_finished;
  logic [2:0]  columns_log2;
  logic [1:0]  slice_type;
  logic        slice_start;

  always_comb begin
    slice_type = row_config[1:0];
    slice_start = row_config[9];
    case (slice_type)
      2'd2: init_type = 2'd0;
      2'd1: init_type = row_config[8] ? 2'd2 : 2'd1;
      default: init_type = row_config[8] ? 2'd1 : 2'd2;
    endcase
  end

  // Row order: CTU next_ctu may start once the predecessor has retired its columns. The test is
  // formed for next_ctu and for the CTU after it, so that advance only selects between the two and
  // the prefetch of the following CTU can go out in the next cycle. The column counts of both are
  // kept in registers beside next_ctu.
  logic [7:0]  previous_expected;
  logic [7:0]  sequence_difference;
  logic        previous_current;
  logic        previous_later;
  logic [14:0] needed_columns;
  logic [14:0] needed_columns_after;
  logic        allowed;
  logic        allowed_after;
  logic        deciding;
  logic        config_take;
  logic [2:0]  config_columns_log2;
  logic [7:0]  advanced_ctu;

  assign config_take = (state == S_CONFIG) && config_valid && config_ready;
  assign config_columns_log2 = 3'd3 + {1'b0, config_data[41:40]};
  assign advanced_ctu = next_ctu + 8'd1;

  always_ff @(posedge clk) begin
    if (config_take)
      columns_log2 <= config_columns_log2;
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      needed_columns <= 15'd1 << config_columns_log2;
      needed_columns_after <= 15'd2 << config_columns_log2;
    end else if (advance) begin
      needed_columns <= ({7'b0, advanced_ctu} + 15'd1) << columns_log2;
      needed_columns_after <= ({7'b0, advanced_ctu} + 15'd2) << columns_log2;
    end
  end

  always_comb begin
    previous_expected = row_sequence - 8'd1;
    sequence_difference = previous_row_sequence - previous_expected;
    previous_current = previous_row_sequence == previous_expected;
    previous_later = !sequence_difference[7] && (sequence_difference != 8'd0);
    allowed = (previous_current && ({3'b0, previous_retired_columns} >= needed_columns)) || previous_later;
    allowed_after = (previous_current && ({3'b0, previous_retired_columns} >= needed_columns_after)) || previous_later;
    deciding = (state == S_CONTEXTS) || (state == S_CONTEXTS_WAIT) || (state == S_DECODE) || (state == S_SNAPSHOT_WAIT);
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_allowed <= 1'b0;
    else
      next_allowed <= (advance ? allowed_after : allowed) && deciding;
  end

  // A row ends, showing 2,048 columns, only after the row before it has ended. Otherwise a row
  // narrower than the row before would let the rows after it write columns that the row before
  // has still to read or write.
  logic previous_ended;

  always_ff @(posedge clk) begin
    if (rst)
      previous_ended <= 1'b0;
    else
      previous_ended <= (previous_current && previous_retired_columns >= 12'd2048) || previous_later;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_CONFIG;
      settle <= 1'b0;
      config_ready <= 1'b0;
      start_row <= 1'b0;
      end_row <= 1'b0;
      init_contexts <= 1'b0;
      save_snapshot <= 1'b0;
      load_snapshot <= 1'b0;
      row_go <= 1'b0;
      row_start <= 1'b0;
      snapshot_done <= 1'b0;
      row_sequence <= 8'(INDEX - ENGINES);
      row_finished <= 1'b1;
      snapshot_written <= 1'b1;
      written_ctus <= '0;
      next_ctu <= '0;
    end else begin
      start_row <= 1'b0;
      end_row <= 1'b0;
      init_contexts <= 1'b0;
      save_snapshot <= 1'b0;
      load_snapshot <= 1'b0;
      row_go <= 1'b0;
      row_start <= 1'b0;
      snapshot_done <= 1'b0;
      settle <= 1'b0;
      config_ready <= (state == S_CONFIG) && !(config_valid && config_ready);

      if (advance)
        next_ctu <= next_ctu + 8'd1;
      if (ctu_retired)
        written_ctus <= written_ctus + 9'd1;

      case (state)
        S_CONFIG: begin
          if (config_valid && config_ready) begin
            row_sequence <= row_sequence + 8'(ENGINES);
            row_finished <= 1'b0;
            snapshot_written <= 1'b0;
            written_ctus <= '0;
            next_ctu <= '0;
            row_start <= 1'b1;
            state <= S_START;
          end
        end
        S_START: begin
          start_row <= 1'b1;
          settle <= 1'b1;
          state <= S_START_WAIT;
        end
        S_START_WAIT: begin
          if (!settle && !busy)
            state <= S_CONTEXTS;
        end
        S_CONTEXTS: begin
          if (slice_start) begin
            init_contexts <= 1'b1;
            settle <= 1'b1;
            state <= S_CONTEXTS_WAIT;
          end else if (next_allowed) begin
            load_snapshot <= 1'b1;
            settle <= 1'b1;
            state <= S_CONTEXTS_WAIT;
          end
        end
        S_CONTEXTS_WAIT: begin
          if (!settle && !busy) begin
            row_go <= 1'b1;
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (ctu0_done) begin
            save_snapshot <= 1'b1;
            settle <= 1'b1;
            state <= S_SNAPSHOT_WAIT;
          end else if (row_done) begin
            end_row <= 1'b1;
            settle <= 1'b1;
            state <= S_END_WAIT;
          end
        end
        S_SNAPSHOT_WAIT: begin
          if (!settle && !busy) begin
            snapshot_written <= 1'b1;
            snapshot_done <= 1'b1;
            state <= S_DECODE;
          end
        end
        S_END_WAIT: begin
          if (!settle && !busy)
            state <= S_RETIRE;
        end
        default: begin
          if (all_retired && snapshot_written && !ctu_retired && previous_ended) begin
            row_finished <= 1'b1;
            state <= S_CONFIG;
          end
        end
      endcase
    end
  end

  // published retirement: CTU 0 counts only once its snapshot is written
  logic [8:0]  retired_ctus;
  logic [14:0] retired_columns;

  always_comb begin
    retired_ctus = (!snapshot_written && written_ctus != 9'd0) ? 9'd0 : written_ctus;
    retired_columns = {6'b0, retired_ctus} << columns_log2;
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_retired_columns <= 12'd2048;
    else if (state == S_CONFIG && config_valid && config_ready)
      row_retired_columns <= 12'd0;
    else if (row_finished)
      row_retired_columns <= 12'd2048;
    else
      row_retired_columns <= (retired_columns > 15'd2048) ? 12'd2048 : retired_columns[11:0];
  end

  always_ff @(posedge clk) begin
    if (config_valid && config_ready && state == S_CONFIG)
      row_config <= config_data;
  end

endmodule
