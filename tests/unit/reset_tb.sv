// Four-state unit testbench: every control output of the datapath units is known once the resets have acted.
`timescale 1ps/1ps

module reset_tb;

  parameter int LAG_COLUMNS = 8;

  localparam int WINDOW = LAG_COLUMNS + 63;

  logic core_clock = 1'b0;
  logic rx_clock = 1'b0;
  logic core_reset = 1'b1;
  logic rx_reset = 1'b1;

  always #444 core_clock = ~core_clock;
  always #602 rx_clock = ~rx_clock;

  logic         capture_gate_enable;
  logic         capture_clock;
  logic         armed;
  logic         done;
  logic         fail;
  logic         rx_ready;
  logic         write_enable;
  logic [6:0]   write_row;
  logic [511:0] write_word;
  logic [3:0]   align_clock;
  logic [7:0]   slice_clock;
  logic         root_clock;
  logic [3:0]   bank_clock;
  logic [5:0]   error_read_enable;
  logic [41:0]  error_read_row;
  logic [1:0]   decision_read_enable;
  logic [13:0]  decision_read_row;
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
  logic [31:0]  detector_data;
  logic         detector_valid;
  logic [31:0]  bridge_data;
  logic         bridge_valid;
  logic         accumulator_idle;
  logic         synchronized_reset;
  logic [1:0]   synchronized_level;
  logic         selected_clock;

  // Every gate is forced open in reset, as the sequencer does
  prp_clock_gate u_capture_gate (
    .clock       (rx_clock),
    .enable      (capture_gate_enable),
    .test_enable (1'b0),
    .gated_clock (capture_clock)
  );

  for (genvar i = 0; i < 4; i++) begin : g_core_gate
    prp_clock_gate u_align_gate (
      .clock       (core_clock),
      .enable      (core_reset),
      .test_enable (1'b0),
      .gated_clock (align_clock[i])
    );

    prp_clock_gate u_bank_gate (
      .clock       (core_clock),
      .enable      (core_reset),
      .test_enable (1'b0),
      .gated_clock (bank_clock[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_slice_gate
    prp_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (core_reset),
      .test_enable (1'b0),
      .gated_clock (slice_clock[i])
    );
  end

  prp_clock_gate u_root_gate (
    .clock       (core_clock),
    .enable      (core_reset),
    .test_enable (1'b0),
    .gated_clock (root_clock)
  );

  prp_capture u_capture (
    .rx_clock            (rx_clock),
    .capture_clock       (capture_clock),
    .rx_reset            (rx_reset),
    .arm                 (1'b0),
    .cap_data            ({512{1'bx}}),
    .cap_valid           (1'b0),
    .capture_gate_enable (capture_gate_enable),
    .armed               (armed),
    .done                (done),
    .fail                (fail),
    .rx_ready            (rx_ready),
    .write_enable        (write_enable),
    .write_row           (write_row),
    .write_word          (write_word)
  );

  prp_aligner #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_aligner (
    .core_clock           (core_clock),
    .align_clock          (align_clock),
    .core_reset           (core_reset),
    .pass_start           (1'b0),
    .pass_base            (11'd0),
    .error_read_enable    (error_read_enable),
    .error_read_row       (error_read_row),
    .error_read_data      ({384{1'bx}}),
    .decision_read_enable (decision_read_enable),
    .decision_read_row    (decision_read_row),
    .decision_read_data   ({128{1'bx}}),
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
    .first_window     (1'b0),
    .detector_request (1'b0),
    .detector_lag     (11'd0),
    .detector_data    (detector_data),
    .detector_valid   (detector_valid),
    .bridge_request   (1'b0),
    .bridge_lag       (11'd0),
    .bridge_data      (bridge_data),
    .bridge_valid     (bridge_valid),
    .accumulator_idle (accumulator_idle)
  );

  prp_reset_sync u_reset_sync (
    .clock       (core_clock),
    .reset_pin_n (~core_reset),
    .reset       (synchronized_reset)
  );

  prp_sync #(
    .WIDTH (2)
  ) u_sync (
    .clock    (core_clock),
    .data_in  ({armed, done}),
    .data_out (synchronized_level)
  );

  prp_clock_mux u_clock_mux (
    .functional_clock (core_clock),
    .scan_clock       (1'b0),
    .scan_mode        (1'b0),
    .selected_clock   (selected_clock)
  );

  initial begin
    int errors;
    errors = 0;
    repeat (72) begin
      @(posedge core_clock);
    end
    #1;
    if ((^{armed, done, fail, rx_ready, write_enable, write_row, capture_gate_enable} === 1'bx)) begin
      $display("ERROR: capture control unknown in reset");
      errors++;
    end
    if ((^{error_read_enable, decision_read_enable, word_valid, word_first, word_last, aligner_idle} === 1'bx)) begin
      $display("ERROR: aligner control unknown in reset");
      errors++;
    end
    if ((^{pass_done, pass_saturated, detector_valid, bridge_valid, accumulator_idle, synchronized_reset, synchronized_level} === 1'bx)) begin
      $display("ERROR: correlator or accumulator control unknown in reset");
      errors++;
    end
    core_reset <= 1'b0;
    rx_reset <= 1'b0;
    repeat (8) begin
      @(posedge core_clock);
    end
    #1;
    if ((^{armed, done, fail, rx_ready, write_enable, write_row, error_read_enable, decision_read_enable, word_valid, aligner_idle, pass_done, pass_saturated, detector_valid, bridge_valid, accumulator_idle, synchronized_reset, selected_clock} === 1'bx)) begin
      $display("ERROR: control unknown after reset");
      errors++;
    end
    if (!aligner_idle || !accumulator_idle || !rx_ready || synchronized_reset) begin
      $display("ERROR: idle levels wrong after reset");
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
