// Unit test of the tap allocator: hand cases, then evaluations checked against the reference model.
module allocator_test;

  logic              clock = 1'b0;
  logic              core_reset = 1'b1;
  logic              start = 1'b0;
  logic              busy;
  logic [2:0]        lane = 3'd0;
  logic [7:0]        margin = 8'h18;
  logic [3:0]        count_limit = 4'd2;
  logic [4:0]        peak_count = 5'd0;
  logic [15:0][10:0] peak_lag = '0;
  logic [15:0][31:0] peak_magnitude = '0;
  logic [3:0][31:0]  group_strength = '0;
  logic [3:0]        lane_group_enable;
  logic [3:0][10:0]  lane_group_start;
  logic [2:0]        view_lane = 3'd0;
  logic [3:0]        view_enable;
  logic [3:0][10:0]  view_start;
  logic [3:0][3:0]   view_count;
  logic              offer = 1'b0;
  logic              tap_ready = 1'b0;
  logic [47:0]       tap_assign;
  logic [2:0]        tap_lane;
  logic              tap_valid;
  int                errors = 0;

  always #1 clock = !clock;

  prp_allocator dut (
    .core_clock        (clock),
    .allocate_clock    (clock),
    .core_reset        (core_reset),
    .start             (start),
    .busy              (busy),
    .lane              (lane),
    .margin            (margin),
    .count_limit       (count_limit),
    .peak_count        (peak_count),
    .peak_lag          (peak_lag),
    .peak_magnitude    (peak_magnitude),
    .group_strength    (group_strength),
    .lane_group_enable (lane_group_enable),
    .lane_group_start  (lane_group_start),
    .view_lane         (view_lane),
    .view_enable       (view_enable),
    .view_start        (view_start),
    .view_count        (view_count),
    .offer             (offer),
    .tap_ready         (tap_ready),
    .tap_assign        (tap_assign),
    .tap_lane          (tap_lane),
    .tap_valid         (tap_valid)
  );

  task automatic check(input logic [63:0] seen, input logic [63:0] expected, input string what);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic set_peaks(input int count, input int lags[16], input longint magnitudes[16]);
    peak_count = 5'(count);
    for (int entry = 0; entry < 16; entry++) begin
      peak_lag[entry] = (entry < count) ? 11'(lags[entry]) : 11'd0;
      peak_magnitude[entry] = (entry < count) ? 32'(magnitudes[entry]) : 32'd0;
    end
  endtask

  // Runs one evaluation and offers its assignment, which is taken after a few cycles
  task automatic evaluate(output int cycles);
    @(negedge clock);
    start = 1'b1;
    @(negedge clock);
    start = 1'b0;
    cycles = 1;
    while (busy) begin
      @(negedge clock);
      cycles++;
    end
    offer = 1'b1;
    @(negedge clock);
    offer = 1'b0;
    check(64'(tap_valid), 64'd1, "tap_valid after the offer");
    check(64'(tap_lane), 64'(lane), "tap_lane");
    repeat (3) begin
      @(negedge clock);
      check(64'(tap_valid), 64'd1, "tap_valid held without ready");
    end
    tap_ready = 1'b1;
    @(negedge clock);
    tap_ready = 1'b0;
    check(64'(tap_valid), 64'd0, "tap_valid after ready");
  endtask

  task automatic check_lane(input logic [47:0] assignment, input logic [19:0] group_state, input string what);
    view_lane = lane;
    #0;
    check(64'(tap_assign), 64'(assignment), {what, " tap_assign"});
    check(64'({view_enable, view_start}), 64'(assignment), {what, " group view"});
    check(64'({view_count, view_enable}), 64'(group_state), {what, " group state"});
  endtask

  // HAND CASES
  task automatic hand_cases();
    int lags[16];
    longint magnitudes[16];
    int cycles;

    // Placement, a conflict with a touched group and a peak with no target
    lane = 3'd0;
    lags = '{100, 300, 105, 500, 700, 900, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    magnitudes = '{1000, 800, 700, 600, 500, 400, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    set_peaks(6, lags, magnitudes);
    evaluate(cycles);
    $display("allocation of 6 peaks: %0d cycles", cycles);
    check_lane({4'hF, 11'd697, 11'd497, 11'd297, 11'd97}, 20'h0000F, "placement");

    // Lane 1 gets groups at 100, 120, 500 and 700
    lane = 3'd1;
    lags = '{103, 123, 503, 703, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    magnitudes = '{50, 40, 60, 70, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    set_peaks(4, lags, magnitudes);
    evaluate(cycles);
    check_lane({4'hF, 11'd700, 11'd500, 11'd120, 11'd100}, 20'h0000F, "lane 1 setup");

    // A strong candidate between a weak and a strong group must beat both, and does not
    lags = '{113, 502, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    magnitudes = '{1000, 900, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    set_peaks(2, lags, magnitudes);
    group_strength = {32'd60, 32'd50, 32'd900, 32'd10};
    evaluate(cycles);
    check_lane({4'hF, 11'd700, 11'd500, 11'd120, 11'd100}, 20'h0000F, "strong group blocks");

    // Against a weak pair it wins, the tie goes to group 0, and the move needs two evaluations
    group_strength = {32'd60, 32'd50, 32'd10, 32'd10};
    evaluate(cycles);
    check_lane({4'hF, 11'd700, 11'd500, 11'd120, 11'd100}, 20'h0001F, "first count");
    evaluate(cycles);
    check_lane({4'hD, 11'd700, 11'd500, 11'd120, 11'd110}, 20'h0000D, "move and disable");

    // An evaluation without the candidate clears the pending counts of untouched groups
    lags = '{400, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    magnitudes = '{5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    set_peaks(1, lags, magnitudes);
    evaluate(cycles);
    check_lane({4'hF, 11'd700, 11'd500, 11'd397, 11'd110}, 20'h0000F, "disabled group placed again");
  endtask

  // MODEL VECTORS
  task automatic model_cases(input string path);
    int file;
    int fields;
    int total;
    int cycles;
    int worst;
    logic [63:0] value;
    logic [47:0] assignment;
    logic [19:0] group_state;
    int lags[16];
    longint magnitudes[16];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      errors++;
      return;
    end
    total = 0;
    worst = 0;
    core_reset = 1'b1;
    repeat (2) @(negedge clock);
    core_reset = 1'b0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h", value);
      if (fields != 1) begin
        break;
      end
      lane = 3'(value);
      fields = $fscanf(file, "%h", value);
      margin = 8'(value);
      fields = $fscanf(file, "%h", value);
      count_limit = 4'(value);
      fields = $fscanf(file, "%h", value);
      peak_count = 5'(value);
      for (int entry = 0; entry < 16; entry++) begin
        fields = $fscanf(file, "%h", value);
        lags[entry] = int'(value);
      end
      for (int entry = 0; entry < 16; entry++) begin
        fields = $fscanf(file, "%h", value);
        magnitudes[entry] = longint'(value);
      end
      set_peaks(int'(peak_count), lags, magnitudes);
      for (int group = 0; group < 4; group++) begin
        fields = $fscanf(file, "%h", value);
        group_strength[group] = 32'(value);
      end
      fields = $fscanf(file, "%h", value);
      assignment = 48'(value);
      fields = $fscanf(file, "%h", value);
      group_state = 20'(value);
      evaluate(cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      check_lane(assignment, group_state, $sformatf("model evaluation %0d", total));
      total++;
    end
    $fclose(file);
    $display("model evaluations: %0d, longest allocation %0d cycles", total, worst);
    if (total < 100) begin
      $display("FAIL only %0d model evaluations read", total);
      errors++;
    end
  endtask

  initial begin
    string path;
    repeat (3) @(negedge clock);
    core_reset = 1'b0;
    hand_cases();
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "allocator_vectors.txt";
    end
    model_cases(path);
    if (errors == 0) begin
      $display("PASS allocator_test");
    end else begin
      $display("FAIL allocator_test: %0d errors", errors);
    end
    $finish;
  end

endmodule
