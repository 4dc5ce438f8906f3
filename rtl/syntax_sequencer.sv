module syntax_sequencer (
  input  logic         clk,
  input  logic         rst,

  // row control
  input  logic [127:0] row_config,
  input  logic         row_go,
  input  logic         next_allowed,
  output logic         advance,
  output logic         ctu0_done,
  input  logic         snapshot_done,
  output logic         row_done,

  // bin requests
  output logic         request_valid,
  input  logic         request_ready,
  output logic [2:0]   request_kind,
  output logic [6:0]   request_context,
  output logic [4:0]   request_length,
  output logic [1:0]   request_then_bypass,
  output logic [3:0]   request_tail,
  input  logic         response_valid,
  input  logic         response_bin,
  input  logic         response_bypass_bin,
  input  logic [17:0]  response_value,
  input  logic [17:0]  response_mvd_x,
  input  logic         response_mvd_x_negative,
  input  logic [17:0]  response_mvd_y,
  input  logic         response_mvd_y_negative,
  input  logic         busy,

  // hand-off
  input  logic [43:0]  decoder_state,
  output logic         load_state,
  output logic [43:0]  load_state_value,
  output logic         send,
  output logic [43:0]  send_state,
  input  logic         send_ready,
  input  logic         returned_valid,
  input  logic [43:0]  returned_state,
  output logic         returned_take,

  // records
  output logic         record_push,
  output logic [255:0] record_value,
  output logic [2:0]   record_beats,
  input  logic         record_space,
  input  logic         record_empty,
  input  logic         record_idle,

  // neighbor store
  output logic         store_write,
  output logic [4:0]   store_x,
  output logic [4:0]   store_y,
  output logic [2:0]   store_log2_width,
  output logic [2:0]   store_log2_height,
  output logic [2:0]   store_cqt_depth,
  output logic         store_skip,
  output logic         store_intra,
  output logic         store_affine,
  output logic [4:0]   read_a_x,
  output logic [4:0]   read_a_y,
  input  logic [8:0]   read_a_left,
  input  logic [8:0]   read_a_above,
  input  logic         read_a_above_valid,
  output logic [4:0]   read_b_x,
  output logic [4:0]   read_b_y,
  input  logic [8:0]   read_b_left,
  input  logic [8:0]   read_b_above,
  input  logic         read_b_above_valid,
  input  logic [8:0]   root_left,
  input  logic [8:0]   root_above,
  input  logic         root_above_valid,

  // line buffer client
  output logic [15:0]  want,
  output logic [15:0]  hint,
  output logic         lb_write,
  output logic [10:0]  lb_write_column,
  output logic [5:0]   lb_write_count,
  output logic [31:0]  lb_write_entry,
  input  logic         lb_write_space,
  input  logic         lb_write_space_next,
  output logic         ctu_close,
  input  logic         close_space,
  output logic         above_available,
  output logic         next_exists,
  output logic [5:0]   words_per_ctu
);

  // states and syntax elements
  localparam logic [5:0] E_IDLE = 6'd0;
  localparam logic [5:0] E_NEXT = 6'd1;
  localparam logic [5:0] E_NODE = 6'd2;
  localparam logic [5:0] E_LEAF = 6'd3;
  localparam logic [5:0] E_HANDOFF = 6'd4;
  localparam logic [5:0] E_RETURN = 6'd5;
  localparam logic [5:0] E_CTU_END = 6'd6;
  localparam logic [5:0] E_SNAPSHOT = 6'd7;
  localparam logic [5:0] E_CTU_NEXT = 6'd8;
  localparam logic [5:0] E_CTU_START = 6'd9;
  localparam logic [5:0] E_ROOT = 6'd10;
  localparam logic [5:0] E_TERMINATE = 6'd11;
  localparam logic [5:0] E_ROW_END = 6'd12;
  localparam logic [5:0] E_SPLIT_CU = 6'd16;
  localparam logic [5:0] E_SPLIT_QT = 6'd17;
  localparam logic [5:0] E_MTT_VER = 6'd18;
  localparam logic [5:0] E_MTT_BIN = 6'd19;
  localparam logic [5:0] E_NON_INTER = 6'd20;
  localparam logic [5:0] E_SKIP = 6'd21;
  localparam logic [5:0] E_PRED = 6'd22;
  localparam logic [5:0] E_GMERGE = 6'd23;
  localparam logic [5:0] E_SB_FLAG = 6'd24;
  localparam logic [5:0] E_SB_IDX = 6'd25;
  localparam logic [5:0] E_REG_MERGE = 6'd26;
  localparam logic [5:0] E_MMVD_FLAG = 6'd27;
  localparam logic [5:0] E_MMVD_CAND = 6'd28;
  localparam logic [5:0] E_MMVD_DIST = 6'd29;
  localparam logic [5:0] E_MMVD_DIR = 6'd30;
  localparam logic [5:0] E_MERGE_IDX = 6'd31;
  localparam logic [5:0] E_CIIP = 6'd32;
  localparam logic [5:0] E_GPM_PART = 6'd33;
  localparam logic [5:0] E_GPM_IDX0 = 6'd34;
  localparam logic [5:0] E_GPM_IDX1 = 6'd35;
  localparam logic [5:0] E_IDC0 = 6'd36;
  localparam logic [5:0] E_IDC1 = 6'd37;
  localparam logic [5:0] E_AFFINE = 6'd38;
  localparam logic [5:0] E_AFF_TYPE = 6'd39;
  localparam logic [5:0] E_SMVD = 6'd40;
  localparam logic [5:0] E_REF0 = 6'd41;
  localparam logic [5:0] E_REF1 = 6'd42;
  localparam logic [5:0] E_G0X = 6'd43;
  localparam logic [5:0] E_G0Y = 6'd44;
  localparam logic [5:0] E_G1X = 6'd45;
  localparam logic [5:0] E_G1Y = 6'd46;
  localparam logic [5:0] E_MVP = 6'd51;
  localparam logic [5:0] E_AMVR = 6'd52;
  localparam logic [5:0] E_AMVR_P0 = 6'd53;
  localparam logic [5:0] E_AMVR_P1 = 6'd54;
  localparam logic [5:0] E_BCW = 6'd55;
  localparam logic [5:0] E_CODED = 6'd56;
  localparam logic [5:0] E_TR_REST = 6'd57;

  // request kinds
  localparam logic [2:0] K_REGULAR = 3'd0;
  localparam logic [2:0] K_TERMINATE = 3'd1;
  localparam logic [2:0] K_FIXED = 3'd2;
  localparam logic [2:0] K_UNARY = 3'd3;

  // parts of an MVD tail: x magnitude, x sign, y magnitude, y sign
  localparam logic [3:0] TAIL_X_MAGNITUDE = 4'b0001;
  localparam logic [3:0] TAIL_X_SIGN = 4'b0010;
  localparam logic [3:0] TAIL_Y_SIGN = 4'b1000;

  // context_index bases
  localparam logic [6:0] C_SPLIT_CU = 7'd0;
  localparam logic [6:0] C_SPLIT_QT = 7'd9;
  localparam logic [6:0] C_MTT_VER = 7'd15;
  localparam logic [6:0] C_MTT_BIN = 7'd20;
  localparam logic [6:0] C_NON_INTER = 7'd24;
  localparam logic [6:0] C_SKIP = 7'd26;
  localparam logic [6:0] C_PRED = 7'd29;
  localparam logic [6:0] C_GMERGE = 7'd31;
  localparam logic [6:0] C_REG_MERGE = 7'd32;
  localparam logic [6:0] C_MMVD_FLAG = 7'd34;
  localparam logic [6:0] C_MMVD_CAND = 7'd35;
  localparam logic [6:0] C_MMVD_DIST = 7'd36;
  localparam logic [6:0] C_CIIP = 7'd37;
  localparam logic [6:0] C_SB_FLAG = 7'd38;
  localparam logic [6:0] C_SB_IDX = 7'd41;
  localparam logic [6:0] C_MERGE_IDX = 7'd42;
  localparam logic [6:0] C_IDC = 7'd43;
  localparam logic [6:0] C_AFFINE = 7'd49;
  localparam logic [6:0] C_AFF_TYPE = 7'd52;
  localparam logic [6:0] C_SMVD = 7'd53;
  localparam logic [6:0] C_REF = 7'd54;
  localparam logic [6:0] C_MVP = 7'd56;
  localparam logic [6:0] C_AMVR = 7'd57;
  localparam logic [6:0] C_AMVR_P = 7'd59;
  localparam logic [6:0] C_BCW = 7'd62;
  localparam logic [6:0] C_GREATER0 = 7'd63;
  localparam logic [6:0] C_GREATER1 = 7'd64;
  localparam logic [6:0] C_CODED = 7'd65;

  // splits, mode types, prediction directions
  localparam logic [2:0] SPLIT_NONE = 3'd0;
  localparam logic [2:0] SPLIT_QT = 3'd1;
  localparam logic [2:0] SPLIT_BT_VER = 3'd2;
  localparam logic [2:0] SPLIT_BT_HOR = 3'd3;
  localparam logic [2:0] SPLIT_TT_VER = 3'd4;
  localparam logic [2:0] SPLIT_TT_HOR = 3'd5;
  localparam logic [1:0] MODE_ALL = 2'd0;
  localparam logic [1:0] MODE_INTER = 2'd1;
  localparam logic [1:0] MODE_INTRA = 2'd2;
  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  // record kinds
  localparam logic [3:0] KIND_INTRA = 4'd0;
  localparam logic [3:0] KIND_CHROMA = 4'd1;
  localparam logic [3:0] KIND_MERGE = 4'd2;
  localparam logic [3:0] KIND_MMVD = 4'd3;
  localparam logic [3:0] KIND_CIIP = 4'd4;
  localparam logic [3:0] KIND_GPM = 4'd5;
  localparam logic [3:0] KIND_SUBBLOCK = 4'd6;
  localparam logic [3:0] KIND_AMVP = 4'd7;
  localparam logic [3:0] KIND_SMVD = 4'd8;
  localparam logic [3:0] KIND_AFFINE4 = 4'd9;
  localparam logic [3:0] KIND_AFFINE6 = 4'd10;

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] lw;
    logic [2:0] lh;
    logic [2:0] cqt;
    logic [3:0] mtt;
    logic [2:0] doff;
    logic [1:0] mode;
  } node_t;

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] lw;
    logic [2:0] lh;
    logic [2:0] cqt;
    logic [3:0] mtt;
    logic [2:0] doff;
    logic [2:0] split;
    logic [1:0] mode;
    logic [1:0] next_index;
    logic [2:0] exist;
    logic       chroma;
    logic       chroma_only;
  } frame_t;

  typedef struct packed {
    logic [5:0] element;
    logic       request;
    logic [2:0] kind;
    logic [6:0] context_index;
    logic [4:0] length;
    logic [1:0] then_bypass;
    logic [3:0] tail;
    logic       cu_end;
    logic       handoff;
    logic       enter_child;
    logic       enter_next;
    logic       enter_root;
    logic       leaf_start;
    logic       virtual_bin;
    logic [2:0] split;
    logic [1:0] mode;
    logic [2:0] tr_field;
  } step_t;

  // fields of a TR code whose bypass tail is decoded by E_TR_REST
  localparam logic [2:0] TR_SB_IDX = 3'd0;
  localparam logic [2:0] TR_MERGE_IDX = 3'd1;
  localparam logic [2:0] TR_MMVD_DIST = 3'd2;
  localparam logic [2:0] TR_GPM_IDX0 = 3'd3;
  localparam logic [2:0] TR_GPM_IDX1 = 3'd4;
  localparam logic [2:0] TR_BCW = 3'd5;
  localparam logic [2:0] TR_REF = 3'd6;

  // configuration
  logic        sao_alf;
  logic [13:0] pic_width;
  logic [13:0] pic_height;
  logic [2:0]  ctu_log2;
  logic [7:0]  ctu_row;
  logic [1:0]  chroma_format;
  logic [2:0]  min_cb_log2;
  logic [2:0]  min_qt_log2;
  logic [3:0]  max_mtt_depth;
  logic [2:0]  max_bt_log2;
  logic [2:0]  max_tt_log2;
  logic [2:0]  max_merge;
  logic [2:0]  max_subblock;
  logic [2:0]  max_gpm;
  logic [3:0]  num_ref_l0;
  logic [3:0]  num_ref_l1;
  logic        mmvd_enable;
  logic        ciip_enable;
  logic        gpm_enable;
  logic        affine_enable;
  logic        affine_6param;
  logic        amvr_enable;
  logic        affine_amvr;
  logic        smvd_allowed;
  logic        mvd_l1_zero;
  logic        bcw_allowed;
  logic        no_backward_pred;
  logic        slice_b;
  logic        slice_i;
  logic [5:0]  columns_per_ctu;
  logic [8:0]  ctu_count;

  // row fields, registered so that no per-cycle path starts at a decode of the configuration
  always_ff @(posedge clk) begin
    sao_alf <= row_config[10] || row_config[11];
    pic_width <= row_config[25:12];
    pic_height <= row_config[39:26];
    ctu_log2 <= 3'd5 + {1'b0, row_config[41:40]};
    ctu_row <= row_config[49:42];
    chroma_format <= row_config[51:50];
    min_cb_log2 <= row_config[54:52];
    min_qt_log2 <= row_config[57:55];
    max_mtt_depth <= row_config[61:58];
    max_bt_log2 <= row_config[66:64];
    max_tt_log2 <= row_config[69:67];
    max_merge <= row_config[73:71];
    max_subblock <= row_config[76:74];
    max_gpm <= row_config[79:77];
    num_ref_l0 <= row_config[83:80];
    num_ref_l1 <= row_config[87:84];
    mmvd_enable <= row_config[88];
    ciip_enable <= row_config[89];
    gpm_enable <= row_config[90];
    affine_enable <= row_config[91];
    affine_6param <= row_config[92];
    amvr_enable <= row_config[93];
    affine_amvr <= row_config[94];
    smvd_allowed <= row_config[95];
    mvd_l1_zero <= row_config[96];
    no_backward_pred <= row_config[98];
    slice_b <= (row_config[1:0] == 2'd0);
    slice_i <= (row_config[1:0] == 2'd2);
    columns_per_ctu <= 6'd1 << (ctu_log2 - 3'd2);
    words_per_ctu <= 6'd1 << (ctu_log2 - 3'd3);
    ctu_count <= 9'((({1'b0, pic_width} + (15'd1 << ctu_log2) - 15'd1)) >> ctu_log2);
    above_available <= (row_config[49:42] != 8'd0) && !row_config[9];
  end

  // main registers
  logic [5:0]   element;
  logic         req_valid;
  logic [2:0]   req_kind;
  logic [6:0]   req_context;
  logic [4:0]   req_length;
  logic [1:0]   req_then_bypass;
  logic [3:0]   req_tail;
  logic         issue_ok;
  logic         virtual_pending;
  logic [2:0]   tr_field;

  logic         inflight_valid;
  logic [5:0]   inflight_element;
  logic [1:0]   inflight_then_bypass;
  logic         inflight_regular;
  logic         inflight_tail;
  logic [2:0]   inflight_tr_field;
  logic         inflight_cu_end;
  logic         inflight_handoff;

  node_t        node;
  logic [4:0]   node_allow;
  logic         node_inside;
  logic [2:0]   pending_split;
  logic         pending_vertical;

  frame_t       stack [12];
  logic [3:0]   stack_depth;
  logic [12:0]  depth_onehot;
  logic         stack_changed;
  frame_t       top;

  logic [8:0]   ctu_x;
  logic [8:0]   right_edge;
  logic [8:0]   next_right_edge;
  logic [8:0]   bottom_edge;
  logic [10:0]  column_base;

  // current coding unit (kept until the next one starts, then written to the store)
  logic         cu_valid;
  logic [4:0]   cu_x;
  logic [4:0]   cu_y;
  logic [2:0]   cu_lw;
  logic [2:0]   cu_lh;
  logic [2:0]   cu_cqt;
  logic         cu_skip;
  logic         cu_intra;
  logic         cu_affine;
  logic         cu_init_pending;
  logic [255:0] record;
  logic         handoff_record;
  logic         handoff_root;

  // inter decoding state
  logic [1:0]   cu_idc;
  logic         cu_affine_flag;
  logic         cu_affine_type;
  logic         cu_smvd;
  logic         cu_merge_skip;
  logic         cu_list;
  logic [1:0]   cu_point;
  logic [2:0]   mvd_count;
  logic         mvd_nonzero;
  logic         g0x;
  logic         g0y;
  logic         g1x;
  logic [17:0]  mvd_x_abs;
  logic [17:0]  mvd_y_abs;
  logic         mvd_x_neg;
  logic         mvd_y_neg;

  // top frame kept in its own register beside the stack, so the split rules start at a flop
  frame_t       below_top;

  always_comb begin
    below_top = '0;
    for (int k = 0; k < 11; k++)
      below_top = below_top | (stack[k] & {$bits(frame_t){depth_onehot[k + 2]}});
  end

  // neighbour reads with the current CU forwarded (it reaches the store only when the next CU starts)
  logic [5:0] cu_right;
  logic [5:0] cu_bottom;

  always_comb begin
    cu_right = {1'b0, cu_x} + (6'd1 << (cu_lw - 3'd2));
    cu_bottom = {1'b0, cu_y} + (6'd1 << (cu_lh - 3'd2));
  end

  function automatic logic [8:0] forward_left(input logic [4:0] x, input logic [4:0] y, input logic [8:0] stored,
                                              input logic skip_now);
    if (cu_valid && cu_right == {1'b0, x} && y >= cu_y && {1'b0, y} < cu_bottom)
      return {cu_affine, cu_intra, skip_now, cu_cqt, cu_lh};
    return stored;
  endfunction

  function automatic logic [8:0] forward_above(input logic [4:0] x, input logic [4:0] y, input logic [8:0] stored,
                                               input logic skip_now);
    if (cu_valid && cu_bottom == {1'b0, y} && x >= cu_x && {1'b0, x} < cu_right)
      return {cu_affine, cu_intra, skip_now, cu_cqt, cu_lw};
    return stored;
  endfunction

  // neighbours of the current node
  logic [8:0] node_left;
  logic [8:0] node_above;
  logic       node_left_available;
  logic       node_above_available;
  logic       node_above_ready;

  assign read_a_x = node.x;
  assign read_a_y = node.y;

  always_comb begin
    node_left = forward_left(node.x, node.y, read_a_left, cu_skip);
    node_above = forward_above(node.x, node.y, read_a_above, cu_skip);
    node_left_available = (node.x != 5'd0) || (ctu_x != 9'd0);
    node_above_available = (node.y != 5'd0) || above_available;
    node_above_ready = !node_above_available || read_a_above_valid;
  end

  // neighbour terms: entry {affine, intra, skip, cqt[2:0], log2 size[2:0]}
  function automatic logic [1:0] flag_terms(input logic [8:0] left, input logic left_available, input logic [8:0] above,
                                            input logic above_available_now, input int bit_index);
    return {1'b0, left_available && left[bit_index]} + {1'b0, above_available_now && above[bit_index]};
  endfunction

  function automatic logic [6:0] split_cu_context(input logic [4:0] allow, input logic [2:0] lw, input logic [2:0] lh,
                                                  input logic [8:0] left, input logic left_available,
                                                  input logic [8:0] above, input logic above_available_now);
    logic [2:0] count;
    logic [1:0] set;
    logic [1:0] terms;
    count = {2'b0, allow[3]} + {2'b0, allow[2]} + {2'b0, allow[1]} + {2'b0, allow[0]} + {1'b0, allow[4], 1'b0};
    set = (count >= 3'd5) ? 2'd2 : 2'((count - 3'd1) >> 1);
    terms = {1'b0, left_available && (left[2:0] < lh)} + {1'b0, above_available_now && (above[2:0] < lw)};
    return C_SPLIT_CU + {5'b0, terms} + {4'b0, set, 1'b0} + {5'b0, set};
  endfunction

  function automatic logic skip_coded(input logic [2:0] lw, input logic [2:0] lh, input logic [1:0] mode);
    return !slice_i && !(lw == 3'd2 && lh == 3'd2) && (mode != MODE_INTRA);
  endfunction

  function automatic logic [1:0] mode_type_condition(input logic [2:0] lw, input logic [2:0] lh, input logic [1:0] mode,
                                                     input logic [2:0] split);
    logic [3:0] area;
    logic       bt;
    logic       tt;
    area = {1'b0, lw} + {1'b0, lh};
    bt = (split == SPLIT_BT_VER) || (split == SPLIT_BT_HOR);
    tt = (split == SPLIT_TT_VER) || (split == SPLIT_TT_HOR);
    if (mode != MODE_ALL || chroma_format == 2'd0 || chroma_format == 2'd3)
      return 2'd0;
    if ((area == 4'd6 && (split == SPLIT_QT || tt)) || (area == 4'd5 && bt))
      return 2'd1;
    if ((area == 4'd6 && bt && chroma_format == 2'd1) || (area == 4'd7 && tt && chroma_format == 2'd1)
        || (lw == 3'd3 && split == SPLIT_BT_VER) || (lw == 3'd4 && split == SPLIT_TT_VER))
      return slice_i ? 2'd1 : 2'd2;
    return 2'd0;
  endfunction

  function automatic logic [2:0] mtt_split(input logic vertical, input logic binary);
    case ({vertical, binary})
      2'b00: return SPLIT_TT_HOR;
      2'b01: return SPLIT_BT_HOR;
      2'b10: return SPLIT_TT_VER;
      default: return SPLIT_BT_VER;
    endcase
  endfunction

  // step helpers
  function automatic step_t step_request(input logic [5:0] next_element, input logic [2:0] kind, input logic [6:0] context_index,
                                         input logic [4:0] length, input logic [1:0] then_bypass);
    step_t step;
    step = '0;
    step.element = next_element;
    step.request = 1'b1;
    step.kind = kind;
    step.context_index = context_index;
    step.length = length;
    step.then_bypass = then_bypass;
    return step;
  endfunction

  function automatic step_t step_state(input logic [5:0] next_element);
    step_t step;
    step = '0;
    step.element = next_element;
    return step;
  endfunction

  // intra leaf without bins goes straight to its hand-off
  function automatic step_t intra_leaf_step();
    step_t step;
    step = step_state(E_HANDOFF);
    step.leaf_start = 1'b1;
    step.cu_end = 1'b1;
    step.handoff = 1'b1;
    return step;
  endfunction

  // TR code with one context_index-coded bin; the second bin rides on the first as a bypass bin
  function automatic step_t step_tr(input logic [5:0] next_element, input logic [6:0] context_index, input logic [3:0] c_max);
    return step_request(next_element, K_REGULAR, context_index, 5'd0, (c_max >= 4'd2) ? 2'b10 : 2'b00);
  endfunction

  // abs_mvd_greater1_flag of the last nonzero component, which carries the signs and magnitudes of
  // the mvd_coding call as a tail decoded from its cycle B on
  function automatic step_t step_greater1(input logic [5:0] next_element, input logic [3:0] tail);
    step_t step;
    step = step_request(next_element, K_REGULAR, C_GREATER1, 5'd0, (tail != 4'd0) ? 2'b11 : 2'b00);
    step.tail = tail;
    return step;
  endfunction

  // coding tree: what follows split_cu_flag = 1, split_qt_flag = 0 and a known direction
  logic        node_mtt_any;
  logic        node_hor;
  logic        node_ver;
  logic [6:0]  split_qt_context;
  logic [6:0]  mtt_ver_context;
  logic [6:0]  non_inter_context;
  logic [6:0]  skip_context_node;
  logic [6:0]  pred_context;
  logic [6:0]  affine_context;

  always_comb begin
    logic [1:0] terms;
    logic [3:0] above_ratio;
    logic [3:0] left_ratio;
    logic [1:0] vertical_count;
    logic [1:0] horizontal_count;
    node_mtt_any = |node_allow[3:0];
    node_hor = node_allow[2] || node_allow[0];
    node_ver = node_allow[3] || node_allow[1];

    terms = {1'b0, node_left_available && (node_left[5:3] > node.cqt)}
            + {1'b0, node_above_available && (node_above[5:3] > node.cqt)};
    split_qt_context = C_SPLIT_QT + {5'b0, terms} + ((node.cqt >= 3'd2) ? 7'd3 : 7'd0);

    vertical_count = {1'b0, node_allow[3]} + {1'b0, node_allow[1]};
    horizontal_count = {1'b0, node_allow[2]} + {1'b0, node_allow[0]};
    above_ratio = (node.lw >= node_above[2:0]) ? {1'b0, node.lw - node_above[2:0]} + 4'd1 : 4'd0;
    left_ratio = (node.lh >= node_left[2:0]) ? {1'b0, node.lh - node_left[2:0]} + 4'd1 : 4'd0;
    if (vertical_count > horizontal_count)
      mtt_ver_context = C_MTT_VER + 7'd4;
    else if (vertical_count < horizontal_count)
      mtt_ver_context = C_MTT_VER + 7'd3;
    else if (!node_left_available || !node_above_available || above_ratio == left_ratio)
      mtt_ver_context = C_MTT_VER;
    else if (above_ratio < left_ratio)
      mtt_ver_context = C_MTT_VER + 7'd1;
    else
      mtt_ver_context = C_MTT_VER + 7'd2;

    non_inter_context = C_NON_INTER + {6'b0, (node_left_available && node_left[7]) || (node_above_available && node_above[7])};
    pred_context = C_PRED + {6'b0, (node_left_available && node_left[7]) || (node_above_available && node_above[7])};
    skip_context_node = C_SKIP + {5'b0, flag_terms(node_left, node_left_available, node_above, node_above_available, 6)};
    affine_context = {5'b0, flag_terms(node_left, node_left_available, node_above, node_above_available, 8)};
  end

  // Child rules for every split type, formed from the node alone. The split value, which the
  // element decides late, only selects among them. The rules run as if the child were not inter,
  // and an inter child then loses the binary and ternary splits that its area forbids.
  localparam int SPLIT_TYPES = 6;

  node_t      split_child       [SPLIT_TYPES];
  logic [4:0] split_allow       [SPLIT_TYPES];
  logic [4:0] split_inter_clear [SPLIT_TYPES];
  logic       split_inside      [SPLIT_TYPES];
  logic       split_exists      [SPLIT_TYPES];

  for (genvar t = 0; t < SPLIT_TYPES; t++) begin : g_split
    logic [4:0] area;

    split_rules rules (
      .parent_x            (node.x),
      .parent_y            (node.y),
      .parent_log2_width   (node.lw),
      .parent_log2_height  (node.lh),
      .parent_cqt_depth    (node.cqt),
      .parent_mtt_depth    (node.mtt),
      .parent_depth_offset (node.doff),
      .split               (3'(t)),
      .index               (2'd0),
      .mode                (MODE_ALL),
      .right_edge          (right_edge),
      .bottom_edge         (bottom_edge),
      .min_cb_log2         (min_cb_log2),
      .min_qt_log2         (min_qt_log2),
      .max_bt_log2         (max_bt_log2),
      .max_tt_log2         (max_tt_log2),
      .max_mtt_depth       (max_mtt_depth),
      .child_x             (split_child[t].x),
      .child_y             (split_child[t].y),
      .child_log2_width    (split_child[t].lw),
      .child_log2_height   (split_child[t].lh),
      .child_cqt_depth     (split_child[t].cqt),
      .child_mtt_depth     (split_child[t].mtt),
      .child_depth_offset  (split_child[t].doff),
      .allow               (split_allow[t]),
      .in_picture          (split_inside[t]),
      .exists              (split_exists[t])
    );
    assign split_child[t].mode = MODE_ALL;

    assign area = {2'b0, split_child[t].lw} + {2'b0, split_child[t].lh};
    assign split_inter_clear[t] = {1'b0, area == 5'd5, area == 5'd5, area == 5'd6, area == 5'd6};
  end

  // child candidates for the two bin values (first child of the current node)
  logic [2:0] child_split [2];
  logic [1:0] child_mode [2];
  node_t      child [2];
  logic [4:0] child_allow [2];
  logic       child_inside [2];
  logic       child_exists [2];
  step_t      child_step [2];

  for (genvar b = 0; b < 2; b++) begin : g_child
    // split codes above the ternary ones act as no split
    always_comb begin
      logic [4:0] clear;
      child[b] = split_child[0];
      child_allow[b] = split_allow[0];
      child_inside[b] = split_inside[0];
      child_exists[b] = split_exists[0];
      clear = split_inter_clear[0];
      for (int t = 1; t < SPLIT_TYPES; t++) begin
        if (child_split[b] == 3'(t)) begin
          child[b] = split_child[t];
          child_allow[b] = split_allow[t];
          child_inside[b] = split_inside[t];
          child_exists[b] = split_exists[t];
          clear = split_inter_clear[t];
        end
      end
      child[b].mode = child_mode[b];
      if (child_mode[b] == MODE_INTER)
        child_allow[b] = child_allow[b] & ~clear;
    end

    // first step inside the child, or E_NODE while its above entry is missing
    always_comb begin
      if (!node_above_ready)
        child_step[b] = step_state(E_NODE);
      else if (!child_inside[b]) begin
        child_step[b] = step_state(E_SPLIT_CU);
        child_step[b].virtual_bin = 1'b1;
      end else if (|child_allow[b])
        child_step[b] = step_request(E_SPLIT_CU, K_REGULAR,
                                     split_cu_context(child_allow[b], child[b].lw, child[b].lh, node_left,
                                                      node_left_available, node_above, node_above_available),
                                     5'd0, 2'b00);
      else if (skip_coded(child[b].lw, child[b].lh, child_mode[b])) begin
        child_step[b] = step_request(E_SKIP, K_REGULAR, skip_context_node, 5'd0, 2'b00);
        child_step[b].leaf_start = 1'b1;
      end else
        child_step[b] = intra_leaf_step();
      child_step[b].enter_child = 1'b1;
      child_step[b].split = child_split[b];
      child_step[b].mode = child_mode[b];
    end
  end

  // next node from the stack, prepared one cycle ahead
  node_t      next_node;
  logic [4:0] next_allow;
  logic       next_in_picture;
  node_t      next_node_comb;
  logic [4:0] next_allow_comb;
  logic       next_in_picture_comb;
  logic       next_exists_comb;

  split_rules next_rules (
    .parent_x            (top.x),
    .parent_y            (top.y),
    .parent_log2_width   (top.lw),
    .parent_log2_height  (top.lh),
    .parent_cqt_depth    (top.cqt),
    .parent_mtt_depth    (top.mtt),
    .parent_depth_offset (top.doff),
    .split               (top.split),
    .index               (top.next_index),
    .mode                (top.mode),
    .right_edge          (right_edge),
    .bottom_edge         (bottom_edge),
    .min_cb_log2         (min_cb_log2),
    .min_qt_log2         (min_qt_log2),
    .max_bt_log2         (max_bt_log2),
    .max_tt_log2         (max_tt_log2),
    .max_mtt_depth       (max_mtt_depth),
    .child_x             (next_node_comb.x),
    .child_y             (next_node_comb.y),
    .child_log2_width    (next_node_comb.lw),
    .child_log2_height   (next_node_comb.lh),
    .child_cqt_depth     (next_node_comb.cqt),
    .child_mtt_depth     (next_node_comb.mtt),
    .child_depth_offset  (next_node_comb.doff),
    .allow               (next_allow_comb),
    .in_picture              (next_in_picture_comb),
    .exists              (next_exists_comb)
  );
  assign next_node_comb.mode = top.mode;

  always_ff @(posedge clk) begin
    next_node <= next_node_comb;
    next_allow <= next_allow_comb;
    next_in_picture <= next_in_picture_comb;
  end

  assign read_b_x = next_node.x;
  assign read_b_y = next_node.y;

  // root of the next CTU, one cycle behind its right edge
  logic [4:0]  root_allow_ahead;
  logic        root_inside_ahead;
  logic        root_exists;
  node_t       root_node_unused;
  logic [4:0]  next_root_allow;
  logic        next_root_inside;
  logic [4:0]  root_allow;
  logic        root_inside;

  split_rules root_rules (
    .parent_x            (5'd0),
    .parent_y            (5'd0),
    .parent_log2_width   (ctu_log2),
    .parent_log2_height  (ctu_log2),
    .parent_cqt_depth    (3'd0),
    .parent_mtt_depth    (4'd0),
    .parent_depth_offset (3'd0),
    .split               (SPLIT_NONE),
    .index               (2'd0),
    .mode                (MODE_ALL),
    .right_edge          (next_right_edge),
    .bottom_edge         (bottom_edge),
    .min_cb_log2         (min_cb_log2),
    .min_qt_log2         (min_qt_log2),
    .max_bt_log2         (max_bt_log2),
    .max_tt_log2         (max_tt_log2),
    .max_mtt_depth       (max_mtt_depth),
    .child_x             (root_node_unused.x),
    .child_y             (root_node_unused.y),
    .child_log2_width    (root_node_unused.lw),
    .child_log2_height   (root_node_unused.lh),
    .child_cqt_depth     (root_node_unused.cqt),
    .child_mtt_depth     (root_node_unused.mtt),
    .child_depth_offset  (root_node_unused.doff),
    .allow               (root_allow_ahead),
    .in_picture          (root_inside_ahead),
    .exists              (root_exists)
  );
  assign root_node_unused.mode = MODE_ALL;

  always_ff @(posedge clk) begin
    next_root_allow <= root_allow_ahead;
    next_root_inside <= root_inside_ahead;
    if (advance) begin
      root_allow <= next_root_allow;
      root_inside <= next_root_inside;
    end
  end

  // A CTU whose root is inside the picture starts straight from the last bin of the one before.
  // The flush of the last CU, the close and the advance follow in the root's first cycle, so
  // only registered conditions that nothing else can clear in between are used here.
  logic       ctu_change;
  logic       root_static;
  logic [2:0] root_left_height;
  logic [6:0] root_context;
  logic       root_fast;

  // terms that change only at an advance, settled before the first CU of the new CTU can end
  always_ff @(posedge clk) begin
    root_static <= (ctu_x != 9'd0) && next_exists && !sao_alf && root_inside_ahead && (|root_allow_ahead);
  end

  always_comb begin
    root_left_height = (cu_valid && cu_y == 5'd0) ? cu_lh : root_left[2:0];
    root_context = split_cu_context(next_root_allow, ctu_log2, ctu_log2, {6'b0, root_left_height}, 1'b1,
                                    root_above, above_available);
    root_fast = root_static && !stack_changed && (stack_depth == 4'd0) && !cu_init_pending && !ctu_change
                && next_allowed && lb_write_space && close_space && (!above_available || root_above_valid);
  end

  // first step of the next node when the current CU ends
  logic [8:0] next_left;
  logic [8:0] next_above;
  logic       next_left_available;
  logic       next_above_available;
  step_t      next_step;
  logic       next_ready;
  logic       next_fast;
  logic       next_word_late;

  always_comb begin
    logic skip_now;
    skip_now = cu_skip || (element == E_SKIP);
    next_left = forward_left(next_node.x, next_node.y, read_b_left, skip_now);
    next_above = forward_above(next_node.x, next_node.y, read_b_above, skip_now);
    next_left_available = (next_node.x != 5'd0) || (ctu_x != 9'd0);
    next_above_available = (next_node.y != 5'd0) || above_available;
    next_ready = !stack_changed && (stack_depth != 4'd0) && !top.chroma_only && !cu_init_pending
                 && (!next_above_available || read_b_above_valid);
    next_fast = next_ready && next_in_picture;
    next_word_late = !stack_changed && (stack_depth != 4'd0) && !top.chroma_only && !cu_init_pending
                     && next_above_available && !read_b_above_valid
                     && (!next_in_picture || (|next_allow) || skip_coded(next_node.lw, next_node.lh, next_node.mode));
    next_step = step_state(E_NEXT);
    if (next_fast && (|next_allow)) begin
      next_step = step_request(E_SPLIT_CU, K_REGULAR,
                               split_cu_context(next_allow, next_node.lw, next_node.lh, next_left, next_left_available,
                                                next_above, next_above_available),
                               5'd0, 2'b00);
      next_step.enter_next = 1'b1;
    end else if (next_fast && skip_coded(next_node.lw, next_node.lh, next_node.mode)) begin
      next_step = step_request(E_SKIP, K_REGULAR,
                               C_SKIP + {5'b0, flag_terms(next_left, next_left_available, next_above, next_above_available, 6)},
                               5'd0, 2'b00);
      next_step.enter_next = 1'b1;
      next_step.leaf_start = 1'b1;
    end else if (next_ready && !next_in_picture) begin
      next_step = step_state(E_SPLIT_CU);
      next_step.enter_next = 1'b1;
      next_step.virtual_bin = 1'b1;
    end else if (root_fast) begin
      next_step = step_request(E_SPLIT_CU, K_REGULAR, root_context, 5'd0, 2'b00);
      next_step.enter_root = 1'b1;
    end
  end

  // CU syntax continuations
  logic [3:0] cu_area;
  logic       ciip_available;
  logic       gpm_available;
  logic       regular_merge_coded;

  always_comb begin
    cu_area = {1'b0, node.lw} + {1'b0, node.lh};
    ciip_available = ciip_enable && !cu_merge_skip && (cu_area >= 4'd6);
    gpm_available = gpm_enable && slice_b && (node.lw >= 3'd3) && (node.lh >= 3'd3)
                    && ({1'b0, node.lw} < {1'b0, node.lh} + 4'd3) && ({1'b0, node.lh} < {1'b0, node.lw} + 4'd3);
    regular_merge_coded = (node.lw < 3'd7) && (node.lh < 3'd7) && (ciip_available || gpm_available);
  end

  function automatic step_t cu_finish(input logic handoff);
    step_t step;
    if (handoff)
      step = step_state(E_HANDOFF);
    else
      step = next_step;
    step.cu_end = 1'b1;
    step.handoff = handoff;
    return step;
  endfunction

  function automatic step_t merge_end();
    return cu_finish(!cu_merge_skip);
  endfunction

  function automatic step_t merge_idx_start();
    if (max_merge > 3'd1)
      return step_tr(E_MERGE_IDX, C_MERGE_IDX, max_merge - 3'd1);
    return merge_end();
  endfunction

  function automatic step_t gpm_idx1_start();
    if (max_gpm > 3'd2)
      return step_tr(E_GPM_IDX1, C_MERGE_IDX, max_gpm - 3'd2);
    return merge_end();
  endfunction

  function automatic step_t after_ciip(input logic ciip);
    if (ciip)
      return merge_idx_start();
    return step_request(E_GPM_PART, K_FIXED, 7'd0, 5'd6, 2'b00);
  endfunction

  function automatic step_t after_regular_merge(input logic regular);
    if (regular) begin
      if (mmvd_enable)
        return step_request(E_MMVD_FLAG, K_REGULAR, C_MMVD_FLAG, 5'd0, 2'b00);
      return merge_idx_start();
    end
    if (ciip_available && gpm_available)
      return step_request(E_CIIP, K_REGULAR, C_CIIP, 5'd0, 2'b00);
    return after_ciip(ciip_available);
  endfunction

  function automatic step_t after_subblock_flag(input logic subblock);
    if (subblock) begin
      if (max_subblock > 3'd1)
        return step_tr(E_SB_IDX, C_SB_IDX, max_subblock - 3'd1);
      return merge_end();
    end
    if (regular_merge_coded)
      return step_request(E_REG_MERGE, K_REGULAR, C_REG_MERGE + {6'b0, !cu_merge_skip}, 5'd0, 2'b00);
    return after_regular_merge(1'b1);
  endfunction

  function automatic step_t merge_start();
    if ((max_subblock != 3'd0) && (node.lw >= 3'd3) && (node.lh >= 3'd3))
      return step_request(E_SB_FLAG, K_REGULAR, C_SB_FLAG + affine_context, 5'd0, 2'b00);
    return after_subblock_flag(1'b0);
  endfunction

  // merge_start with cu_skip_flag just decided (cu_merge_skip is not yet registered)
  function automatic step_t merge_start_skip(input logic skip);
    logic ciip_now;
    logic regular_coded_now;
    if ((max_subblock != 3'd0) && (node.lw >= 3'd3) && (node.lh >= 3'd3))
      return step_request(E_SB_FLAG, K_REGULAR, C_SB_FLAG + affine_context, 5'd0, 2'b00);
    ciip_now = ciip_enable && !skip && (cu_area >= 4'd6);
    regular_coded_now = (node.lw < 3'd7) && (node.lh < 3'd7) && (ciip_now || gpm_available);
    if (regular_coded_now)
      return step_request(E_REG_MERGE, K_REGULAR, C_REG_MERGE + {6'b0, !skip}, 5'd0, 2'b00);
    if (mmvd_enable)
      return step_request(E_MMVD_FLAG, K_REGULAR, C_MMVD_FLAG, 5'd0, 2'b00);
    if (max_merge > 3'd1)
      return step_tr(E_MERGE_IDX, C_MERGE_IDX, max_merge - 3'd1);
    return cu_finish(!skip);
  endfunction

  // AMVP continuations
  function automatic step_t after_lists(input logic affine);
    if (mvd_nonzero && ((amvr_enable && !affine) || (affine_amvr && affine)))
      return step_request(E_AMVR, K_REGULAR, C_AMVR + {6'b0, affine}, 5'd0, 2'b00);
    if (bcw_allowed && cu_idc == PRED_BI && cu_area >= 4'd8)
      return step_tr(E_BCW, C_BCW, no_backward_pred ? 4'd4 : 4'd2);
    return step_request(E_CODED, K_REGULAR, C_CODED, 5'd0, 2'b00);
  endfunction

  function automatic step_t after_amvr();
    if (bcw_allowed && cu_idc == PRED_BI && cu_area >= 4'd8)
      return step_tr(E_BCW, C_BCW, no_backward_pred ? 4'd4 : 4'd2);
    return step_request(E_CODED, K_REGULAR, C_CODED, 5'd0, 2'b00);
  endfunction

  function automatic step_t mvd_start();
    return step_request(E_G0X, K_REGULAR, C_GREATER0, 5'd0, 2'b00);
  endfunction

  function automatic step_t mvp_step();
    return step_request(E_MVP, K_REGULAR, C_MVP, 5'd0, 2'b00);
  endfunction

  // list 1 after its ref_idx: no mvd with mvd_l1_zero and PRED_BI, and the first one skipped with SMVD
  function automatic step_t list1_mvds(input logic [1:0] idc, input logic smvd, input logic [1:0] points);
    if (mvd_l1_zero && idc == PRED_BI)
      return mvp_step();
    if (smvd && points == 2'd1)
      return mvp_step();
    return mvd_start();
  endfunction

  function automatic step_t list_start(input logic list, input logic [1:0] idc, input logic smvd, input logic [1:0] points);
    logic [3:0] count;
    count = list ? num_ref_l1 : num_ref_l0;
    if (count > 4'd1 && !smvd)
      return step_request(E_REF0, K_REGULAR, C_REF, 5'd0, 2'b00);
    if (list)
      return list1_mvds(idc, smvd, points);
    return mvd_start();
  endfunction

  function automatic step_t lists_start(input logic [1:0] idc, input logic smvd, input logic [1:0] points);
    if (idc != PRED_L1)
      return list_start(1'b0, idc, smvd, points);
    return list_start(1'b1, idc, smvd, points);
  endfunction

  function automatic step_t after_type(input logic [1:0] idc, input logic affine, input logic affine_type);
    if (smvd_allowed && idc == PRED_BI && !affine)
      return step_request(E_SMVD, K_REGULAR, C_SMVD, 5'd0, 2'b00);
    return lists_start(idc, 1'b0, 2'd1 + {1'b0, affine} + {1'b0, affine_type});
  endfunction

  function automatic step_t after_affine(input logic [1:0] idc, input logic affine);
    if (affine && affine_6param)
      return step_request(E_AFF_TYPE, K_REGULAR, C_AFF_TYPE, 5'd0, 2'b00);
    return after_type(idc, affine, 1'b0);
  endfunction

  function automatic step_t after_idc(input logic [1:0] idc);
    if (affine_enable && node.lw >= 3'd4 && node.lh >= 3'd4)
      return step_request(E_AFFINE, K_REGULAR, C_AFFINE + affine_context, 5'd0, 2'b00);
    return after_affine(idc, 1'b0);
  endfunction

  function automatic step_t amvp_start();
    if (slice_b && cu_area > 4'd5)
      return step_request(E_IDC0, K_REGULAR, C_IDC + 7'd7 - {3'b0, 4'((5'd1 + {1'b0, cu_area}) >> 1)}, 5'd0, 2'b00);
    if (slice_b)
      return step_request(E_IDC1, K_REGULAR, C_IDC + 7'd5, 5'd0, 2'b00);
    return after_idc(PRED_L0);
  endfunction

  // end of one mvd_coding call
  logic [1:0] cu_points;

  always_comb begin
    cu_points = 2'd1 + {1'b0, cu_affine_flag} + {1'b0, cu_affine_type};
  end

  function automatic step_t mvd_end();
    if (cu_point + 2'd1 < cu_points)
      return mvd_start();
    return mvp_step();
  endfunction

  function automatic step_t after_mvp();
    if (!cu_list && cu_idc == PRED_BI)
      return list_start(1'b1, cu_idc, cu_smvd, cu_points);
    return after_lists(cu_affine_flag);
  endfunction

  function automatic step_t after_tr_field(input logic [2:0] field);
    case (field)
      TR_SB_IDX: return merge_end();
      TR_MERGE_IDX: return merge_end();
      TR_MMVD_DIST: return step_request(E_MMVD_DIR, K_FIXED, 7'd0, 5'd2, 2'b00);
      TR_GPM_IDX0: return gpm_idx1_start();
      TR_GPM_IDX1: return merge_end();
      TR_BCW: return step_request(E_CODED, K_REGULAR, C_CODED, 5'd0, 2'b00);
      default: begin
        if (cu_list)
          return list1_mvds(cu_idc, cu_smvd, cu_points);
        return mvd_start();
      end
    endcase
  endfunction

  // TR fields: code of the field, cMax and whether bin 0 is the only context_index-coded bin
  logic [2:0] element_field;
  logic [3:0] element_c_max;

  always_comb begin
    element_field = TR_REF;
    element_c_max = 4'd0;
    case (element)
      E_SB_IDX: begin
        element_field = TR_SB_IDX;
        element_c_max = 4'(max_subblock - 3'd1);
      end
      E_MERGE_IDX: begin
        element_field = TR_MERGE_IDX;
        element_c_max = 4'(max_merge - 3'd1);
      end
      E_MMVD_DIST: begin
        element_field = TR_MMVD_DIST;
        element_c_max = 4'd7;
      end
      E_GPM_IDX0: begin
        element_field = TR_GPM_IDX0;
        element_c_max = 4'(max_gpm - 3'd1);
      end
      E_GPM_IDX1: begin
        element_field = TR_GPM_IDX1;
        element_c_max = 4'(max_gpm - 3'd2);
      end
      E_BCW: begin
        element_field = TR_BCW;
        element_c_max = no_backward_pred ? 4'd4 : 4'd2;
      end
      default: begin
        element_field = TR_REF;
        element_c_max = (cu_list ? num_ref_l1 : num_ref_l0) - 4'd2;
      end
    endcase
  end

  // split type reached for each bin value, and what it leads to: 0 another split flag, 1 child, 2 non_inter_flag
  logic [2:0] split_value [2];
  logic [1:0] split_kind [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      split_value[b] = SPLIT_NONE;
      split_kind[b] = 2'd0;
    end

    case (element)
      E_SPLIT_CU: begin
        if (!(node_allow[4] && node_mtt_any)) begin
          if (node_allow[4])
            split_value[1] = SPLIT_QT;
          else if (!(node_hor && node_ver)) begin
            if ((!node_hor && node_allow[3] && node_allow[1]) || (node_hor && node_allow[2] && node_allow[0]))
              split_value[1] = SPLIT_NONE;
            else
              split_value[1] = mtt_split(!node_hor, !node_hor ? node_allow[3] : node_allow[2]);
          end
        end
      end
      E_SPLIT_QT: begin
        split_value[1] = SPLIT_QT;
        if (!(node_hor && node_ver)) begin
          if (!((!node_hor && node_allow[3] && node_allow[1]) || (node_hor && node_allow[2] && node_allow[0])))
            split_value[0] = mtt_split(!node_hor, !node_hor ? node_allow[3] : node_allow[2]);
        end
      end
      E_MTT_VER: begin
        if (!(node_allow[2] && node_allow[0]))
          split_value[0] = mtt_split(1'b0, node_allow[2]);
        if (!(node_allow[3] && node_allow[1]))
          split_value[1] = mtt_split(1'b1, node_allow[3]);
      end
      E_MTT_BIN: begin
        split_value[0] = mtt_split(pending_vertical, 1'b0);
        split_value[1] = mtt_split(pending_vertical, 1'b1);
      end
      default: ;
    endcase

    for (int b = 0; b < 2; b++) begin
      child_split[b] = split_value[b];
      child_mode[b] = node.mode;
      if (split_value[b] != SPLIT_NONE) begin
        case (mode_type_condition(node.lw, node.lh, node.mode, split_value[b]))
          2'd1: begin
            child_mode[b] = MODE_INTRA;
            split_kind[b] = 2'd1;
          end
          2'd2: split_kind[b] = 2'd2;
          default: split_kind[b] = 2'd1;
        endcase
      end
    end
    if (element == E_NON_INTER) begin
      child_split[0] = pending_split;
      child_split[1] = pending_split;
      child_mode[0] = MODE_INTER;
      child_mode[1] = MODE_INTRA;
      split_kind[0] = 2'd1;
      split_kind[1] = 2'd1;
    end
  end

  // candidate steps: bin 0, bin 1 with bypass bin 0, bin 1 with bypass bin 1
  step_t step_candidate [3];

  always_comb begin
    logic       bin_value;
    logic       bypass_value;
    logic       b;
    logic       vertical;
    step_t      step;
    step_candidate[0] = '0;
    step_candidate[1] = '0;
    step_candidate[2] = '0;
    for (int c = 0; c < 3; c++) begin
      bin_value = (c != 0);
      bypass_value = (c == 2);
      b = bin_value;
      vertical = 1'b0;
      step = step_state(E_NEXT);
      case (element)
        // coding tree
        E_SPLIT_CU, E_SPLIT_QT, E_MTT_VER, E_MTT_BIN, E_NON_INTER: begin
          if (split_kind[b] == 2'd1)
            step = child_step[b];
          else if (split_kind[b] == 2'd2) begin
            step = step_request(E_NON_INTER, K_REGULAR, non_inter_context, 5'd0, 2'b00);
            step.split = split_value[b];
          end else if (element == E_SPLIT_CU && !bin_value) begin
            if (skip_coded(node.lw, node.lh, node.mode)) begin
              step = step_request(E_SKIP, K_REGULAR, skip_context_node, 5'd0, 2'b00);
              step.leaf_start = 1'b1;
            end else
              step = intra_leaf_step();
          end else if (element == E_SPLIT_CU && node_allow[4] && node_mtt_any)
            step = step_request(E_SPLIT_QT, K_REGULAR, split_qt_context, 5'd0, 2'b00);
          else if ((element == E_SPLIT_CU || element == E_SPLIT_QT) && node_hor && node_ver)
            step = step_request(E_MTT_VER, K_REGULAR, mtt_ver_context, 5'd0, 2'b00);
          else begin
            vertical = (element == E_MTT_VER) ? bin_value : !node_hor;
            step = step_request(E_MTT_BIN, K_REGULAR,
                                C_MTT_BIN + {5'b0, vertical, 1'b0} + {6'b0, node.mtt <= 4'd1}, 5'd0, 2'b00);
            step.split = {2'b0, vertical};
          end
        end

        // coding unit
        E_SKIP: begin
          if (bin_value)
            step = merge_start_skip(1'b1);
          else if (!slice_i && node.mode == MODE_ALL && !(node.lw == 3'd2 && node.lh == 3'd2))
            step = step_request(E_PRED, K_REGULAR, pred_context, 5'd0, 2'b00);
          else
            step = step_request(E_GMERGE, K_REGULAR, C_GMERGE, 5'd0, 2'b00);
        end
        E_PRED: begin
          if (bin_value)
            step = cu_finish(1'b1);
          else
            step = step_request(E_GMERGE, K_REGULAR, C_GMERGE, 5'd0, 2'b00);
        end
        E_GMERGE: begin
          if (bin_value)
            step = merge_start_skip(1'b0);
          else
            step = amvp_start();
        end
        E_SB_FLAG: step = after_subblock_flag(bin_value);
        E_REG_MERGE: step = after_regular_merge(bin_value);
        E_MMVD_FLAG: begin
          if (!bin_value)
            step = merge_idx_start();
          else if (max_merge > 3'd1)
            step = step_request(E_MMVD_CAND, K_REGULAR, C_MMVD_CAND, 5'd0, 2'b00);
          else
            step = step_tr(E_MMVD_DIST, C_MMVD_DIST, 4'd7);
        end
        E_MMVD_CAND: step = step_tr(E_MMVD_DIST, C_MMVD_DIST, 4'd7);
        E_MMVD_DIR: step = merge_end();
        E_CIIP: step = after_ciip(bin_value);
        E_GPM_PART: step = step_tr(E_GPM_IDX0, C_MERGE_IDX, max_gpm - 3'd1);

        // TR codes: bin 0 context_index coded, bin 1 bypass on the same request, the rest in E_TR_REST
        E_SB_IDX, E_MERGE_IDX, E_MMVD_DIST, E_GPM_IDX0, E_GPM_IDX1, E_BCW, E_REF1: begin
          if (bin_value && bypass_value && element_c_max >= 4'd3) begin
            step = step_request(E_TR_REST, K_UNARY, 7'd0, {1'b0, element_c_max - 4'd2}, 2'b00);
            step.tr_field = element_field;
          end else
            step = after_tr_field(element_field);
        end
        E_TR_REST: step = after_tr_field(tr_field);

        // AMVP
        E_IDC0: begin
          if (bin_value)
            step = after_idc(PRED_BI);
          else
            step = step_request(E_IDC1, K_REGULAR, C_IDC + 7'd5, 5'd0, 2'b00);
        end
        E_IDC1: step = after_idc(bin_value ? PRED_L1 : PRED_L0);
        E_AFFINE: step = after_affine(cu_idc, bin_value);
        E_AFF_TYPE: step = after_type(cu_idc, 1'b1, bin_value);
        E_SMVD: step = lists_start(cu_idc, bin_value, 2'd1);
        E_REF0: begin
          if (bin_value && (cu_list ? num_ref_l1 : num_ref_l0) > 4'd2)
            step = step_tr(E_REF1, C_REF + 7'd1, (cu_list ? num_ref_l1 : num_ref_l0) - 4'd2);
          else
            step = after_tr_field(TR_REF);
        end
        E_G0X: step = step_request(E_G0Y, K_REGULAR, C_GREATER0, 5'd0, 2'b00);
        E_G0Y: begin
          if (g0x)
            step = step_greater1(E_G1X, bin_value ? 4'd0 : TAIL_X_SIGN);
          else if (bin_value)
            step = step_greater1(E_G1Y, TAIL_Y_SIGN);
          else
            step = mvd_end();
        end
        E_G1X: begin
          if (g0y)
            step = step_greater1(E_G1Y, TAIL_X_SIGN | TAIL_Y_SIGN | (bin_value ? TAIL_X_MAGNITUDE : 4'd0));
          else
            step = mvd_end();
        end
        E_G1Y: step = mvd_end();
        E_MVP: step = after_mvp();
        E_AMVR: begin
          if (bin_value)
            step = step_request(E_AMVR_P0, K_REGULAR, C_AMVR_P + (cu_affine_flag ? 7'd2 : 7'd0), 5'd0, 2'b00);
          else
            step = after_amvr();
        end
        E_AMVR_P0: begin
          if (bin_value && !cu_affine_flag)
            step = step_request(E_AMVR_P1, K_REGULAR, C_AMVR_P + 7'd1, 5'd0, 2'b00);
          else
            step = after_amvr();
        end
        E_AMVR_P1: step = after_amvr();
        E_CODED: step = cu_finish(bin_value);
        E_TERMINATE: step = step_state(E_ROW_END);
        default: ;
      endcase
      step_candidate[c] = step;
    end
  end

  // Advance: regular response, accept of a request whose continuation is known without its response,
  // or an inferred bin. Bypass requests and a greater1 flag with an MVD tail advance at their accept.
  function automatic logic steps_ahead(input logic [2:0] kind_f, input logic [3:0] tail_f);
    return kind_f == K_FIXED || kind_f == K_UNARY || tail_f != 4'd0;
  endfunction

  logic  accept;
  logic  accept_ahead;
  logic  response_regular;
  logic  take_step;
  step_t chosen;
  logic  chosen_bin;
  logic  req_ahead;
  logic  bypass_tail;
  logic [2:0] chosen_select;
  logic [2:0] step_end;

  always_comb begin
    request_valid = req_valid && issue_ok;
    request_kind = req_kind;
    request_context = req_context;
    request_length = req_length;
    request_then_bypass = req_then_bypass;
    request_tail = req_tail;
    accept = request_valid && request_ready;
    accept_ahead = accept && req_ahead;
    response_regular = response_valid && inflight_valid && inflight_regular;
    chosen_bin = virtual_pending ? 1'b1 : response_bin;
    take_step = response_regular || accept_ahead || virtual_pending;

    // one-hot candidate select
    bypass_tail = response_bypass_bin && inflight_then_bypass[1];
    chosen_select[0] = !virtual_pending && (accept_ahead || !response_bin);
    chosen_select[1] = virtual_pending || (!accept_ahead && response_bin && !bypass_tail);
    chosen_select[2] = !virtual_pending && !accept_ahead && response_bin && bypass_tail;
    chosen = (step_candidate[0] & {$bits(step_t){chosen_select[0]}})
             | (step_candidate[1] & {$bits(step_t){chosen_select[1]}})
             | (step_candidate[2] & {$bits(step_t){chosen_select[2]}});
    for (int c = 0; c < 3; c++)
      step_end[c] = step_candidate[c].cu_end && !step_candidate[c].handoff;
  end

  // datapath values that responses produce
  logic [17:0] mvd_x_abs_next;
  logic [17:0] mvd_y_abs_next;
  logic        mvd_x_neg_next;
  logic        mvd_y_neg_next;
  logic        bypass_applied;
  logic [2:0]  tr_value;

  always_comb begin
    bypass_applied = inflight_then_bypass[response_bin];
    tr_value = !response_bin ? 3'd0 : (bypass_applied ? 3'd1 + {2'b0, response_bypass_bin} : 3'd1);
    mvd_x_abs_next = mvd_x_abs;
    mvd_y_abs_next = mvd_y_abs;
    mvd_x_neg_next = mvd_x_neg;
    mvd_y_neg_next = mvd_y_neg;
    if (response_valid && inflight_valid) begin
      case (inflight_element)
        E_G0X: begin
          mvd_x_abs_next = {17'b0, response_bin};
          mvd_y_abs_next = '0;
          mvd_x_neg_next = 1'b0;
          mvd_y_neg_next = 1'b0;
        end
        E_G0Y: mvd_y_abs_next = {17'b0, response_bin};
        E_G1X: begin
          if (inflight_tail) begin
            mvd_x_abs_next = response_mvd_x;
            mvd_x_neg_next = response_mvd_x_negative;
          end
        end
        E_G1Y: begin
          if (g0x && g1x)
            mvd_x_abs_next = response_mvd_x;
          if (g0x)
            mvd_x_neg_next = response_mvd_x_negative;
          mvd_y_abs_next = response_mvd_y;
          mvd_y_neg_next = response_mvd_y_negative;
        end
        default: ;
      endcase
    end
  end

  // Record and CU flags after this cycle's response. An MVD goes into the record in the cycle after
  // its last response, from the registered components, to keep the negation off the response path.
  // Every mvd_coding call is followed by a regular bin, so the record is complete before its push.
  logic [255:0] record_next;
  logic         cu_skip_next;
  logic         cu_intra_next;
  logic         cu_affine_next;
  logic         mvd_written;

  always_comb begin
    logic [17:0] x_value;
    logic [17:0] y_value;
    record_next = record;
    cu_skip_next = cu_skip;
    cu_intra_next = cu_intra;
    cu_affine_next = cu_affine;
    x_value = mvd_x_neg ? 18'd0 - mvd_x_abs : mvd_x_abs;
    y_value = mvd_y_neg ? 18'd0 - mvd_y_abs : mvd_y_abs;
    for (int slot = 0; slot < 6; slot++) begin
      if (mvd_written && mvd_count == 3'(slot + 1))
        record_next[40 + 36 * slot +: 36] = {y_value, x_value};
    end
    if (response_valid && inflight_valid) begin
      case (inflight_element)
        E_SKIP: begin
          record_next[20] = response_bin;
          cu_skip_next = response_bin;
          if (response_bin)
            record_next[19:16] = KIND_MERGE;
        end
        E_PRED: cu_intra_next = response_bin;
        E_GMERGE: record_next[19:16] = response_bin ? KIND_MERGE : KIND_AMVP;
        E_SB_FLAG: begin
          if (response_bin) begin
            record_next[19:16] = KIND_SUBBLOCK;
            cu_affine_next = 1'b1;
          end
        end
        E_SB_IDX: record_next[45:43] = tr_value;
        E_REG_MERGE: begin
          if (!response_bin)
            record_next[19:16] = ciip_available ? KIND_CIIP : KIND_GPM;
        end
        E_MMVD_FLAG: begin
          if (response_bin)
            record_next[19:16] = KIND_MMVD;
        end
        E_MMVD_CAND: record_next[25] = response_bin;
        E_MMVD_DIST: record_next[28:26] = tr_value;
        E_MMVD_DIR: record_next[30:29] = response_value[1:0];
        E_MERGE_IDX: record_next[24:22] = tr_value;
        E_CIIP: record_next[19:16] = response_bin ? KIND_CIIP : KIND_GPM;
        E_GPM_PART: record_next[36:31] = response_value[5:0];
        E_GPM_IDX0: record_next[39:37] = tr_value;
        E_GPM_IDX1: record_next[42:40] = tr_value;
        E_IDC0: begin
          if (response_bin)
            record_next[23:22] = PRED_BI;
        end
        E_IDC1: record_next[23:22] = response_bin ? PRED_L1 : PRED_L0;
        E_AFFINE: begin
          if (response_bin) begin
            record_next[19:16] = KIND_AFFINE4;
            cu_affine_next = 1'b1;
          end
        end
        E_AFF_TYPE: begin
          if (response_bin)
            record_next[19:16] = KIND_AFFINE6;
        end
        E_SMVD: begin
          if (response_bin)
            record_next[19:16] = KIND_SMVD;
        end
        E_REF0: begin
          if (cu_list)
            record_next[31:28] = {3'b0, response_bin};
          else
            record_next[27:24] = {3'b0, response_bin};
        end
        E_REF1: begin
          if (cu_list)
            record_next[31:28] = 4'd1 + {1'b0, tr_value};
          else
            record_next[27:24] = 4'd1 + {1'b0, tr_value};
        end
        E_MVP: begin
          if (cu_list)
            record_next[33] = response_bin;
          else
            record_next[32] = response_bin;
        end
        E_AMVR: record_next[35:34] = {1'b0, response_bin};
        E_AMVR_P0: record_next[35:34] = 2'd1 + {1'b0, response_bin};
        E_AMVR_P1: record_next[35:34] = 2'd2 + {1'b0, response_bin};
        E_BCW: record_next[39:36] = {1'b0, tr_value};
        E_TR_REST: begin
          case (inflight_tr_field)
            TR_SB_IDX: record_next[45:43] = 3'(response_value + 18'd2);
            TR_MERGE_IDX: record_next[24:22] = 3'(response_value + 18'd2);
            TR_MMVD_DIST: record_next[28:26] = 3'(response_value + 18'd2);
            TR_GPM_IDX0: record_next[39:37] = 3'(response_value + 18'd2);
            TR_GPM_IDX1: record_next[42:40] = 3'(response_value + 18'd2);
            TR_BCW: record_next[39:36] = 4'(response_value + 18'd2);
            default: begin
              if (cu_list)
                record_next[31:28] = 4'(response_value + 18'd3);
              else
                record_next[27:24] = 4'(response_value + 18'd3);
            end
          endcase
        end
        default: ;
      endcase
    end
  end

  // beats of the record
  logic [2:0] beats;

  always_comb begin
    case (mvd_count)
      3'd0: beats = 3'd1;
      3'd1, 3'd2: beats = 3'd2;
      3'd3, 3'd4: beats = 3'd3;
      default: beats = 3'd4;
    endcase
  end

  // flushing the current CU into the neighbour store and the line buffer
  logic        flush;
  logic        cu_on_bottom;
  logic [8:0]  bottom_target;
  logic [8:0]  ctu_size;

  always_comb begin
    ctu_size = 9'd1 << ctu_log2;
    bottom_target = (bottom_edge < ctu_size) ? bottom_edge : ctu_size;
    cu_on_bottom = ({2'b0, cu_y, 2'b0} + (9'd1 << cu_lh)) == bottom_target;
    store_x = cu_x;
    store_y = cu_y;
    store_log2_width = cu_lw;
    store_log2_height = cu_lh;
    store_cqt_depth = cu_cqt;
    store_skip = cu_skip_next;
    store_intra = cu_intra_next;
    store_affine = cu_affine_next;
    store_write = flush;
    lb_write = flush && cu_on_bottom;
    lb_write_column = column_base + {6'b0, cu_x};
    lb_write_count = 6'd1 << (cu_lw - 3'd2);
    lb_write_entry = {20'b0, cu_affine_next, cu_intra_next, cu_skip_next, cu_cqt, cu_lh - 3'd2, cu_lw - 3'd2};
  end

  // CU start: deferred until the last response of the previous CU has arrived
  logic cu_init;

  always_comb begin
    cu_init = cu_init_pending && (!inflight_valid || response_valid);
  end

  // slow-path control, one cycle per decision
  logic        slow_enter_next;
  logic        slow_chroma;
  logic        slow_root;
  logic        slow_leaf;
  logic        ctu_flush;
  logic        handoff_go;
  logic [5:0]  slow_element;
  logic        slow_request;
  logic [2:0]  slow_kind;
  logic [6:0]  slow_context;
  logic        slow_virtual;
  logic        slow_leaf_skip;
  logic        quiet;
  logic [8:0]  handoff_age;
  logic        resume;

  // E_NEXT takes the prepared first step of the next node or CTU as soon as it is ready
  always_comb begin
    quiet = !inflight_valid && !req_valid && !cu_init_pending;
    resume = (element == E_NEXT) && (next_step.request || next_step.virtual_bin);
  end

  always_comb begin
    slow_enter_next = 1'b0;
    slow_chroma = 1'b0;
    slow_root = 1'b0;
    slow_leaf = 1'b0;
    slow_leaf_skip = 1'b0;
    ctu_flush = 1'b0;
    handoff_go = 1'b0;
    slow_element = element;
    slow_request = 1'b0;
    slow_kind = K_REGULAR;
    slow_context = 7'd0;
    slow_virtual = 1'b0;
    advance = 1'b0;
    ctu0_done = 1'b0;
    ctu_close = 1'b0;
    row_done = 1'b0;
    case (element)
      E_IDLE: begin
        if (row_go)
          slow_element = E_CTU_NEXT;
      end
      E_NEXT: begin
        if (quiet && !stack_changed) begin
          if (next_word_late) begin
            slow_element = E_NEXT;
          end else if (stack_depth != 4'd0 && !top.chroma_only) begin
            slow_enter_next = !resume;
            slow_element = E_NODE;
          end else if (stack_depth != 4'd0) begin
            slow_chroma = 1'b1;
            slow_element = E_HANDOFF;
          end else if (lb_write_space && !root_fast) begin
            ctu_flush = 1'b1;
            slow_element = E_CTU_END;
          end
        end
      end
      E_CTU_END: begin
        if (close_space) begin
          ctu_close = 1'b1;
          if (ctu_x == 9'd0) begin
            ctu0_done = 1'b1;
            slow_element = E_SNAPSHOT;
          end else
            slow_element = E_CTU_NEXT;
        end
      end
      E_SNAPSHOT: begin
        if (snapshot_done)
          slow_element = E_CTU_NEXT;
      end
      E_CTU_NEXT: begin
        if (ctu_x + 9'd1 == ctu_count) begin
          slow_element = E_TERMINATE;
          slow_request = 1'b1;
          slow_kind = K_TERMINATE;
        end
        else if (next_allowed) begin
          advance = 1'b1;
          slow_element = E_CTU_START;
        end
      end
      E_CTU_START: slow_element = sao_alf ? E_HANDOFF : E_ROOT;
      E_ROOT: begin
        slow_root = 1'b1;
        slow_element = E_NODE;
      end
      E_NODE: begin
        if (node_above_ready) begin
          if (node_inside && (|node_allow)) begin
            slow_element = E_SPLIT_CU;
            slow_request = 1'b1;
            slow_context = split_cu_context(node_allow, node.lw, node.lh, node_left, node_left_available, node_above,
                                            node_above_available);
          end else if (node_inside) begin
            slow_element = E_LEAF;
          end else begin
            slow_element = E_SPLIT_CU;
            slow_virtual = 1'b1;
          end
        end
      end
      E_LEAF: begin
        if (!cu_init_pending && !inflight_valid && lb_write_space) begin
          slow_leaf = 1'b1;
          if (skip_coded(node.lw, node.lh, node.mode)) begin
            slow_leaf_skip = 1'b1;
            slow_element = E_SKIP;
            slow_request = 1'b1;
            slow_context = skip_context_node;
          end else
            slow_element = E_HANDOFF;
        end
      end
      E_HANDOFF: begin
        if (quiet && !busy && handoff_age != 9'd0 && record_idle && send_ready) begin
          handoff_go = 1'b1;
          slow_element = E_RETURN;
        end
      end
      E_RETURN: begin
        if (returned_valid)
          slow_element = handoff_root ? E_ROOT : E_NEXT;
      end
      E_ROW_END: begin
        row_done = 1'b1;
        slow_element = E_IDLE;
      end
      default: ;
    endcase

    // CTU change behind a root taken early
    if (ctu_change) begin
      ctu_flush = 1'b1;
      ctu_close = 1'b1;
      advance = 1'b1;
    end
  end

  // hand-off outputs
  always_comb begin
    send = handoff_go;
    send_state = decoder_state;
    record_push = handoff_go ? handoff_record : (take_step && !accept_ahead && |(chosen_select & step_end))
                  || (response_valid && inflight_valid && inflight_cu_end && !inflight_handoff);
    record_value = handoff_go ? (record | (256'd1 << 21)) : record_next;
    record_beats = beats;
    load_state = (element == E_RETURN) && returned_valid;
    load_state_value = returned_state;
    returned_take = load_state;
  end

  // Top-edge words for the children of a split at the CTU's top edge. The word masks come from the
  // node alone, so the late split only picks among them. The words of every vertical split that the
  // node allows are hinted in the cycle after split_cu_flag = 1, so that they can return while the
  // remaining split flags and a short first child are decoded.
  logic [15:0] hint_words;
  logic        hint_go;
  logic [15:0] hint_held;
  logic        hint_taken;

  always_comb begin
    logic [4:0]  half;
    logic [4:0]  quarter;
    logic [15:0] half_word;
    logic [15:0] quarter_word;
    logic [15:0] three_quarter_word;
    half = 5'(6'd1 << (node.lw - 3'd3));
    quarter = 5'(6'd1 << (node.lw - 3'd4));
    half_word = 16'd1 << 4'((node.x + half) >> 1);
    quarter_word = 16'd1 << 4'((node.x + quarter) >> 1);
    three_quarter_word = 16'd1 << 4'((node.x + 5'(3 * quarter)) >> 1);
    want = '0;
    if (take_step && chosen.enter_child && node.y == 5'd0) begin
      case (chosen.split)
        SPLIT_QT, SPLIT_BT_VER: want = half_word;
        SPLIT_TT_VER: want = quarter_word | three_quarter_word;
        default: ;
      endcase
    end
    hint_words = '0;
    if (node_allow[4] || node_allow[3])
      hint_words = half_word;
    if (node_allow[1])
      hint_words = hint_words | quarter_word | three_quarter_word;
    hint_go = take_step && element == E_SPLIT_CU && chosen_bin && !chosen.enter_child && node.y == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      hint_taken <= 1'b0;
    else
      hint_taken <= hint_go;
    hint_held <= hint_words;
  end

  assign hint = hint_taken ? hint_held : 16'd0;

  // frame pushed when entering the first child
  frame_t      push_frame;
  logic        push;

  always_comb begin
    logic [8:0] x1;
    logic [8:0] y1;
    logic       c1;
    logic       c2;
    logic       c3;
    x1 = {2'b0, node.x, 2'b0} + (9'd1 << (node.lw - 3'd1));
    y1 = {2'b0, node.y, 2'b0} + (9'd1 << (node.lh - 3'd1));
    c1 = 1'b1;
    c2 = 1'b1;
    c3 = 1'b1;
    case (chosen.split)
      SPLIT_QT: begin
        c1 = x1 < right_edge;
        c2 = y1 < bottom_edge;
        c3 = c1 && c2;
      end
      SPLIT_BT_VER: begin
        c1 = x1 < right_edge;
        c2 = 1'b0;
        c3 = 1'b0;
      end
      SPLIT_BT_HOR: begin
        c1 = y1 < bottom_edge;
        c2 = 1'b0;
        c3 = 1'b0;
      end
      default: begin
        c3 = 1'b0;
      end
    endcase
    push_frame.x = node.x;
    push_frame.y = node.y;
    push_frame.lw = node.lw;
    push_frame.lh = node.lh;
    push_frame.cqt = node.cqt;
    push_frame.mtt = node.mtt;
    push_frame.doff = node.doff;
    push_frame.split = chosen.split;
    push_frame.mode = chosen.mode;
    push_frame.exist = {c3, c2, c1};
    push_frame.next_index = c1 ? 2'd1 : (c2 ? 2'd2 : 2'd3);
    push_frame.chroma = (node.mode == MODE_ALL) && (chosen.mode == MODE_INTRA);
    push_frame.chroma_only = !(c1 || c2 || c3);
    push = take_step && chosen.enter_child && (c1 || c2 || c3 || push_frame.chroma);
  end

  // leaving the top frame's current child
  frame_t advanced_top;
  logic   pop;

  always_comb begin
    logic [2:0] remaining;
    advanced_top = top;
    remaining = top.exist & ((top.next_index == 2'd1) ? 3'b110 : (top.next_index == 2'd2) ? 3'b100 : 3'b000);
    advanced_top.next_index = remaining[1] ? 2'd2 : 2'd3;
    advanced_top.chroma_only = (remaining == 3'b000);
    pop = (remaining == 3'b000) && !top.chroma;
  end

  logic enter_next_now;
  logic enter_root_now;

  always_comb begin
    enter_next_now = (take_step && chosen.enter_next) || (resume && next_step.enter_next) || slow_enter_next;
    enter_root_now = (take_step && chosen.enter_root) || (resume && next_step.enter_root);
  end

  // Stack entries are written a cycle after a push or advance, from the top register, which then
  // holds the new frame at the new depth. An entry is read only as the frame below the top, which
  // takes a further push and a pop, so it is never read in the cycle of its late write.
  logic stack_write;

  always_ff @(posedge clk) begin
    if (rst)
      stack_write <= 1'b0;
    else
      stack_write <= push || (enter_next_now && !pop);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (!rst && stack_write && depth_onehot[k + 1])
        stack[k] <= top;
    end
  end

  // A bypass request that ends a CU pushes its record at its response, which can come in the cycle
  // in which the next request is accepted. While such a push is due, a bin is issued only into an
  // empty packer, so that the push and the bin's own push both find room.
  logic record_committed;

  always_comb begin
    if (accept)
      record_committed = accept_ahead && step_candidate[0].cu_end && !step_candidate[0].handoff;
    else
      record_committed = inflight_valid && !response_valid && inflight_cu_end && !inflight_handoff;
  end

  // main sequential logic
  always_ff @(posedge clk) begin
    if (rst) begin
      element <= E_IDLE;
      req_valid <= 1'b0;
      virtual_pending <= 1'b0;
      inflight_valid <= 1'b0;
      stack_depth <= '0;
      depth_onehot <= 13'd1;
      stack_changed <= 1'b0;
      cu_valid <= 1'b0;
      cu_init_pending <= 1'b0;
      issue_ok <= 1'b0;
      handoff_age <= '0;
      handoff_root <= 1'b0;
      handoff_record <= 1'b0;
      ctu_change <= 1'b0;
      ctu_x <= '1;
    end else begin
      issue_ok <= record_space && lb_write_space_next && (record_empty || !record_committed);
      stack_changed <= 1'b0;
      ctu_change <= enter_root_now;
      virtual_pending <= 1'b0;
      handoff_age <= (element == E_HANDOFF) ? ((handoff_age == 9'h1FF) ? handoff_age : handoff_age + 9'd1) : 9'd0;

      // requests in flight
      if (accept) begin
        inflight_valid <= 1'b1;
        inflight_element <= element;
        inflight_regular <= !req_ahead;
        inflight_tail <= req_tail != 4'd0;
        inflight_then_bypass <= req_then_bypass;
        inflight_tr_field <= tr_field;
        inflight_cu_end <= accept_ahead && step_candidate[0].cu_end;
        inflight_handoff <= accept_ahead && step_candidate[0].handoff;
        req_valid <= 1'b0;
      end else if (response_valid) begin
        inflight_valid <= 1'b0;
      end

      if (take_step) begin
        element <= chosen.element;
        req_valid <= chosen.request;
        req_kind <= chosen.kind;
        req_ahead <= steps_ahead(chosen.kind, chosen.tail);
        req_context <= chosen.context_index;
        req_length <= chosen.length;
        req_then_bypass <= chosen.then_bypass;
        req_tail <= chosen.tail;
        virtual_pending <= chosen.virtual_bin;

        // read only in the element whose step set them, so they load on every step
        tr_field <= chosen.tr_field;
        pending_split <= chosen.split;
        pending_vertical <= chosen.split[0];
      end else if (resume) begin
        element <= next_step.element;
        req_valid <= next_step.request;
        req_kind <= next_step.kind;
        req_ahead <= steps_ahead(next_step.kind, next_step.tail);
        req_context <= next_step.context_index;
        req_length <= next_step.length;
        req_then_bypass <= next_step.then_bypass;
        req_tail <= next_step.tail;
        virtual_pending <= next_step.virtual_bin;
      end else if (element != slow_element || slow_request || slow_virtual) begin
        element <= slow_element;
        req_valid <= slow_request;
        req_kind <= slow_kind;
        req_ahead <= steps_ahead(slow_kind, 4'd0);
        req_context <= slow_context;
        req_length <= 5'd0;
        req_then_bypass <= 2'b00;
        req_tail <= 4'd0;
        virtual_pending <= slow_virtual;
      end

      // node changes
      if (take_step && chosen.enter_child) begin
        node <= child[chosen_bin];
        node_allow <= child_allow[chosen_bin];
        node_inside <= child_inside[chosen_bin];
      end else if (enter_next_now) begin
        node <= next_node;
        node_allow <= next_allow;
        node_inside <= next_in_picture;
      end else if (enter_root_now) begin
        node <= '{5'd0, 5'd0, ctu_log2, ctu_log2, 3'd0, 4'd0, 3'd0, MODE_ALL};
        node_allow <= next_root_allow;
        node_inside <= next_root_inside;
      end else if (slow_root) begin
        node <= '{5'd0, 5'd0, ctu_log2, ctu_log2, 3'd0, 4'd0, 3'd0, MODE_ALL};
        node_allow <= root_allow;
        node_inside <= root_inside;
      end else if (slow_chroma) begin
        node <= '{top.x, top.y, top.lw, top.lh, top.cqt, top.mtt, top.doff, MODE_INTRA};
      end

      // stack
      if (push) begin
        top <= push_frame;
        stack_depth <= stack_depth + 4'd1;
        depth_onehot <= depth_onehot << 1;
        stack_changed <= 1'b1;
      end else if (enter_next_now) begin
        stack_changed <= 1'b1;
        if (pop) begin
          stack_depth <= stack_depth - 4'd1;
          depth_onehot <= depth_onehot >> 1;
          top <= below_top;
        end else begin
          top <= advanced_top;
        end
      end else if (slow_chroma) begin
        stack_depth <= stack_depth - 4'd1;
        depth_onehot <= depth_onehot >> 1;
        top <= below_top;
        stack_changed <= 1'b1;
      end

      // CU life
      if ((take_step && chosen.leaf_start) || (resume && next_step.leaf_start) || (slow_leaf && slow_leaf_skip))
        cu_init_pending <= 1'b1;
      else if (cu_init)
        cu_init_pending <= 1'b0;
      if (slow_leaf && !slow_leaf_skip) begin
        cu_valid <= 1'b1;
        cu_init_pending <= 1'b0;
      end
      if (cu_init || (slow_leaf && !slow_leaf_skip)) begin
        cu_valid <= 1'b1;
        cu_x <= node.x;
        cu_y <= node.y;
        cu_lw <= node.lw;
        cu_lh <= node.lh;
        cu_cqt <= node.cqt;
        cu_skip <= 1'b0;
        cu_intra <= !skip_coded(node.lw, node.lh, node.mode);
        cu_affine <= 1'b0;
      end else if (ctu_flush) begin
        cu_valid <= 1'b0;
      end else begin
        cu_skip <= cu_skip_next;
        cu_intra <= cu_intra_next;
        cu_affine <= cu_affine_next;
      end

      if ((take_step && !accept_ahead && chosen.leaf_start) || (resume && next_step.leaf_start))
        cu_merge_skip <= 1'b0;
      if (response_valid && inflight_valid && inflight_element == E_SKIP)
        cu_merge_skip <= response_bin;

      // hand-off bookkeeping
      if (slow_chroma) begin
        handoff_record <= 1'b1;
        handoff_root <= 1'b0;
      end else if (element == E_CTU_START) begin
        handoff_record <= 1'b0;
        handoff_root <= 1'b1;
      end else if ((take_step && chosen.handoff) || (slow_leaf && !slow_leaf_skip)) begin
        handoff_record <= 1'b1;
        handoff_root <= 1'b0;
      end

      // CTU position
      if (element == E_ROW_END)
        ctu_x <= '1;
      if (advance)
        ctu_x <= ctu_x + 9'd1;
    end
  end

  // inter decoding state
  logic point_started;

  always_ff @(posedge clk) begin
    if (cu_init || (slow_leaf && !slow_leaf_skip)) begin
      cu_idc <= PRED_L0;
      cu_affine_flag <= 1'b0;
      cu_affine_type <= 1'b0;
      cu_smvd <= 1'b0;
      cu_list <= 1'b0;
      cu_point <= 2'd0;
      point_started <= 1'b0;
      mvd_count <= 3'd0;
      mvd_nonzero <= 1'b0;
    end else if (response_valid && inflight_valid) begin
      case (inflight_element)
        E_IDC0: begin
          if (response_bin)
            cu_idc <= PRED_BI;
        end
        E_IDC1: begin
          cu_idc <= response_bin ? PRED_L1 : PRED_L0;
          cu_list <= response_bin;
        end
        E_AFFINE: cu_affine_flag <= response_bin;
        E_AFF_TYPE: cu_affine_type <= response_bin;
        E_SMVD: cu_smvd <= response_bin;
        E_G0X: begin
          mvd_count <= mvd_count + 3'd1;
          point_started <= 1'b1;
          if (point_started)
            cu_point <= cu_point + 2'd1;
        end
        E_MVP: begin
          cu_list <= 1'b1;
          cu_point <= 2'd0;
          point_started <= 1'b0;
        end
        default: ;
      endcase
      if (inflight_element == E_G0X || inflight_element == E_G0Y)
        mvd_nonzero <= mvd_nonzero || response_bin;
    end
  end

  // reference indices of the CU, 0 unless coded
  logic [3:0] cu_ref_l0;
  logic [3:0] cu_ref_l1;

  always_ff @(posedge clk) begin
    if (cu_init || (slow_leaf && !slow_leaf_skip)) begin
      cu_ref_l0 <= 4'd0;
      cu_ref_l1 <= 4'd0;
    end else if (response_valid && inflight_valid) begin
      case (inflight_element)
        E_REF0: begin
          if (cu_list)
            cu_ref_l1 <= {3'b0, response_bin};
          else
            cu_ref_l0 <= {3'b0, response_bin};
        end
        E_REF1: begin
          if (cu_list)
            cu_ref_l1 <= 4'd1 + {1'b0, tr_value};
          else
            cu_ref_l0 <= 4'd1 + {1'b0, tr_value};
        end
        E_TR_REST: begin
          if (inflight_tr_field == TR_REF && cu_list)
            cu_ref_l1 <= 4'(response_value + 18'd3);
          else if (inflight_tr_field == TR_REF)
            cu_ref_l0 <= 4'(response_value + 18'd3);
        end
        default: ;
      endcase
    end
  end

  // bcw_idx condition from registered values: bcw_enable and the weights of the CU's two references, or of its SMVD
  // pair. bcw_idx can be decided in the cycle after the response of ref_idx_l1's bypass tail, so while that tail is in
  // flight list 1's weight is selected by the response value, which the stored index takes at the response.
  logic [15:0] weighted_l0;
  logic [15:0] weighted_l1;
  logic        ref_l1_tail;
  logic        weight_l0;
  logic        weight_l1;

  always_comb begin
    weighted_l0 = {1'b0, row_config[113:99]};
    weighted_l1 = {1'b0, row_config[63], row_config[127:114]};
    ref_l1_tail = inflight_valid && inflight_element == E_TR_REST && inflight_tr_field == TR_REF && cu_list;
    weight_l0 = weighted_l0[cu_ref_l0];
    weight_l1 = ref_l1_tail ? weighted_l1[4'(response_value + 18'd3)] : weighted_l1[cu_ref_l1];
  end

  always_ff @(posedge clk) begin
    bcw_allowed <= row_config[97] && (cu_smvd ? !row_config[62] : !weight_l0 && !weight_l1);
  end

  // the steps that can reach bcw_idx read the weights of the stored reference indices
  logic bcw_read;
  logic bcw_stored;

  always_comb begin
    bcw_read = take_step && (element == E_MVP || element == E_AMVR || element == E_AMVR_P0 || element == E_AMVR_P1);
    bcw_stored = row_config[97] && (cu_smvd ? !row_config[62] : !weighted_l0[cu_ref_l0] && !weighted_l1[cu_ref_l1]);
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!bcw_read || bcw_allowed == bcw_stored);
  end

  always_ff @(posedge clk) begin
    mvd_x_abs <= mvd_x_abs_next;
    mvd_y_abs <= mvd_y_abs_next;
    mvd_x_neg <= mvd_x_neg_next;
    mvd_y_neg <= mvd_y_neg_next;
    if (response_valid && inflight_valid) begin
      case (inflight_element)
        E_G0X: g0x <= response_bin;
        E_G0Y: g0y <= response_bin;
        E_G1X: g1x <= response_bin;
        default: ;
      endcase
    end
    if (response_valid && inflight_valid && inflight_element == E_G0X) begin
      g1x <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      mvd_written <= 1'b0;
    else
      mvd_written <= response_valid && inflight_valid
                     && (inflight_element == E_G0X || inflight_element == E_G0Y
                         || inflight_element == E_G1X || inflight_element == E_G1Y);
  end

  // record register
  always_ff @(posedge clk) begin
    if (cu_init || (slow_leaf && !slow_leaf_skip)) begin
      record <= '0;
      record[4:0] <= node.x;
      record[9:5] <= node.y;
      record[12:10] <= node.lw;
      record[15:13] <= node.lh;
    end else if (slow_chroma) begin
      record <= '0;
      record[4:0] <= top.x;
      record[9:5] <= top.y;
      record[12:10] <= top.lw;
      record[15:13] <= top.lh;
      record[19:16] <= KIND_CHROMA;
    end else begin
      record <= record_next;
    end
  end

  // flush of the previous CU: when the next one starts, or at the end of the CTU
  always_comb begin
    flush = cu_valid && (cu_init || (slow_leaf && !slow_leaf_skip) || ctu_flush);
  end

  always_ff @(posedge clk) begin
    logic [14:0] left_sample;
    logic [14:0] remaining;
    logic [14:0] top_sample;
    logic [14:0] remaining_height;
    if (element == E_IDLE) begin
      column_base <= '0;
      next_right_edge <= (pic_width >= 14'd256) ? 9'd256 : 9'(pic_width);
      top_sample = {7'b0, ctu_row} << ctu_log2;
      remaining_height = {1'b0, pic_height} - top_sample;
      bottom_edge <= (remaining_height >= 15'd256) ? 9'd256 : remaining_height[8:0];
    end else if (advance) begin
      left_sample = 15'(({6'b0, ctu_x + 9'd2}) << ctu_log2);
      remaining = (left_sample >= {1'b0, pic_width}) ? 15'd0 : {1'b0, pic_width} - left_sample;
      right_edge <= next_right_edge;
      next_right_edge <= (remaining >= 15'd256) ? 9'd256 : remaining[8:0];
      if (ctu_x != 9'h1FF)
        column_base <= column_base + {5'b0, columns_per_ctu};
    end
  end

  always_comb begin
    next_exists = (ctu_x + 9'd1) < ctu_count;
  end

endmodule
