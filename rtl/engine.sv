module engine #(
  parameter int ENGINES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  // substream and configuration
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  output logic         word_ready,
  input  logic         config_valid,
  input  logic [127:0] config_data,
  output logic         config_ready,

  // records
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic         record_last,
  input  logic         record_ready,

  // state link
  output logic [47:0]  link_out_state,
  output logic         link_out_valid,
  input  logic         link_out_ready,
  input  logic [47:0]  link_in_state,
  input  logic         link_in_valid,
  output logic         link_in_ready,

  // line buffer
  output logic         lb_read_valid,
  output logic [9:0]   lb_read_word,
  input  logic         lb_read_credit,
  input  logic         lb_response_valid,
  input  logic [9:0]   lb_response_word,
  input  logic [63:0]  lb_response_data,
  output logic         lb_write_valid,
  output logic [10:0]  lb_write_column,
  output logic [5:0]   lb_write_count,
  output logic [31:0]  lb_write_entry,
  input  logic         lb_write_credit,
  input  logic         lb_write_done,

  // snapshot banks
  output logic         snap_write_valid,
  output logic [5:0]   snap_write_address,
  output logic [27:0]  snap_write_data,
  input  logic         snap_write_ready,
  output logic         snap_read_valid,
  output logic [5:0]   snap_read_address,
  input  logic         snap_read_ready,
  input  logic         snap_read_data_valid,
  input  logic [27:0]  snap_read_data,

  // row order
  output logic [7:0]   row_sequence,
  output logic [11:0]  row_retired_columns,
  input  logic [7:0]   previous_row_sequence,
  input  logic [11:0]  previous_retired_columns
);

  // row control
  logic [127:0] row_config;
  logic         start_row;
  logic         end_row;
  logic         init_contexts;
  logic [1:0]   init_type;
  logic         save_snapshot;
  logic         load_snapshot;
  logic         busy;
  logic         row_go;
  logic         row_done;
  logic         ctu0_done;
  logic         snapshot_done;
  logic         advance;
  logic         next_allowed;
  logic         row_start;
  logic         ctu_retired;
  logic         all_retired;

  row_control #(.ENGINES(ENGINES), .INDEX(INDEX)) rows (
    .clk                      (clk),
    .rst                      (rst),
    .config_valid             (config_valid),
    .config_data              (config_data),
    .config_ready             (config_ready),
    .row_config               (row_config),
    .start_row                (start_row),
    .end_row                  (end_row),
    .init_contexts            (init_contexts),
    .init_type                (init_type),
    .save_snapshot            (save_snapshot),
    .load_snapshot            (load_snapshot),
    .busy                     (busy),
    .row_go                   (row_go),
    .row_done                 (row_done),
    .ctu0_done                (ctu0_done),
    .snapshot_done            (snapshot_done),
    .advance                  (advance),
    .next_allowed             (next_allowed),
    .row_start                (row_start),
    .ctu_retired              (ctu_retired),
    .all_retired              (all_retired),
    .row_sequence             (row_sequence),
    .row_retired_columns      (row_retired_columns),
    .previous_row_sequence    (previous_row_sequence),
    .previous_retired_columns (previous_retired_columns)
  );

  // arithmetic decoder
  logic         request_valid;
  logic         request_ready;
  logic [2:0]   request_kind;
  logic [6:0]   request_context;
  logic [4:0]   request_length;
  logic [1:0]   request_then_bypass;
  logic [3:0]   request_tail;
  logic         response_valid;
  logic         response_bin;
  logic         response_bypass_bin;
  logic [17:0]  response_value;
  logic [17:0]  response_mvd_x;
  logic         response_mvd_x_negative;
  logic [17:0]  response_mvd_y;
  logic         response_mvd_y_negative;
  logic [43:0]  decoder_state;
  logic         load_state;
  logic [43:0]  load_state_value;

  cabac_decoder decoder (
    .clk                     (clk),
    .rst                     (rst),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .word_ready              (word_ready),
    .start_row               (start_row),
    .end_row                 (end_row),
    .init_contexts           (init_contexts),
    .init_type               (init_type),
    .slice_qp                (row_config[7:2]),
    .save_snapshot           (save_snapshot),
    .load_snapshot           (load_snapshot),
    .busy                    (busy),
    .snap_write_valid        (snap_write_valid),
    .snap_write_address      (snap_write_address),
    .snap_write_data         (snap_write_data),
    .snap_write_ready        (snap_write_ready),
    .snap_read_valid         (snap_read_valid),
    .snap_read_address       (snap_read_address),
    .snap_read_ready         (snap_read_ready),
    .snap_read_data_valid    (snap_read_data_valid),
    .snap_read_data          (snap_read_data),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_kind            (request_kind),
    .request_context         (request_context),
    .request_length          (request_length),
    .request_then_bypass     (request_then_bypass),
    .request_tail            (request_tail),
    .response_valid          (response_valid),
    .response_bin            (response_bin),
    .response_bypass_bin     (response_bypass_bin),
    .response_value          (response_value),
    .response_mvd_x          (response_mvd_x),
    .response_mvd_x_negative (response_mvd_x_negative),
    .response_mvd_y          (response_mvd_y),
    .response_mvd_y_negative (response_mvd_y_negative),
    .state                   (decoder_state),
    .load_state              (load_state),
    .state_in                (load_state_value)
  );

  // state link
  logic         send;
  logic [43:0]  send_state;
  logic         send_ready;
  logic         returned_valid;
  logic [43:0]  returned_state;
  logic         returned_take;

  state_link link (
    .clk            (clk),
    .rst            (rst),
    .send           (send),
    .send_state     (send_state),
    .send_ready     (send_ready),
    .returned_valid (returned_valid),
    .returned_state (returned_state),
    .returned_take  (returned_take),
    .link_out_state (link_out_state),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_in_state  (link_in_state),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready)
  );

  // records
  logic         record_push;
  logic [255:0] record_value;
  logic [2:0]   record_beats;
  logic         record_space;
  logic         record_empty;
  logic         record_idle;

  record_packer packer (
    .clk          (clk),
    .rst          (rst),
    .push         (record_push),
    .push_record  (record_value),
    .push_beats   (record_beats),
    .space        (record_space),
    .empty        (record_empty),
    .idle         (record_idle),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_last  (record_last),
    .record_ready (record_ready)
  );

  // neighbours
  logic         store_write;
  logic [4:0]   store_x;
  logic [4:0]   store_y;
  logic [2:0]   store_log2_width;
  logic [2:0]   store_log2_height;
  logic [2:0]   store_cqt_depth;
  logic         store_skip;
  logic         store_intra;
  logic         store_affine;
  logic [4:0]   read_a_x;
  logic [4:0]   read_a_y;
  logic [8:0]   read_a_left;
  logic [8:0]   read_a_above;
  logic         read_a_above_valid;
  logic [4:0]   read_b_x;
  logic [4:0]   read_b_y;
  logic [8:0]   read_b_left;
  logic [8:0]   read_b_above;
  logic         read_b_above_valid;
  logic [8:0]   root_left;
  logic [8:0]   root_above;
  logic         root_above_valid;
  logic         top_write;
  logic         top_write_next;
  logic [3:0]   top_write_index;
  logic [63:0]  top_write_data;

  neighbor_store neighbors (
    .clk                (clk),
    .rst                (rst),
    .write              (store_write),
    .write_x            (store_x),
    .write_y            (store_y),
    .write_log2_width   (store_log2_width),
    .write_log2_height  (store_log2_height),
    .write_cqt_depth    (store_cqt_depth),
    .write_skip         (store_skip),
    .write_intra        (store_intra),
    .write_affine       (store_affine),
    .top_write          (top_write),
    .top_write_next     (top_write_next),
    .top_write_index    (top_write_index),
    .top_write_data     (top_write_data),
    .advance            (advance),
    .read_a_x           (read_a_x),
    .read_a_y           (read_a_y),
    .read_a_left        (read_a_left),
    .read_a_above       (read_a_above),
    .read_a_above_valid (read_a_above_valid),
    .read_b_x           (read_b_x),
    .read_b_y           (read_b_y),
    .read_b_left        (read_b_left),
    .read_b_above       (read_b_above),
    .read_b_above_valid (read_b_above_valid),
    .root_left          (root_left),
    .root_above         (root_above),
    .root_above_valid   (root_above_valid)
  );

  // line buffer
  logic [15:0]  want;
  logic [15:0]  hint;
  logic         lb_write;
  logic [10:0]  lb_column;
  logic [5:0]   lb_count;
  logic [31:0]  lb_entry;
  logic         lb_write_space;
  logic         lb_write_space_next;
  logic         ctu_close;
  logic         close_space;
  logic         above_available;
  logic         next_exists;
  logic [5:0]   words_per_ctu;

  line_buffer_client line_buffer (
    .clk               (clk),
    .rst               (rst),
    .row_start         (row_start),
    .words_per_ctu     (words_per_ctu),
    .above_available   (above_available),
    .next_allowed      (next_allowed),
    .next_exists       (next_exists),
    .advance           (advance),
    .want              (want),
    .hint              (hint),
    .write             (lb_write),
    .write_column      (lb_column),
    .write_count       (lb_count),
    .write_entry       (lb_entry),
    .write_space       (lb_write_space),
    .write_space_next  (lb_write_space_next),
    .close             (ctu_close),
    .close_space       (close_space),
    .retired           (ctu_retired),
    .all_retired       (all_retired),
    .top_write         (top_write),
    .top_write_next    (top_write_next),
    .top_write_index   (top_write_index),
    .top_write_data    (top_write_data),
    .lb_read_valid     (lb_read_valid),
    .lb_read_word      (lb_read_word),
    .lb_read_credit    (lb_read_credit),
    .lb_response_valid (lb_response_valid),
    .lb_response_word  (lb_response_word),
    .lb_response_data  (lb_response_data),
    .lb_write_valid    (lb_write_valid),
    .lb_write_column   (lb_write_column),
    .lb_write_count    (lb_write_count),
    .lb_write_entry    (lb_write_entry),
    .lb_write_credit   (lb_write_credit),
    .lb_write_done     (lb_write_done)
  );

  // syntax
  syntax_sequencer sequencer (
    .clk                     (clk),
    .rst                     (rst),
    .row_config              (row_config),
    .row_go                  (row_go),
    .next_allowed            (next_allowed),
    .advance                 (advance),
    .ctu0_done               (ctu0_done),
    .snapshot_done           (snapshot_done),
    .row_done                (row_done),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_kind            (request_kind),
    .request_context         (request_context),
    .request_length          (request_length),
    .request_then_bypass     (request_then_bypass),
    .request_tail            (request_tail),
    .response_valid          (response_valid),
    .response_bin            (response_bin),
    .response_bypass_bin     (response_bypass_bin),
    .response_value          (response_value),
    .response_mvd_x          (response_mvd_x),
    .response_mvd_x_negative (response_mvd_x_negative),
    .response_mvd_y          (response_mvd_y),
    .response_mvd_y_negative (response_mvd_y_negative),
    .busy                    (busy),
    .decoder_state           (decoder_state),
    .load_state              (load_state),
    .load_state_value        (load_state_value),
    .send                    (send),
    .send_state              (send_state),
    .send_ready              (send_ready),
    .returned_valid          (returned_valid),
    .returned_state          (returned_state),
    .returned_take           (returned_take),
    .record_push             (record_push),
    .record_value            (record_value),
    .record_beats            (record_beats),
    .record_space            (record_space),
    .record_empty            (record_empty),
    .record_idle             (record_idle),
    .store_write             (store_write),
    .store_x                 (store_x),
    .store_y                 (store_y),
    .store_log2_width        (store_log2_width),
    .store_log2_height       (store_log2_height),
    .store_cqt_depth         (store_cqt_depth),
    .store_skip              (store_skip),
    .store_intra             (store_intra),
    .store_affine            (store_affine),
    .read_a_x                (read_a_x),
    .read_a_y                (read_a_y),
    .read_a_left             (read_a_left),
    .read_a_above            (read_a_above),
    .read_a_above_valid      (read_a_above_valid),
    .read_b_x                (read_b_x),
    .read_b_y                (read_b_y),
    .read_b_left             (read_b_left),
    .read_b_above            (read_b_above),
    .read_b_above_valid      (read_b_above_valid),
    .root_left               (root_left),
    .root_above              (root_above),
    .root_above_valid        (root_above_valid),
    .want                    (want),
    .hint                    (hint),
    .lb_write                (lb_write),
    .lb_write_column         (lb_column),
    .lb_write_count          (lb_count),
    .lb_write_entry          (lb_entry),
    .lb_write_space          (lb_write_space),
    .lb_write_space_next     (lb_write_space_next),
    .ctu_close               (ctu_close),
    .close_space             (close_space),
    .above_available         (above_available),
    .next_exists             (next_exists),
    .words_per_ctu           (words_per_ctu)
  );

endmodule
