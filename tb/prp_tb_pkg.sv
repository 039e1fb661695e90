`timescale 1ns/1ps

package prp_tb_pkg;

  // REGISTER INDICES
  localparam int REG_ID             = 0;
  localparam int REG_CAPABILITY     = 1;
  localparam int REG_CONTROL        = 2;
  localparam int REG_LANE_ENABLE    = 3;
  localparam int REG_WINDOWS        = 4;
  localparam int REG_FLOOR_MULTIPLE = 5;
  localparam int REG_HYSTERESIS     = 6;
  localparam int REG_STATUS         = 7;
  localparam int REG_RUN_COUNT      = 8;
  localparam int REG_CAPTURE_FAILS  = 9;
  localparam int REG_EVENTS         = 10;
  localparam int REG_FLOOR_SUM_LO   = 11;
  localparam int REG_FLOOR_SUM_HI   = 12;
  localparam int REG_PEAK_COUNT     = 13;
  localparam int REG_PEAK_SELECT    = 14;
  localparam int REG_PEAK_LAG       = 15;
  localparam int REG_PEAK_MAG       = 16;
  localparam int REG_BANK_ADDR      = 17;
  localparam int REG_BANK_DATA      = 18;
  localparam int REG_GROUP_SELECT   = 19;
  localparam int REG_GROUP_LAGS_LO  = 20;
  localparam int REG_GROUP_LAGS_HI  = 21;
  localparam int REG_GROUP_STATE    = 22;
  localparam int REG_SCRATCH        = 23;
  localparam int REGISTER_COUNT     = 24;

  localparam logic [31:0] ID_VALUE = 32'h5052_0001;

  // RING COMMANDS AND ANSWERS
  localparam logic [7:0] CMD_ENUMERATE = 8'h01;
  localparam logic [7:0] CMD_WRITE     = 8'h02;
  localparam logic [7:0] CMD_READ      = 8'h03;

  typedef enum int {ANSWER_NONE, ANSWER_ACK, ANSWER_ERROR} answer_t;

  // TAP_READY PATTERNS
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_ALTERNATE, READY_PULSE} ready_t;

  // RESULT
  int errors = 0;
  int max_errors = 1;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
    if (errors >= max_errors)
      $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  // REFERENCE MODEL CASES
  // A case of tests/cases holds the capture words, the bank totals after each
  // run, and a header of eight words followed by 32 words for each run.
  localparam int MAX_WINDOWS = 8;
  localparam int MAX_RUNS    = 8;
  localparam int LAGS        = 2048;
  localparam int HEADER_WORDS = 8;
  localparam int BLOCK_WORDS  = 32;

  localparam int HEAD_RUNS       = 0;
  localparam int HEAD_WINDOWS    = 1;
  localparam int HEAD_LANE       = 2;
  localparam int HEAD_WINDOW_REG = 3;
  localparam int HEAD_MULTIPLE   = 4;
  localparam int HEAD_HYSTERESIS = 5;

  localparam int RESULT_FLOOR       = 0;
  localparam int RESULT_PEAKS       = 1;
  localparam int RESULT_PEAK_LIST   = 2;
  localparam int RESULT_TAP         = 22;
  localparam int RESULT_GROUP_STATE = 24;
  localparam int RESULT_LAGS_LO     = 25;
  localparam int RESULT_LAGS_HI     = 26;
  localparam int RESULT_SATURATED   = 30;

  int           case_windows = 0;
  int           case_runs    = 0;
  logic [511:0] case_words  [128 * MAX_WINDOWS];
  logic [31:0]  case_banks  [LAGS * MAX_RUNS];
  logic [63:0]  case_expect [HEADER_WORDS + BLOCK_WORDS * MAX_RUNS];
  logic [63:0]  case_keys   [16];
  int           case_key_count = 0;

  // Counts the value lines of a hex file, or returns -1 when it can't be read.
  function automatic int value_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(handle);
    return count;
  endfunction

  function automatic void load_case(string name);
    string folder;
    int runs;
    int windows;
    folder = {"tests/cases/", name, "/"};
    case_key_count = 0;
    if (value_lines({folder, "expect.hex"}) < HEADER_WORDS) begin
      fail({"case ", name, " has no readable expect.hex"});
      return;
    end
    $readmemh({folder, "expect.hex"}, case_expect, 0, HEADER_WORDS - 1);
    runs    = int'(case_expect[HEAD_RUNS]);
    windows = int'(case_expect[HEAD_WINDOWS]);
    if (runs < 1 || runs > MAX_RUNS || windows < 1 || windows > MAX_WINDOWS
        || value_lines({folder, "expect.hex"}) != HEADER_WORDS + BLOCK_WORDS * runs
        || value_lines({folder, "windows.hex"}) != 128 * windows
        || value_lines({folder, "banks.hex"}) != LAGS * runs) begin
      fail({"case ", name, " is incomplete or unreadable"});
      return;
    end
    $readmemh({folder, "expect.hex"}, case_expect, 0, HEADER_WORDS + BLOCK_WORDS * runs - 1);
    $readmemh({folder, "windows.hex"}, case_words, 0, 128 * windows - 1);
    $readmemh({folder, "banks.hex"}, case_banks, 0, LAGS * runs - 1);
    case_windows = windows;
    case_runs    = runs;
    case_key_count = value_lines({folder, "key_lags.hex"});
    if (case_key_count > 16)
      fail({"case ", name, " has too many key lags"});
    else if (case_key_count > 0)
      $readmemh({folder, "key_lags.hex"}, case_keys, 0, case_key_count - 1);
    else
      case_key_count = 0;
  endfunction

  // Adds the window and bank totals of a case of one single-window run behind
  // those already loaded, and returns the index that the window and run get.
  function automatic int append_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (case_windows >= MAX_WINDOWS || case_runs >= MAX_RUNS
        || value_lines({folder, "windows.hex"}) != 128 || value_lines({folder, "banks.hex"}) != LAGS) begin
      fail({"case ", name, " cannot be added"});
      return 0;
    end
    $readmemh({folder, "windows.hex"}, case_words, 128 * case_windows, 128 * case_windows + 127);
    $readmemh({folder, "banks.hex"}, case_banks, LAGS * case_runs, LAGS * case_runs + LAGS - 1);
    case_windows++;
    case_runs++;
    return case_runs - 1;
  endfunction

  // DETECTION
  // The specification's detection rule applied to bank totals of the cases,
  // so that a run may use another floor multiple than its case.
  logic [63:0] bench_floor;
  int          bench_peaks;
  int          bench_peak_lag [16];
  logic [31:0] bench_peak_mag [16];
  logic [31:0] bench_magnitude [LAGS];

  function automatic void detect_from_case(input int run, input int scale, input logic [7:0] multiple);
    logic signed [31:0] total;
    bit kept [LAGS];
    int best;
    bench_floor = 0;
    for (int k = 0; k < LAGS; k++) begin
      total = $signed(case_bank(run, k)) * scale;
      bench_magnitude[k] = total < 0 ? 32'(-total) : 32'(total);
      if (k >= 64)
        bench_floor += 64'(bench_magnitude[k]);
    end
    for (int k = 0; k < LAGS; k++)
      kept[k] = (k == 0 || bench_magnitude[k] > bench_magnitude[k - 1])
                && (k == LAGS - 1 || bench_magnitude[k] >= bench_magnitude[k + 1])
                && 64'(31744) * 64'(bench_magnitude[k]) > 64'(multiple) * bench_floor;
    bench_peaks = 0;
    for (int i = 0; i < 16; i++) begin
      best = -1;
      for (int k = 0; k < LAGS; k++)
        if (kept[k] && (best < 0 || bench_magnitude[k] > bench_magnitude[best]))
          best = k;
      if (best < 0)
        break;
      kept[best] = 0;
      bench_peak_lag[i] = best;
      bench_peak_mag[i] = bench_magnitude[best];
      bench_peaks++;
    end
  endfunction

  // ALLOCATION
  // The specification's allocation steps, on the bench's own copy of the
  // group state of every lane.
  bit          group_enable  [8][4];
  int          group_start   [8][4];
  int          group_pending [8][4];
  int          group_count   [8][4];

  function automatic void clear_groups();
    for (int lane = 0; lane < 8; lane++)
      for (int g = 0; g < 4; g++) begin
        group_enable[lane][g]  = 0;
        group_start[lane][g]   = 0;
        group_pending[lane][g] = 0;
        group_count[lane][g]   = 0;
      end
  endfunction

  function automatic bit beats(input logic [31:0] magnitude, input logic [31:0] strength, input logic [7:0] margin);
    return 64'(16) * 64'(magnitude) > 64'(margin) * 64'(strength);
  endfunction

  // Evaluates a lane on the peaks of the last detect_from_case.
  function automatic void allocate(input int lane, input logic [11:0] hysteresis);
    logic [31:0] strength [4];
    bit touched [4];
    bit conflict [4];
    bit any_conflict;
    bit skip;
    int required;
    int q;
    int c;
    int target;

    required = hysteresis[11:8] == 0 ? 1 : int'(hysteresis[11:8]);
    for (int g = 0; g < 4; g++) begin
      strength[g] = 0;
      touched[g]  = 0;
      if (group_enable[lane][g])
        for (int k = group_start[lane][g]; k < group_start[lane][g] + 8; k++)
          if (bench_magnitude[k] > strength[g])
            strength[g] = bench_magnitude[k];
    end

    for (int p = 0; p < bench_peaks; p++) begin
      q = bench_peak_lag[p];
      skip = 0;
      for (int g = 0; g < 4; g++)
        if (group_enable[lane][g] && group_start[lane][g] <= q && q <= group_start[lane][g] + 7)
          skip = 1;
      if (skip)
        continue;

      c = q < 3 ? 0 : (q - 3 > 2040 ? 2040 : q - 3);
      any_conflict = 0;
      for (int g = 0; g < 4; g++) begin
        conflict[g] = group_enable[lane][g] && group_start[lane][g] - c < 16 && c - group_start[lane][g] < 16;
        any_conflict |= conflict[g];
      end

      target = -1;
      if (!any_conflict) begin
        for (int g = 0; g < 4 && target < 0; g++)
          if (!group_enable[lane][g])
            target = g;
        if (target >= 0) begin
          group_enable[lane][target] = 1;
          group_start[lane][target]  = c;
          group_count[lane][target]  = 0;
          touched[target] = 1;
          continue;
        end
        for (int g = 0; g < 4; g++)
          if (group_enable[lane][g] && !touched[g] && (target < 0 || strength[g] < strength[target]))
            target = g;
        if (target < 0 || !beats(bench_peak_mag[p], strength[target], hysteresis[7:0]))
          continue;
      end else begin
        for (int g = 0; g < 4; g++)
          if (conflict[g] && (touched[g] || !beats(bench_peak_mag[p], strength[g], hysteresis[7:0])))
            skip = 1;
        if (skip)
          continue;
        for (int g = 0; g < 4; g++)
          if (conflict[g] && (target < 0 || strength[g] < strength[target]))
            target = g;
      end

      touched[target] = 1;
      if (group_count[lane][target] > 0 && group_pending[lane][target] == c) begin
        if (group_count[lane][target] < 15)
          group_count[lane][target]++;
      end else begin
        group_pending[lane][target] = c;
        group_count[lane][target]   = 1;
      end
      if (group_count[lane][target] >= required) begin
        group_start[lane][target] = c;
        group_count[lane][target] = 0;
        for (int g = 0; g < 4; g++)
          if (conflict[g] && g != target) begin
            group_enable[lane][g] = 0;
            group_count[lane][g]  = 0;
          end
      end
    end

    for (int g = 0; g < 4; g++)
      if (!touched[g])
        group_count[lane][g] = 0;
  endfunction

  function automatic logic [47:0] tap_value(input int lane);
    logic [47:0] value;
    value = 0;
    for (int g = 0; g < 4; g++) begin
      value[44 + g] = group_enable[lane][g];
      value[11 * g +: 11] = 11'(group_start[lane][g]);
    end
    return value;
  endfunction

  function automatic logic [31:0] group_state_value(input int lane);
    logic [31:0] value;
    value = 0;
    for (int g = 0; g < 4; g++) begin
      value[g] = group_enable[lane][g];
      value[4 + 4 * g +: 4] = 4'(group_count[lane][g]);
    end
    return value;
  endfunction

  function automatic logic [63:0] case_header(int index);
    return case_expect[index];
  endfunction

  function automatic logic [63:0] case_result(int run, int index);
    return case_expect[HEADER_WORDS + BLOCK_WORDS * run + index];
  endfunction

  function automatic logic [31:0] case_bank(int run, int lag);
    return case_banks[LAGS * run + lag];
  endfunction

endpackage
