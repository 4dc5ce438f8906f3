module context_store (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  lookup_index,
  input  logic [6:0]  lookup_request,
  input  logic        lookup_held,
  input  logic [65:0] lookup_held_select,
  input  logic        lookup_take,
  output logic        lookup_mps,
  output logic [4:0]  lookup_probability,
  input  logic        update_valid,
  input  logic [6:0]  update_index,
  input  logic        update_bin,
  input  logic        init_start,
  input  logic [1:0]  init_type,
  input  logic [5:0]  slice_qp,
  input  logic        load_start,
  input  logic        save_start,
  output logic        busy,
  output logic        snap_write_valid,
  output logic [5:0]  snap_write_address,
  output logic [27:0] snap_write_data,
  input  logic        snap_write_ready,
  output logic        snap_read_valid,
  output logic [5:0]  snap_read_address,
  input  logic        snap_read_ready,
  input  logic        snap_read_data_valid,
  input  logic [27:0] snap_read_data
);

  localparam int COUNT = 66;
  localparam int SLOTS = 70;

  logic [9:0]  state0      [COUNT];
  logic [13:0] state1      [COUNT];
  logic        mps         [COUNT];
  logic [4:0]  probability [COUNT];

  logic        write_enable;
  logic [9:0]  write_state0;
  logic [13:0] write_state1;
  logic        write_mps;
  logic [4:0]  write_probability;

  logic [6:0]       port_index;
  logic [COUNT-1:0] port_select;
  logic [COUNT-1:0] read_select;
  logic [9:0]  read_state0;
  logic [13:0] read_state1;

  // cycle A lookup
  // The read multiplexers are written as one-hot AND-OR trees, which map to about half the
  // cells of an indexed multiplexer in this library and are no deeper. A request held in the
  // decoder comes with its select already decoded, so the hold flag only picks between selects.
  logic [COUNT-1:0] lookup_select;

  always_comb begin
    lookup_mps         = 1'b0;
    lookup_probability = 5'd0;
    for (int k = 0; k < COUNT; k++) begin
      lookup_select[k]   = lookup_held ? lookup_held_select[k] : lookup_request == 7'(k);
      lookup_mps         = lookup_mps | (mps[k] & lookup_select[k]);
      lookup_probability = lookup_probability | (probability[k] & {5{lookup_select[k]}});
    end
  end

  // Adaptation with both rates. The state is read and decayed in cycle A, beside the lookup,
  // which leaves cycle B with the rate term, the sum for the MPS and the index, and the write.
  logic [3:0]  lookup_shift_index;
  logic [5:0]  unused_init_value;
  logic [2:0]  lookup_shift0;
  logic [3:0]  lookup_shift1;
  logic [2:0]  held_shift0;
  logic [3:0]  held_shift1;
  logic [9:0]  held_decay0;
  logic [13:0] held_decay1;
  logic [9:0]  update_state0;
  logic [13:0] update_state1;

  context_init_rom shift_rom (
    .index       (lookup_index),
    .init_type   (2'd0),
    .init_value  (unused_init_value),
    .shift_index (lookup_shift_index)
  );

  assign lookup_shift0 = {1'b0, lookup_shift_index[3:2]} + 3'd2;
  assign lookup_shift1 = {2'b0, lookup_shift_index[1:0]} + 4'd3 + {1'b0, lookup_shift0};

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      held_shift0 <= lookup_shift0;
      held_shift1 <= lookup_shift1;
      held_decay0 <= read_state0 - (read_state0 >> lookup_shift0);
      held_decay1 <= read_state1 - (read_state1 >> lookup_shift1);
    end
  end

  assign update_state0 = held_decay0 + (update_bin ? (10'h3ff >> held_shift0) : 10'd0);
  assign update_state1 = held_decay1 + (update_bin ? (14'h3fff >> held_shift1) : 14'd0);

  // table initialisation, one context a cycle
  logic              init_active;
  logic [6:0]        init_index;
  logic [1:0]        init_type_held;
  logic [5:0]        slice_qp_held;
  logic [5:0]        init_value;
  logic [3:0]        unused_shift_index;
  logic signed [3:0] slope;
  logic [6:0]        intercept;
  logic signed [6:0] qp_term;
  logic signed [10:0] product;
  logic signed [10:0] pre_state;
  logic [6:0]        pre_clipped;

  // The table is read one context ahead into init_value, so the ROM is off the path to the states.
  logic [6:0]        rom_index;
  logic [1:0]        rom_type;
  logic [5:0]        rom_value;

  assign rom_index = init_start ? 7'd0 : init_index + 7'd1;
  assign rom_type  = init_start ? init_type : init_type_held;

  context_init_rom init_rom (
    .index       (rom_index),
    .init_type   (rom_type),
    .init_value  (rom_value),
    .shift_index (unused_shift_index)
  );

  always_ff @(posedge clk) begin
    if (init_start || init_active)
      init_value <= rom_value;
  end

  assign slope     = $signed({1'b0, init_value[5:3]}) - 4'sd4;
  assign intercept = {4'd0, init_value[2:0]} * 7'd18 + 7'd1;
  assign qp_term   = $signed({1'b0, slice_qp_held}) - 7'sd16;
  assign product   = slope * qp_term;
  assign pre_state = (product >>> 1) + $signed({4'd0, intercept});

  always_comb begin
    if (pre_state < 11'sd1) begin
      pre_clipped = 7'd1;
    end else if (pre_state > 11'sd127) begin
      pre_clipped = 7'd127;
    end else begin
      pre_clipped = pre_state[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      init_index  <= 7'd0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_index  <= 7'd0;
    end else if (init_active) begin
      init_index <= init_index + 7'd1;
      if (init_index == 7'(COUNT - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_type_held <= init_type;
      slice_qp_held  <= slice_qp;
    end
  end

  // save: seven contexts to six words
  logic        save_active;
  logic [6:0]  save_context;
  logic [2:0]  save_member;
  logic        save_step;
  logic [23:0] save_current;
  logic [23:0] save_previous;
  logic [47:0] save_pair;
  logic [27:0] save_word;

  assign save_step    = save_active && (!snap_write_valid || snap_write_ready);
  assign save_current = {read_state1, read_state0};
  assign save_pair    = {save_current, save_previous};
  assign save_word    = save_pair[{1'b0, save_member - 3'd1, 2'b00} +: 28];

  always_ff @(posedge clk) begin
    if (rst) begin
      save_active        <= 1'b0;
      save_context       <= 7'd0;
      save_member        <= 3'd0;
      snap_write_valid   <= 1'b0;
      snap_write_address <= 6'd0;
    end else begin
      if (save_start) begin
        save_active        <= 1'b1;
        save_context       <= 7'd0;
        save_member        <= 3'd0;
        snap_write_address <= 6'd0;
      end else if (save_step) begin
        save_context <= save_context + 7'd1;
        save_member  <= (save_member == 3'd6) ? 3'd0 : save_member + 3'd1;
        if (save_context == 7'(SLOTS - 1)) begin
          save_active <= 1'b0;
        end
      end
      if (snap_write_valid && snap_write_ready) begin
        snap_write_address <= snap_write_address + 6'd1;
      end
      if (save_step) begin
        snap_write_valid <= save_member != 3'd0;
      end else if (snap_write_ready) begin
        snap_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_step) begin
      save_previous <= save_current;
      if (save_member != 3'd0) begin
        snap_write_data <= save_word;
      end
    end
  end

  // load: six words back to seven contexts
  logic        load_active;
  logic        load_gap;
  logic [2:0]  issue_member;
  logic [2:0]  receive_member;
  logic        load_pending;
  logic        load_second;
  logic [2:0]  load_member;
  logic [6:0]  load_context;
  logic [27:0] current_word;
  logic [27:0] previous_word;
  logic [55:0] load_window;
  logic [5:0]  load_offset;
  logic [23:0] load_states;
  logic        load_write;

  assign load_window = {current_word, previous_word};
  assign load_offset = load_second ? 6'd32 : 6'd28 - {1'b0, load_member, 2'b00};
  assign load_states = load_window[load_offset +: 24];
  assign load_write  = load_pending || load_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active       <= 1'b0;
      load_gap          <= 1'b0;
      snap_read_valid   <= 1'b0;
      snap_read_address <= 6'd0;
      issue_member      <= 3'd0;
      receive_member    <= 3'd0;
      load_pending      <= 1'b0;
      load_second       <= 1'b0;
      load_member       <= 3'd0;
      load_context      <= 7'd0;
    end else if (load_start) begin
      load_active       <= 1'b1;
      load_gap          <= 1'b0;
      snap_read_valid   <= 1'b1;
      snap_read_address <= 6'd0;
      issue_member      <= 3'd0;
      receive_member    <= 3'd0;
      load_pending      <= 1'b0;
      load_second       <= 1'b0;
      load_context      <= 7'd0;
    end else begin
      // issue, with a free cycle after the sixth word of a group
      load_gap <= 1'b0;
      if (snap_read_valid && snap_read_ready) begin
        snap_read_address <= snap_read_address + 6'd1;
        issue_member      <= (issue_member == 3'd5) ? 3'd0 : issue_member + 3'd1;
        if (issue_member == 3'd5) begin
          snap_read_valid <= 1'b0;
          load_gap        <= 1'b1;
        end
      end else if (load_gap) begin
        snap_read_valid <= snap_read_address != 6'd60;
      end

      // receive
      load_pending <= snap_read_data_valid;
      if (snap_read_data_valid) begin
        load_member    <= receive_member;
        receive_member <= (receive_member == 3'd5) ? 3'd0 : receive_member + 3'd1;
      end
      load_second <= load_pending && (load_member == 3'd5);

      // write
      if (load_write) begin
        load_context <= load_context + 7'd1;
        if (load_context == 7'(SLOTS - 1)) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_read_data_valid) begin
      current_word  <= snap_read_data;
      previous_word <= current_word;
    end
  end

  // write port, MPS and the 5-bit index formed from the written states of each source
  function automatic logic [5:0] index_of(input logic [9:0] state0_f, input logic [13:0] state1_f);
    logic [14:0] sum;
    sum = {1'b0, state1_f} + {1'b0, state0_f, 4'd0};
    return {sum[14], sum[14] ? ~sum[13:9] : sum[13:9]};
  endfunction

  logic [5:0] update_index_value;
  logic [5:0] load_index_value;

  assign update_index_value = index_of(update_state0, update_state1);
  assign load_index_value   = index_of(load_states[9:0], load_states[23:10]);

  always_comb begin
    write_enable      = 1'b0;
    port_index        = update_index;
    write_state0      = update_state0;
    write_state1      = update_state1;
    write_mps         = update_index_value[5];
    write_probability = update_index_value[4:0];
    if (init_active) begin
      write_enable      = 1'b1;
      port_index        = init_index;
      write_state0      = {pre_clipped, 3'd0};
      write_state1      = {pre_clipped, 7'd0};
      write_mps         = pre_clipped[6];
      write_probability = pre_clipped[6] ? ~pre_clipped[5:1] : pre_clipped[5:1];
    end else if (load_active) begin
      write_enable      = load_write;
      port_index        = load_context;
      write_state0      = load_states[9:0];
      write_state1      = load_states[23:10];
      write_mps         = load_index_value[5];
      write_probability = load_index_value[4:0];
    end else if (update_valid && !save_active) begin
      write_enable = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      port_select[k] = port_index == 7'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNT; k++) begin
      if (write_enable && port_select[k]) begin
        state0[k]      <= write_state0;
        state1[k]      <= write_state1;
        mps[k]         <= write_mps;
        probability[k] <= write_probability;
      end
    end
  end

  // one read port for the cycle-A state read and the save
  always_comb begin
    read_state0 = 10'd0;
    read_state1 = 14'd0;
    for (int k = 0; k < COUNT; k++) begin
      read_select[k] = (!save_active && lookup_select[k]) || (save_active && save_context == 7'(k));
      read_state0    = read_state0 | (state0[k] & {10{read_select[k]}});
      read_state1    = read_state1 | (state1[k] & {14{read_select[k]}});
    end
  end

  // busy from the next state of the four activity flags, so the decoder's accept starts at a flop
  logic init_active_next;
  logic save_active_next;
  logic write_valid_next;
  logic load_active_next;

  always_comb begin
    init_active_next = init_start || (init_active && init_index != 7'(COUNT - 1));
    save_active_next = save_start || (save_active && !(save_step && save_context == 7'(SLOTS - 1)));
    if (save_step)
      write_valid_next = save_member != 3'd0;
    else
      write_valid_next = snap_write_valid && !snap_write_ready;
    load_active_next = load_start || (load_active && !(load_write && load_context == 7'(SLOTS - 1)));
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= init_active_next || save_active_next || write_valid_next || load_active_next;
  end

endmodule
