// Smoke test of the whole top: one lane, two windows of an echo at lag 5, set up and read over the ring.
module top_smoke_test #(
  parameter int LAG_COLUMNS = 8
);

  localparam int LATENCY = 12;
  localparam int ECHO_LAG = 5;
  localparam int SYMBOLS = 8192;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.4444 clk_core = !clk_core;
  always #0.60235 clk_rx = !clk_rx;
  always #2 clk_ring = !clk_ring;

  // PINS
  logic [511:0] cap_data = '0;
  logic         cap_valid = 1'b0;
  logic         cap_req;
  logic [2:0]   cap_lane;
  logic [47:0]  tap_assign;
  logic [2:0]   tap_lane;
  logic         tap_valid;
  logic         tap_ready = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [17:0]  scan_out;

  medora_prp #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_req        (cap_req),
    .cap_lane       (cap_lane),
    .tap_assign     (tap_assign),
    .tap_lane       (tap_lane),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk_scan       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic check(input logic [63:0] seen, input logic [63:0] expected, input string what);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
      errors++;
    end
  endtask

  // WINDOW
  // Random decisions, with echoes of +4 at lag 5 and -2 at lag 300
  logic [1:0] codes[SYMBOLS];
  int         errors_of[SYMBOLS];

  function automatic int level(input logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  function automatic longint correlation(input int lag);
    longint total = 0;
    for (int n = lag; n < SYMBOLS; n++) begin
      total += longint'(errors_of[n] * level(codes[n - lag]));
    end
    return total;
  endfunction

  initial begin
    for (int n = 0; n < SYMBOLS; n++) begin
      codes[n] = 2'($urandom);
    end
    for (int n = 0; n < SYMBOLS; n++) begin
      errors_of[n] = (n >= ECHO_LAG) ? 4 * level(codes[n - ECHO_LAG]) : 0;
      errors_of[n] -= (n >= 300) ? 2 * level(codes[n - 300]) : 0;
    end
  end

  // EXPECTED DETECTION
  // Bank totals of two equal windows, floor, local maxima above 4 x the mean floor, and the sorted list
  longint magnitude[2048];
  longint floor_sum = 0;
  int     peak_lags[$];

  task automatic expected_detection(input int multiple);
    for (int lag = 0; lag < 2048; lag++) begin
      magnitude[lag] = 2 * correlation(lag);
      if (magnitude[lag] < 0) begin
        magnitude[lag] = -magnitude[lag];
      end
      if (lag >= 64) begin
        floor_sum += magnitude[lag];
      end
    end
    for (int lag = 0; lag < 2048; lag++) begin
      bit above_lower;
      bit above_upper;
      above_lower = (lag == 0) || magnitude[lag] > magnitude[lag - 1];
      above_upper = (lag == 2047) || magnitude[lag] >= magnitude[lag + 1];
      if (above_lower && above_upper && 31744 * magnitude[lag] > longint'(multiple) * floor_sum) begin
        int position;
        position = 0;
        while (position < peak_lags.size() && magnitude[peak_lags[position]] >= magnitude[lag]) begin
          position++;
        end
        peak_lags.insert(position, lag);
      end
    end
    while (peak_lags.size() > 16) begin
      void'(peak_lags.pop_back());
    end
  endtask

  // Groups placed from an empty lane: a peak is skipped when covered or near a group
  function automatic logic [47:0] expected_assignment();
    logic [3:0] enable = 4'd0;
    int starts[4] = '{0, 0, 0, 0};
    foreach (peak_lags[index]) begin
      int candidate;
      bit skip;
      candidate = peak_lags[index] < 3 ? 0 : peak_lags[index] - 3;
      candidate = candidate > 2040 ? 2040 : candidate;
      skip = 0;
      for (int group = 0; group < 4; group++) begin
        if (enable[group] && peak_lags[index] >= starts[group] && peak_lags[index] <= starts[group] + 7) begin
          skip = 1;
        end
        if (enable[group] && candidate - starts[group] < 16 && starts[group] - candidate < 16) begin
          skip = 1;
        end
      end
      for (int group = 0; group < 4; group++) begin
        if (!skip && !enable[group]) begin
          enable[group] = 1'b1;
          starts[group] = candidate;
          skip = 1;
        end
      end
    end
    return {enable, 11'(starts[3]), 11'(starts[2]), 11'(starts[1]), 11'(starts[0])};
  endfunction

  // DSP: one burst of 128 words after every rise of cap_req
  int captures = 0;

  initial begin
    forever begin
      @(posedge clk_rx);
      if (cap_req) begin
        repeat (3) @(posedge clk_rx);
        for (int word = 0; word < 128; word++) begin
          logic [511:0] value;
          value = '0;
          for (int j = 0; j < 64; j++) begin
            value[2*j +: 2] = codes[64*word + j];
            value[128 + 6*j +: 6] = 6'(errors_of[64*word + j]);
          end
          @(negedge clk_rx);
          if (!cap_req) begin
            break;
          end
          cap_data = value;
          cap_valid = 1'b1;
          // The first burst has a gap after word 40, so it fails and is requested again
          if (captures == 0 && word == 40) begin
            @(negedge clk_rx);
            cap_valid = 1'b0;
          end
        end
        @(negedge clk_rx);
        cap_valid = 1'b0;
        cap_data = '0;
        captures++;
        wait (!cap_req);
      end
    end
  end

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint request_fall = 0;
  longint window_cycles = 0;
  longint detect_begin = 0;
  longint detect_cycles = 0;
  longint allocate_begin = 0;
  longint allocate_cycles = 0;
  logic   request_last = 1'b0;
  logic   detect_last = 1'b0;
  logic   allocate_last = 1'b0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!cap_req && request_last) begin
      request_fall = core_cycle;
    end
    if (cap_req && !request_last && request_fall != 0) begin
      window_cycles = core_cycle - request_fall;
    end
    if (dut.detect_busy && !detect_last) begin
      detect_begin = core_cycle;
    end
    if (!dut.detect_busy && detect_last) begin
      detect_cycles = core_cycle - detect_begin;
    end
    if (dut.allocate_busy && !allocate_last) begin
      allocate_begin = core_cycle;
    end
    if (!dut.allocate_busy && allocate_last) begin
      allocate_cycles = core_cycle - allocate_begin;
    end
    request_last = cap_req;
    detect_last = dut.detect_busy;
    allocate_last = dut.allocate_busy;
  end

  // RING ACCESS
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] number, input logic [7:0] address,
                             input logic [31:0] data, output logic [7:0] answer, output logic [31:0] value);
    logic [7:0] bytes[7];
    logic [7:0] seen[7];
    bytes = '{command, number, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int index = 0; index < 7; index++) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (LATENCY - 7) @(negedge clk_ring);
    for (int index = 0; index < 7; index++) begin
      @(negedge clk_ring);
      check(64'(ring_out_frame), 64'd1, "ring_out_frame of an answer");
      seen[index] = ring_out_data;
    end
    answer = seen[2];
    value = {seen[6], seen[5], seen[4], seen[3]};
    repeat (10) @(negedge clk_ring);
  endtask

  task automatic ring_write(input int index, input logic [31:0] data);
    logic [7:0] answer;
    logic [31:0] value;
    ring_packet(8'h02, 8'h01, 8'(index), data, answer, value);
    check(64'(answer), 64'(8'h80 | 8'(index)), $sformatf("answer to the write of register %0d", index));
  endtask

  task automatic ring_read(input int index, output logic [31:0] value);
    logic [7:0] answer;
    ring_packet(8'h03, 8'h01, 8'(index), 32'h0, answer, value);
    check(64'(answer), 64'(8'h80 | 8'(index)), $sformatf("answer to the read of register %0d", index));
  endtask

  // SEQUENCE
  initial begin
    logic [7:0] answer;
    logic [31:0] value;
    int bank_lags[6] = '{0, 1, ECHO_LAG, 100, 300, 2047};

    repeat (30) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    ring_packet(8'h01, 8'h01, 8'h00, 32'h0, answer, value);
    ring_read(0, value);
    check(64'(value), 64'h50520001, "ID");
    ring_read(1, value);
    check(64'(value), 64'(32'h00800480 | 32'(LAG_COLUMNS)), "CAPABILITY");
    ring_write(3, 32'h04);
    ring_write(4, 32'h01);
    ring_write(2, 32'h01);
    ring_read(7, value);
    check(64'(value[0]), 64'd1, "STATUS run active");
    ring_packet(8'h03, 8'h01, 8'd18, 32'h5A5A5A5A, answer, value);
    check(64'({answer, value}), 64'({8'h40 | 8'd18, 32'h5A5A5A5A}), "BANK_DATA read during a run");

    // One run on lane 2, then stop
    ring_write(2, 32'h00);
    expected_detection(8'h40);
    wait (tap_valid);
    check(64'(tap_lane), 64'd2, "tap_lane");
    check(64'(tap_assign), 64'(expected_assignment()), "tap_assign");
    repeat (5) @(negedge clk_core);
    tap_ready = 1'b1;
    @(negedge clk_core);
    tap_ready = 1'b0;
    check(64'(tap_valid), 64'd0, "tap_valid after ready");
    repeat (20) @(negedge clk_ring);

    ring_read(7, value);
    check(64'(value[7:0]), 64'(8'b000_010_0_0), "STATUS after the run");
    check(64'(value[16:8]), 64'd0, "STATUS windows completed, none after the run");
    ring_read(8, value);
    check(64'(value), 64'd1, "RUN_COUNT");
    ring_read(9, value);
    check(64'(value), 64'd1, "CAPTURE_FAILS");
    ring_read(10, value);
    check(64'(value), 64'd2, "EVENTS");
    ring_write(10, 32'd2);
    ring_read(10, value);
    check(64'(value), 64'd0, "EVENTS after the clear");
    ring_read(11, value);
    check(64'(value), 64'(floor_sum[31:0]), "FLOOR_SUM_LO");
    ring_read(12, value);
    check(64'(value), 64'(floor_sum[41:32]), "FLOOR_SUM_HI");
    ring_read(13, value);
    check(64'(value), 64'(32'h200 | 32'(peak_lags.size())), "PEAK_COUNT");
    for (int entry = 0; entry < 16; entry++) begin
      ring_write(14, 32'(entry));
      ring_read(15, value);
      check(64'(value), (entry < peak_lags.size()) ? 64'(peak_lags[entry]) : 64'd0, $sformatf("PEAK_LAG %0d", entry));
      ring_read(16, value);
      check(64'(value), (entry < peak_lags.size()) ? 64'(magnitude[peak_lags[entry]]) : 64'd0,
            $sformatf("PEAK_MAG %0d", entry));
    end
    ring_write(19, 32'd2);
    ring_read(22, value);
    check(64'(value), 64'(expected_assignment() >> 44), "GROUP_STATE of lane 2");

    // Bank totals of two windows
    foreach (bank_lags[index]) begin
      int lag;
      logic [31:0] total;
      lag = bank_lags[index];
      ring_write(17, 32'(lag));
      ring_read(18, value);
      total = 32'(2 * correlation(lag));
      check(64'(value), 64'(total), $sformatf("BANK_DATA of lag %0d", lag));
    end

    $display("peaks %0d, first at lag %0d, floor sum %0d", peak_lags.size(), peak_lags[0], floor_sum);
    $display("lag columns %0d, captures %0d, window %0d core cycles, detection %0d, allocation %0d",
             LAG_COLUMNS, captures, window_cycles, detect_cycles, allocate_cycles);
    if (errors == 0) begin
      $display("PASS top_smoke_test");
    end else begin
      $display("FAIL top_smoke_test: %0d errors", errors);
    end
    $finish;
  end

endmodule
