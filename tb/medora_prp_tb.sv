`timescale 1ns/1ps

module medora_prp_tb;
  import prp_tb_pkg::*;

  localparam real RX_PERIOD_NS   = 1.2047;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS       = 64.0;
  localparam int  FIXED_LAGS[15] = '{0, 1, 2, 7, 8, 63, 64, 65, 127, 128, 1023, 1024, 2040, 2046, 2047};

  typedef enum int {CORE, RX, RING} domain_t;

  // CLOCKS AND RESETS
  real  core_period_ns = 0.8888;
  logic clk_core   = 0;
  logic clk_rx     = 0;
  logic clk_ring   = 0;
  logic clk_scan   = 0;
  logic rst_core_n = 0;
  logic rst_rx_n   = 0;
  logic rst_ring_n = 0;

  // PORTS
  logic [511:0] cap_data;
  logic         cap_valid;
  logic         cap_req;
  logic [2:0]   cap_lane;
  logic [47:0]  tap_assign;
  logic [2:0]   tap_lane;
  logic         tap_valid;
  logic         tap_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_mode = 0;
  logic         scan_en   = 0;
  logic [17:0]  scan_in   = '0;
  logic [17:0]  scan_out;
  logic         core_in_reset;
  logic         core_settled;

  medora_prp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_req       (cap_req),
    .cap_lane      (cap_lane),
    .tap_assign    (tap_assign),
    .tap_lane      (tap_lane),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  prp_ring_driver ring (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  prp_dsp_model dsp (
    .clk_rx   (clk_rx),
    .cap_data (cap_data),
    .cap_valid(cap_valid),
    .cap_req  (cap_req)
  );

  prp_core_monitor core (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .cap_req   (cap_req),
    .cap_lane  (cap_lane),
    .tap_assign(tap_assign),
    .tap_lane  (tap_lane),
    .tap_valid (tap_valid),
    .in_reset  (core_in_reset),
    .settled   (core_settled)
  );

  prp_tap_controller tap (
    .clk_core     (clk_core),
    .core_in_reset(core_in_reset),
    .core_settled (core_settled),
    .tap_assign   (tap_assign),
    .tap_lane     (tap_lane),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready)
  );

  // RX EDGE COUNT
  longint rx_cycle = 0;

  always @(posedge clk_rx)
    rx_cycle++;

  // TEST STATE
  string  test_name = "workload";
  int     seed      = 1;
  int     columns   = 8;
  int     bank_lags[$];

  // WAITING
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic rx_cycles(input int count);
    repeat (count) @(posedge clk_rx);
  endtask

  // Returns just after the falling edge that follows the given rising edge.
  task automatic ring_after(input longint edge_number);
    do
      @(negedge clk_ring);
    while (ring.cycle < edge_number);
    if (ring.cycle != edge_number)
      fail($sformatf("ring edge %0d has passed", edge_number));
  endtask

  task automatic rx_after(input longint edge_number);
    do
      @(negedge clk_rx);
    while (rx_cycle < edge_number);
    if (rx_cycle != edge_number)
      fail($sformatf("rx edge %0d has passed", edge_number));
  endtask

  // RESETS
  // A reset pin changes just after a falling edge of its own clock, so the
  // bench knows the edge at which the domain leaves reset: the third rising
  // edge after the release.
  task automatic set_reset_pin(input domain_t domain, input logic value);
    case (domain)
      CORE: begin @(negedge clk_core); rst_core_n = value; end
      RX:   begin @(negedge clk_rx);   rst_rx_n   = value; end
      RING: begin @(negedge clk_ring); rst_ring_n = value; end
    endcase
  endtask

  task automatic pulse_reset(input domain_t domain, input real length_ns);
    realtime start;
    set_reset_pin(domain, 0);
    start = $realtime;
    #(length_ns);
    case (domain)
      CORE: while ($realtime - start < length_ns) @(negedge clk_core);
      RX:   while ($realtime - start < length_ns) @(negedge clk_rx);
      RING: while ($realtime - start < length_ns) @(negedge clk_ring);
    endcase
    set_reset_pin(domain, 1);
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_rx_n   = 0;
    rst_ring_n = 0;
    #(100.0 + real'($urandom % 20));
    fork
      begin #(real'($urandom % 7)); set_reset_pin(CORE, 1); end
      begin #(real'($urandom % 7)); set_reset_pin(RX, 1); end
      begin #(real'($urandom % 7)); set_reset_pin(RING, 1); end
    join
    ring_cycles(20);
    dsp.live = 1;
  endtask

  // REGISTER ACCESS
  task automatic read(input int index, output logic [31:0] value);
    ring.read(index, value);
  endtask

  task automatic write(input int index, input logic [31:0] value);
    ring.write(index, value);
  endtask

  task automatic expect_register(input int index, input logic [31:0] expected, input string what);
    ring.expect_register(index, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_field(input int index, input logic [31:0] expected, input logic [31:0] mask, input string what);
    ring.expect_register(index, expected, mask, what);
  endtask

  task automatic read_capability();
    logic [31:0] value;
    read(REG_CAPABILITY, value);
    columns = int'(value[3:0]);
    if (columns < 6 || columns > 8 || value[31:4] !== {8'h00, 12'd2048, 4'd4, 4'd8})
      fail($sformatf("CAPABILITY reads 0x%08h", value));
  endtask

  // RUN CONTROL
  task automatic program_run(input logic [7:0] lanes, input int window_count, input logic [7:0] multiple,
                             input logic [11:0] hysteresis);
    write(REG_WINDOWS, window_count - 1);
    write(REG_FLOOR_MULTIPLE, multiple);
    write(REG_HYSTERESIS, hysteresis);
    write(REG_LANE_ENABLE, lanes);
    core.lane_mask = lanes;
  endtask

  task automatic wait_requests(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (core.rises < count && $realtime < limit)
      #(20.0);
    if (core.rises < count)
      fail($sformatf("%s: capture request %0d not seen, %0d so far", what, count, core.rises));
  endtask

  task automatic wait_falls(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (core.falls < count && $realtime < limit)
      #(20.0);
    if (core.falls < count)
      fail($sformatf("%s: cap_req fall %0d not seen, %0d so far", what, count, core.falls));
  endtask

  task automatic wait_transfers(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (tap.transfers.size() < count && $realtime < limit)
      #(50.0);
    if (tap.transfers.size() < count)
      fail($sformatf("%s: assignment %0d not transferred", what, count));
  endtask

  task automatic wait_offers(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (tap.offers < count && $realtime < limit)
      #(50.0);
    if (tap.offers < count)
      fail($sformatf("%s: assignment %0d not offered", what, count));
  endtask

  // Polls STATUS until no run is active.
  task automatic wait_stopped(input real timeout_ns, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    read(REG_STATUS, status);
    while (status[0] && $realtime < limit) begin
      #(500.0);
      read(REG_STATUS, status);
    end
    if (status[0])
      fail($sformatf("%s: run still active", what));
  endtask

  // RESULT CHECKS
  function automatic void add_lag(input int lag);
    if (lag >= 0 && lag < LAGS && !(lag inside {bank_lags}))
      bank_lags.push_back(lag);
  endfunction

  // Compares the detection registers with the bench's detection on the case's
  // bank totals, which must agree with the case where the case applies. A
  // window delivered `scale` times over adds up to scale times its totals.
  task automatic check_detection(input int run, input int lane, input int scale, input int multiple, input string what);
    detect_from_case(run, scale, multiple < 0 ? 8'(case_header(HEAD_MULTIPLE)) : 8'(multiple));
    if (multiple < 0) begin
      check_value({what, ": floor sum of the bench against the case"}, bench_floor, case_result(run, RESULT_FLOOR) * scale);
      check_value({what, ": peaks of the bench against the case"}, bench_peaks, case_result(run, RESULT_PEAKS));
      for (int i = 0; i < bench_peaks; i++)
        check_value($sformatf("%s: peak %0d of the bench against the case", what, i),
                    {21'd0, 11'(bench_peak_lag[i]), bench_peak_mag[i]},
                    {case_result(run, RESULT_PEAK_LIST + i)[42:32], 32'(case_result(run, RESULT_PEAK_LIST + i)[31:0] * scale)});
    end

    expect_register(REG_PEAK_COUNT, bench_peaks | (lane << 8), {what, ": PEAK_COUNT"});
    expect_register(REG_FLOOR_SUM_LO, bench_floor[31:0], {what, ": FLOOR_SUM_LO"});
    expect_register(REG_FLOOR_SUM_HI, {22'd0, bench_floor[41:32]}, {what, ": FLOOR_SUM_HI"});
    for (int i = 0; i < 16; i++) begin
      write(REG_PEAK_SELECT, i);
      expect_register(REG_PEAK_LAG, i < bench_peaks ? 32'(bench_peak_lag[i]) : 32'd0, $sformatf("%s: PEAK_LAG %0d", what, i));
      expect_register(REG_PEAK_MAG, i < bench_peaks ? bench_peak_mag[i] : 32'd0, $sformatf("%s: PEAK_MAG %0d", what, i));
    end
  endtask

  task automatic check_groups(input int lane, input logic [31:0] lags_lo, input logic [31:0] lags_hi,
                              input logic [31:0] state, input string what);
    write(REG_GROUP_SELECT, lane);
    expect_register(REG_GROUP_LAGS_LO, lags_lo, {what, ": GROUP_LAGS_LO"});
    expect_register(REG_GROUP_LAGS_HI, lags_hi, {what, ": GROUP_LAGS_HI"});
    expect_register(REG_GROUP_STATE, state, {what, ": GROUP_STATE"});
  endtask

  // Reads BANK_DATA at fixed lags, beside the strongest peaks of the last
  // detection, at the key lags of the case and at one random lag.
  task automatic check_banks(input int run, input int scale, input string what);
    bank_lags.delete();
    foreach (FIXED_LAGS[i])
      add_lag(FIXED_LAGS[i]);
    for (int i = 0; i < bench_peaks && i < 4; i++) begin
      add_lag(bench_peak_lag[i] - 1);
      add_lag(bench_peak_lag[i] + 1);
    end
    for (int i = 0; i < case_key_count; i++)
      add_lag(int'(case_keys[i][42:32]));
    add_lag(int'($urandom % LAGS));
    foreach (bank_lags[i]) begin
      write(REG_BANK_ADDR, bank_lags[i]);
      expect_register(REG_BANK_DATA, case_bank(run, bank_lags[i]) * scale, $sformatf("%s: BANK_DATA lag %0d", what, bank_lags[i]));
    end
    for (int i = 0; i < case_key_count; i++)
      check_value($sformatf("%s: key lag %0d of the case", what, case_keys[i][42:32]),
                  case_keys[i][31:0], case_bank(run, int'(case_keys[i][42:32])));
  endtask

  // Compares every register result of a run with the model's case: the
  // assignment transferred, detection, the lane's groups and the bank totals.
  task automatic check_result(input int run, input int lane, input int scale, input int transfer, input string what,
                              input int group_lane = -1, input int multiple = -1);
    if (transfer >= 0 && tap.transfers.size() <= transfer) begin
      fail($sformatf("%s: assignment %0d missing", what, transfer));
    end else if (transfer >= 0) begin
      check_value({what, ": tap_assign"}, tap.transfers[transfer].assign_value, case_result(run, RESULT_TAP));
      check_value({what, ": tap_lane"}, tap.transfers[transfer].lane, lane);
    end
    check_detection(run, lane, scale, multiple, what);
    check_groups(group_lane < 0 ? lane : group_lane, case_result(run, RESULT_LAGS_LO), case_result(run, RESULT_LAGS_HI),
                 case_result(run, RESULT_GROUP_STATE), what);
    expect_field(REG_EVENTS, case_result(run, RESULT_SATURATED), 32'h1, {what, ": EVENTS saturation"});
    check_banks(run, scale, what);
  endtask

  `include "medora_prp_tests.svh"

  // MAIN
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      check(core_period_ns > 0.1 && core_period_ns < 100.0, "period_ns is out of range");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));

    fork
      forever #(core_period_ns / 2.0) clk_core = !clk_core;
      forever #(RX_PERIOD_NS / 2.0) clk_rx = !clk_rx;
      forever #(RING_PERIOD_NS / 2.0) clk_ring = !clk_ring;
    join_none

    fork
      begin
        run_test(test_name);
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
      begin
        #(watchdog_limit(test_name));
        fail($sformatf("watchdog: test %s still running", test_name));
        $finish;
      end
    join_none
  end

endmodule
