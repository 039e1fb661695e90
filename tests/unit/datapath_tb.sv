// Unit testbench of the capture, aligner, correlator and accumulator path against a reference correlation.
`timescale 1ps/1ps

module datapath_tb;

  parameter int LAG_COLUMNS = 8;

  localparam int PASSES = (2048 + LAG_COLUMNS - 1) / LAG_COLUMNS;
  localparam int WINDOW = LAG_COLUMNS + 63;

  // Edges of each gated region, counted from the edge that samples pass_start
  localparam int ALIGN_FIRST = 0;
  localparam int ALIGN_LAST = 129;
  localparam int SLICE_FIRST = 3;
  localparam int SLICE_LAST = 130;
  localparam int ROOT_FIRST = 4;
  localparam int ROOT_LAST = 133;
  localparam int DONE_EDGE = 133;
  localparam int BANK_FIRST = 134;
  localparam int BANK_LAST = 138;
  localparam int READ_LATENCY = 2;

  // Inputs change this long after the edge, because flops on a gated clock sample after the testbench assignments of the same edge
  localparam int DRIVE = 100;

  // CLOCKS AND RESETS
  logic core_clock = 1'b0;
  logic rx_clock = 1'b0;
  logic core_reset = 1'b1;
  logic rx_reset = 1'b1;

  always #444 core_clock = ~core_clock;
  always #602 rx_clock = ~rx_clock;

  // CAPTURE SIDE
  logic         arm = 1'b0;
  logic [511:0] cap_data = '0;
  logic         cap_valid = 1'b0;
  logic         capture_gate_enable;
  logic         capture_clock;
  logic         armed;
  logic         done;
  logic         fail;
  logic         rx_ready;
  logic         write_enable;
  logic [6:0]   write_row;
  logic [511:0] write_word;

  // CORE SIDE
  logic [3:0]   align_enable = '0;
  logic [7:0]   slice_enable = '0;
  logic         root_enable = 1'b0;
  logic [3:0]   bank_enable = '0;
  logic [3:0]   align_clock;
  logic [7:0]   slice_clock;
  logic         root_clock;
  logic [3:0]   bank_clock;
  logic         pass_start = 1'b0;
  logic [10:0]  pass_base_in = '0;
  logic [5:0]   error_read_enable;
  logic [41:0]  error_read_row;
  logic [383:0] error_read_data;
  logic [1:0]   decision_read_enable;
  logic [13:0]  decision_read_row;
  logic [127:0] decision_read_data;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [10:0]  word_pass_base;
  logic [383:0] error_word;
  logic [511:0] error_triple;
  logic [WINDOW-1:0] select_triple;
  logic [WINDOW-1:0] select_single;
  logic [WINDOW-1:0] negate;
  logic         aligner_idle;
  logic         pass_done;
  logic [10:0]  pass_base;
  logic [22*LAG_COLUMNS-1:0] totals;
  logic         pass_saturated;
  logic         first_window = 1'b1;
  logic         detector_request = 1'b0;
  logic [10:0]  detector_lag = '0;
  logic [31:0]  detector_data;
  logic         detector_valid;
  logic         bridge_request = 1'b0;
  logic [10:0]  bridge_lag = '0;
  logic [31:0]  bridge_data;
  logic         bridge_valid;
  logic         accumulator_idle;

  // CLOCK GATES
  prp_clock_gate u_capture_gate (
    .clock       (rx_clock),
    .enable      (capture_gate_enable),
    .test_enable (1'b0),
    .gated_clock (capture_clock)
  );

  for (genvar i = 0; i < 4; i++) begin : g_align_gate
    prp_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (align_enable[i] | core_reset),
      .test_enable (1'b0),
      .gated_clock (align_clock[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_slice_gate
    prp_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (slice_enable[i] | core_reset),
      .test_enable (1'b0),
      .gated_clock (slice_clock[i])
    );
  end

  prp_clock_gate u_root_gate (
    .clock       (core_clock),
    .enable      (root_enable | core_reset),
    .test_enable (1'b0),
    .gated_clock (root_clock)
  );

  for (genvar i = 0; i < 4; i++) begin : g_bank_gate
    prp_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (bank_enable[i] | core_reset),
      .test_enable (1'b0),
      .gated_clock (bank_clock[i])
    );
  end

  // DESIGN UNDER TEST
  prp_capture u_capture (
    .rx_clock            (rx_clock),
    .capture_clock       (capture_clock),
    .rx_reset            (rx_reset),
    .arm                 (arm),
    .cap_data            (cap_data),
    .cap_valid           (cap_valid),
    .capture_gate_enable (capture_gate_enable),
    .armed               (armed),
    .done                (done),
    .fail                (fail),
    .rx_ready            (rx_ready),
    .write_enable        (write_enable),
    .write_row           (write_row),
    .write_word          (write_word)
  );

  // Error macros E0 to E5, channels 0 0 1 2 3 3
  for (genvar m = 0; m < 6; m++) begin : g_error_macro
    localparam int CHANNEL = (m < 2) ? 0 : ((m < 5) ? m - 1 : 3);
    prp_regfile_128x64 u_macro (
      .rclk      (align_clock[CHANNEL]),
      .ren_in    (error_read_enable[m]),
      .raddr_in  (error_read_row[7*m +: 7]),
      .rdata_out (error_read_data[64*m +: 64]),
      .wclk      (capture_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  (write_word[128+64*m +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Decision macros D0 and D1, channels 1 and 2
  for (genvar k = 0; k < 2; k++) begin : g_decision_macro
    prp_regfile_128x64 u_macro (
      .rclk      (align_clock[k+1]),
      .ren_in    (decision_read_enable[k]),
      .raddr_in  (decision_read_row[7*k +: 7]),
      .rdata_out (decision_read_data[64*k +: 64]),
      .wclk      (capture_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  (write_word[64*k +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  prp_aligner #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_aligner (
    .core_clock           (core_clock),
    .align_clock          (align_clock),
    .core_reset           (core_reset),
    .pass_start           (pass_start),
    .pass_base            (pass_base_in),
    .error_read_enable    (error_read_enable),
    .error_read_row       (error_read_row),
    .error_read_data      (error_read_data),
    .decision_read_enable (decision_read_enable),
    .decision_read_row    (decision_read_row),
    .decision_read_data   (decision_read_data),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_pass_base       (word_pass_base),
    .error_word           (error_word),
    .error_triple         (error_triple),
    .select_triple        (select_triple),
    .select_single        (select_single),
    .negate               (negate),
    .aligner_idle         (aligner_idle)
  );

  prp_correlator #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_correlator (
    .core_clock     (core_clock),
    .slice_clock    (slice_clock),
    .root_clock     (root_clock),
    .core_reset     (core_reset),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_pass_base (word_pass_base),
    .error_word     (error_word),
    .error_triple   (error_triple),
    .select_triple  (select_triple),
    .select_single  (select_single),
    .negate         (negate),
    .pass_done      (pass_done),
    .pass_base      (pass_base),
    .totals         (totals),
    .pass_saturated (pass_saturated)
  );

  prp_accumulator #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_accumulator (
    .core_clock       (core_clock),
    .bank_clock       (bank_clock),
    .core_reset       (core_reset),
    .scan_enable      (1'b0),
    .pass_done        (pass_done),
    .pass_base        (pass_base),
    .totals           (totals),
    .first_window     (first_window),
    .detector_request (detector_request),
    .detector_lag     (detector_lag),
    .detector_data    (detector_data),
    .detector_valid   (detector_valid),
    .bridge_request   (bridge_request),
    .bridge_lag       (bridge_lag),
    .bridge_data      (bridge_data),
    .bridge_valid     (bridge_valid),
    .accumulator_idle (accumulator_idle)
  );

  // REFERENCE
  int decision_level [8192];
  int error_value [8192];
  longint expected_bank [2048];
  int errors = 0;

  function automatic longint reference_lag(int lag);
    longint sum;
    sum = 0;
    for (int n = lag; n < 8192; n++) begin
      sum += longint'(error_value[n]) * longint'(decision_level[n-lag]);
    end
    return sum;
  endfunction

  // PASS SEQUENCER AND GATE SCHEDULE
  // Each gate passes exactly the edges that its region needs, so a latency that differs from the schedule fails the test.
  int  edge_count = 0;
  int  pass_edges [$];
  int  read_edges [$];
  int  next_pass = 0;
  int  pass_total = 0;
  int  next_start = 0;
  int  spacing_mode = 0;
  int  done_count = 0;
  bit  read_gate_hold = 1'b0;

  function automatic bit covered(int edge_number, int first, int last, ref int starts [$]);
    for (int i = starts.size() - 1; i >= 0 && i >= starts.size() - 4; i--) begin
      if (edge_number >= starts[i] + first && edge_number <= starts[i] + last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pass_spacing();
    if (spacing_mode == 0) begin
      return 128;
    end
    if (spacing_mode == 1) begin
      return 132;
    end
    return 128 + $urandom_range(0, 12);
  endfunction

  // Every testbench process runs 1 ps after the core edge, when the edge count and the design outputs have settled
  task automatic tick();
    @(posedge core_clock);
    #1;
  endtask

  always @(posedge core_clock) begin
    edge_count <= edge_count + 1;
  end

  always begin
    tick();
    if (!core_reset && next_pass < pass_total && edge_count + 1 >= next_start) begin
      pass_start <= #DRIVE 1'b1;
      pass_base_in <= #DRIVE 11'(LAG_COLUMNS * (next_pass % PASSES));
      pass_edges.push_back(edge_count + 1);
      next_pass = next_pass + 1;
      next_start = edge_count + 1 + pass_spacing();
    end else begin
      pass_start <= #DRIVE 1'b0;
    end
    align_enable <= #DRIVE {4{covered(edge_count + 1, ALIGN_FIRST, ALIGN_LAST, pass_edges)}};
    slice_enable <= #DRIVE {8{covered(edge_count + 1, SLICE_FIRST, SLICE_LAST, pass_edges)}};
    root_enable <= #DRIVE covered(edge_count + 1, ROOT_FIRST, ROOT_LAST, pass_edges);
    bank_enable <= #DRIVE {4{covered(edge_count + 1, BANK_FIRST, BANK_LAST, pass_edges) | covered(edge_count + 1, 0, 1, read_edges) | read_gate_hold}};

    // Pass results
    if (!core_reset) begin
      if (pass_saturated) begin
        $display("ERROR: saturation flagged on legal input");
        errors++;
      end
      if (pass_done) begin
        if (pass_edges.size() <= done_count || edge_count != pass_edges[done_count] + DONE_EDGE) begin
          $display("ERROR: pass_done of pass %0d at edge %0d, not %0d after its start", done_count, edge_count, DONE_EDGE);
          errors++;
        end
        if (pass_base != 11'(LAG_COLUMNS * (done_count % PASSES))) begin
          $display("ERROR: pass_base %0d at pass %0d", pass_base, done_count);
          errors++;
        end
        done_count = done_count + 1;
      end
    end
  end

  // ALIGNER MAPPING CHECK
  // Element i of word w must hold the decision of symbol 64w - (base + C - 1) + i, and nothing before symbol 0.
  int aligned_word = 0;
  int aligned_invalid = 0;
  int aligned_checked = 0;

  always begin
    tick();
    if (!core_reset && word_valid) begin
      int base;
      aligned_word = word_first ? 0 : aligned_word + 1;
      base = int'(word_pass_base);
      for (int i = 0; i < WINDOW; i++) begin
        int symbol;
        logic [2:0] expected;
        symbol = 64 * aligned_word - (base + LAG_COLUMNS - 1) + i;
        if (symbol < 0) begin
          expected = 3'b000;
          aligned_invalid++;
        end else begin
          expected = {decision_level[symbol] == 3 || decision_level[symbol] == -3, decision_level[symbol] == 1 || decision_level[symbol] == -1, decision_level[symbol] < 0};
        end
        if ({select_triple[i], select_single[i], negate[i]} != expected) begin
          if (errors < 10) begin
            $display("ERROR: base %0d word %0d element %0d is %b, expected %b", base, aligned_word, i, {select_triple[i], select_single[i], negate[i]}, expected);
          end
          errors++;
        end
      end
      for (int j = 0; j < 64; j++) begin
        if ($signed(error_word[6*j +: 6]) != error_value[64*aligned_word+j] || $signed(error_triple[8*j +: 8]) != 3 * error_value[64*aligned_word+j]) begin
          if (errors < 10) begin
            $display("ERROR: base %0d word %0d symbol %0d error or 3e wrong", base, aligned_word, j);
          end
          errors++;
        end
      end
      aligned_checked++;
    end
  end

  // STIMULUS TASKS
  task automatic make_window(int mode);
    for (int n = 0; n < 8192; n++) begin
      int code;
      code = $urandom_range(0, 3);
      error_value[n] = $urandom_range(0, 63) - 32;
      if (mode == 1 && n >= 8192 - 2048) begin
        code = 3;
      end
      if (mode == 2) begin
        code = 0;
        error_value[n] = -32;
      end
      if (mode == 3) begin
        code = (n % 2 == 0) ? 3 : 0;
        error_value[n] = (n % 2 == 0) ? 31 : -32;
      end
      decision_level[n] = 2 * code - 3;
    end
  endtask

  function automatic logic [511:0] window_word(int word);
    logic [511:0] data;
    for (int j = 0; j < 64; j++) begin
      data[2*j +: 2] = 2'((decision_level[64*word+j] + 3) / 2);
      data[128+6*j +: 6] = 6'(error_value[64*word+j]);
    end
    return data;
  endfunction

  task automatic capture_window(int delay);
    @(posedge rx_clock);
    arm <= #DRIVE 1'b1;
    while (!armed) begin
      @(posedge rx_clock);
    end
    repeat (delay) begin
      @(posedge rx_clock);
      cap_data <= #DRIVE {16{$urandom()}};
    end
    for (int w = 0; w < 128; w++) begin
      @(posedge rx_clock);
      cap_valid <= #DRIVE 1'b1;
      cap_data <= #DRIVE window_word(w);
    end
    @(posedge rx_clock);
    cap_valid <= #DRIVE 1'b0;
    cap_data <= #DRIVE {16{$urandom()}};
    while (!done) begin
      @(posedge rx_clock);
      if (fail) begin
        $display("ERROR: capture failed");
        errors++;
        break;
      end
    end
    arm <= #DRIVE 1'b0;
    while (done) begin
      @(posedge rx_clock);
    end
  endtask

  task automatic correlate_window(bit first);
    int start_count;
    tick();
    first_window <= #DRIVE first;
    start_count = done_count;
    pass_total <= pass_total + PASSES;
    while (done_count < start_count + PASSES) begin
      tick();
    end
    while (!accumulator_idle || !aligner_idle) begin
      tick();
    end
    repeat (4) begin
      tick();
    end
    for (int k = 0; k < 2048; k++) begin
      if (first) begin
        expected_bank[k] = reference_lag(k);
      end else begin
        expected_bank[k] += reference_lag(k);
      end
    end
  endtask

  // Reads every lag through the detector port, one request a cycle, and checks data and latency
  task automatic check_banks(string label);
    int response_edges [$];
    int response_lags [$];
    int mismatches;
    int requested;
    mismatches = 0;
    requested = 0;

    // The bank gates are planned one edge ahead of each request, as a sequencer does
    tick();
    read_edges.push_back(edge_count + 2);
    while (requested < 2048 || response_lags.size() > 0) begin
      tick();
      if (detector_valid) begin
        if (response_lags.size() == 0 || response_edges[0] != edge_count) begin
          $display("ERROR: detector strobe at edge %0d out of turn", edge_count);
          errors++;
        end else begin
          if (longint'($signed(detector_data)) != expected_bank[response_lags[0]]) begin
            if (mismatches < 8) begin
              $display("ERROR: %s lag %0d reads %0d, expected %0d", label, response_lags[0], $signed(detector_data), expected_bank[response_lags[0]]);
            end
            mismatches++;
          end
          void'(response_lags.pop_front());
          void'(response_edges.pop_front());
        end
      end else if (response_edges.size() > 0 && response_edges[0] <= edge_count) begin
        $display("ERROR: detector strobe missing for lag %0d", response_lags[0]);
        errors++;
        void'(response_lags.pop_front());
        void'(response_edges.pop_front());
      end
      if (requested < 2048) begin
        detector_request <= #DRIVE 1'b1;
        detector_lag <= #DRIVE 11'(requested);
        read_edges.push_back(edge_count + 2);
        response_lags.push_back(requested);
        response_edges.push_back(edge_count + 1 + READ_LATENCY);
        requested++;
      end else begin
        detector_request <= #DRIVE 1'b0;
      end
    end
    errors += mismatches;
    $display("%s: 2048 lags read, %0d mismatches, lag 1 = %0d, lag 63 = %0d, lag 64 = %0d, lag 2047 = %0d", label, mismatches, expected_bank[1], expected_bank[63], expected_bank[64], expected_bank[2047]);
  endtask

  // Both ports request in one cycle: the detector is served and the bridge request is dropped
  task automatic check_bridge();
    int bridge_seen;
    int detector_seen;
    bridge_seen = 0;
    detector_seen = 0;
    tick();
    read_edges.push_back(edge_count + 2);
    tick();
    bridge_request <= #DRIVE 1'b1;
    bridge_lag <= #DRIVE 11'd1234;
    tick();
    bridge_request <= #DRIVE 1'b0;
    repeat (4) begin
      tick();
      if (bridge_valid) begin
        bridge_seen++;
        if (longint'($signed(bridge_data)) != expected_bank[1234]) begin
          $display("ERROR: bridge reads %0d at lag 1234, expected %0d", $signed(bridge_data), expected_bank[1234]);
          errors++;
        end
      end
    end
    read_edges.push_back(edge_count + 2);
    tick();
    detector_request <= #DRIVE 1'b1;
    detector_lag <= #DRIVE 11'd17;
    bridge_request <= #DRIVE 1'b1;
    bridge_lag <= #DRIVE 11'd18;
    tick();
    detector_request <= #DRIVE 1'b0;
    bridge_request <= #DRIVE 1'b0;
    repeat (4) begin
      tick();
      if (bridge_valid) begin
        bridge_seen++;
      end
      if (detector_valid) begin
        detector_seen++;
        if (longint'($signed(detector_data)) != expected_bank[17]) begin
          $display("ERROR: detector reads %0d at lag 17, expected %0d", $signed(detector_data), expected_bank[17]);
          errors++;
        end
      end
    end
    if (bridge_seen != 1 || detector_seen != 1) begin
      $display("ERROR: bridge strobes %0d and detector strobes %0d, expected one each", bridge_seen, detector_seen);
      errors++;
    end
  endtask

  // A read request during an update gets no strobe
  task automatic check_busy_drop();
    int strobes;
    strobes = 0;
    read_gate_hold <= 1'b1;
    tick();
    while (!pass_done) begin
      tick();
    end
    detector_request <= #DRIVE 1'b1;
    detector_lag <= #DRIVE 11'd5;
    tick();
    detector_request <= #DRIVE 1'b0;
    repeat (5) begin
      tick();
      if (detector_valid) begin
        strobes++;
      end
    end
    read_gate_hold <= 1'b0;
    if (strobes != 0) begin
      $display("ERROR: a read during an update was served");
      errors++;
    end
  endtask

  // WATCHDOG
  initial begin
    #(64'd2_000_000_000);
    $display("ERROR: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("spacing=%d", spacing_mode)) begin
      spacing_mode = 2;
    end
    repeat (80) begin
      tick();
    end
    core_reset <= 1'b0;
    @(posedge rx_clock);
    rx_reset <= 1'b0;
    repeat (70) begin
      tick();
    end

    // Last 2048 decisions at +3, so a wrapped read of decisions before the window shows at every lag
    make_window(1);
    capture_window(3);
    correlate_window(1'b1);
    check_banks("window 1");

    // Largest products, one pass total at 786432
    make_window(2);
    capture_window(0);
    correlate_window(1'b0);
    check_banks("window 2");

    make_window(3);
    capture_window(7);
    correlate_window(1'b0);
    check_banks("window 3");

    check_bridge();

    // A first window overwrites the banks
    make_window(0);
    capture_window(1);
    fork
      correlate_window(1'b1);
      check_busy_drop();
    join
    check_banks("window 4");

    if (errors == 0) begin
      $display("aligned words checked %0d, elements before symbol 0 %0d", aligned_checked, aligned_invalid);
      $display("TEST PASS columns %0d spacing mode %0d", LAG_COLUMNS, spacing_mode);
    end else begin
      $display("TEST FAIL columns %0d, %0d errors", LAG_COLUMNS, errors);
    end
    $finish;
  end

endmodule
