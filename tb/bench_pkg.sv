`timescale 1ns/1ps

package bench_pkg;

  // +test=NAME runs one test, +test=NAME,NAME,... runs them in turn, each from a reset
  function automatic int test_count();
    string list;
    int count;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    count = 1;
    for (int i = 0; i < list.len(); i++)
      count += int'(list[i] == ",");
    return count;
  endfunction

  function automatic string test_name(int index);
    string list;
    int start;
    int found;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    start = 0;
    found = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (found == index)
          return list.substr(start, i - 1);
        found++;
        start = i + 1;
      end
    return "";
  endfunction

  // case folder of a test: +case=NAME wins over the folder that the test implies
  function automatic string case_name(int index);
    string test;
    string name;
    if ($value$plusargs("case=%s", name))
      return name;
    test = test_name(index);
    case (test)
      "backpressure": return "mixed";
      "reset": return "mixed";
      "slices": return "slices_pictures";
      "filters": return "filters_init";
      "handoff": return "handoff_phases";
      "contexts": return "contexts_all";
      "interleave": return "mixed";
      "far_return": return "handoff_phases";
      default: return test;
    endcase
  endfunction

  // folder that holds the case folders: +cases=DIR, tests/cases unless given
  function automatic string cases_folder();
    string folder;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    return folder;
  endfunction

  function automatic string case_file(int index, string name);
    return $sformatf("%s/%s/%s", cases_folder(), case_name(index), name);
  endfunction

  function automatic bit file_readable(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // The far return run moves one return of engine 0 on by FAR_WORDS whole words of zeros, which
  // the front end sends in their place. Later states of that row move with it.
  localparam int FAR_WORDS = 1 << 18;
  localparam logic [47:0] FAR_STEP = 48'(FAR_WORDS) << 24;

  int far_index = -1;
  int far_handoff = -1;
  int far_end = -1;
  int far_row = -1;
  int far_word = -1;

  function automatic bit far_return_run(int index);
    return test_name(index) == "far_return";
  endfunction

  // first hand-off of engine 0 with a word boundary between the sent and the returned position
  // and another hand-off after it in the same row
  function automatic void far_plan(int engines, int index);
    logic [48:0] sent [16384];
    logic [48:0] back [16384];
    logic [32:0] counts [32768];
    int first;
    int last;
    int word;
    int row;
    if (far_index == index)
      return;
    far_index = index;
    far_handoff = -1;
    far_end = -1;
    far_row = -1;
    far_word = -1;
    for (int i = 0; i < 16384; i++) begin
      sent[i] = {1'b1, 48'd0};
      back[i] = {1'b1, 48'd0};
    end
    for (int i = 0; i < 32768; i++)
      counts[i] = {1'b1, 32'd0};
    if (!file_readable(case_file(index, "link_out_0.hex")) || !file_readable(case_file(index, "link_in_0.hex"))
        || !file_readable(case_file(index, "counts.hex")))
      return;
    $readmemh(case_file(index, "link_out_0.hex"), sent);
    $readmemh(case_file(index, "link_in_0.hex"), back);
    $readmemh(case_file(index, "counts.hex"), counts);

    first = 0;
    row = 0;
    for (int r = 0; r < int'(counts[0][31:0]) && far_handoff < 0; r += engines) begin
      last = first + int'(counts[2 + 2 * engines + 8 * r + 2][31:0]);
      for (int n = first; n + 1 < last && far_handoff < 0; n++) begin
        word = (int'(sent[n][43:18]) + 63) >> 6;
        if (word * 64 <= int'(back[n][43:18])) begin
          far_handoff = n;
          far_end = last;
          far_row = row;
          far_word = word;
        end
      end
      first = last;
      row++;
    end
  endfunction

  function automatic int unsigned seed_value();
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] x;
    x = (value == 0) ? 32'h9e3779b9 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CTU progress of every row, numbered from reset, as seen at the record ports
  localparam int MAX_ROWS = 1024;
  localparam int MAX_CTUS = 256;
  int row_ctu_log2 [MAX_ROWS];
  int row_ctu_count [MAX_ROWS];
  int ctu_done [MAX_ROWS][MAX_CTUS];

  function automatic void clear_progress();
    for (int r = 0; r < MAX_ROWS; r++)
      for (int x = 0; x < MAX_CTUS; x++)
        ctu_done[r][x] = -1;
  endfunction

  // last CTU of row r - 1 that must be retired before row r starts CTU x (columns of 4 samples)
  function automatic int needed_ctu(int r, int x);
    int columns;
    int last;
    columns = ((x + 1) << row_ctu_log2[r]) >> 2;
    last = (((columns << 2) + (1 << row_ctu_log2[r - 1]) - 1) >> row_ctu_log2[r - 1]) - 1;
    return last < row_ctu_count[r - 1] - 1 ? last : row_ctu_count[r - 1] - 1;
  endfunction

  // configuration beat 0 fields used by the bench
  function automatic int ctus_per_row(logic [63:0] config_low);
    int width;
    int size;
    width = int'(config_low[25:12]);
    size = 32 << config_low[41:40];
    return (width + size - 1) / size;
  endfunction

  function automatic bit filters_enabled(logic [63:0] config_low);
    return config_low[10] | config_low[11];
  endfunction

endpackage
