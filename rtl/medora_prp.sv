// Pulse-response profiler top level with clock roots, regional gates, resets and crossings.
module medora_prp #(
  parameter int LAG_COLUMNS = 6
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // DSP
  input  logic [511:0] cap_data,
  input  logic         cap_valid,
  output logic         cap_req,
  output logic [2:0]   cap_lane,

  // Lane adaptation controller
  output logic [47:0]  tap_assign,
  output logic [2:0]   tap_lane,
  output logic         tap_valid,
  input  logic         tap_ready,

  // Register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Test
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // CLOCK ROOTS
  logic core_clock;
  logic rx_clock;
  logic ring_clock;

  prp_clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .selected_clock   (core_clock)
  );

  prp_clock_mux u_rx_clock_mux (
    .functional_clock (clk_rx),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .selected_clock   (rx_clock)
  );

  prp_clock_mux u_ring_clock_mux (
    .functional_clock (clk_ring),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .selected_clock   (ring_clock)
  );

  // RESETS
  logic core_reset;
  logic rx_reset;
  logic ring_reset;

  prp_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_pin_n (rst_core_n),
    .reset       (core_reset)
  );

  prp_reset_sync u_rx_reset_sync (
    .clock       (rx_clock),
    .reset_pin_n (rst_rx_n),
    .reset       (rx_reset)
  );

  prp_reset_sync u_ring_reset_sync (
    .clock       (ring_clock),
    .reset_pin_n (rst_ring_n),
    .reset       (ring_reset)
  );

  // SIGNALS BETWEEN UNITS
  // Sequencer
  logic [2:0]   run_lane;
  logic [7:0]   run_floor_multiple;
  logic [7:0]   run_margin;
  logic [3:0]   run_count_limit;
  logic         arm;
  logic         capture_request;
  logic [2:0]   capture_lane;
  logic         pass_start;
  logic [10:0]  pass_base;
  logic         first_window;
  logic         detect_start;
  logic         allocate_start;
  logic         offer;
  logic         bank_grant;
  logic         bank_deny;
  logic         correlate_enable_ahead;
  logic         accumulate_enable_ahead;
  logic         detect_enable_ahead;
  logic         allocate_enable_ahead;
  logic         run_active;
  logic [2:0]   phase;
  logic [8:0]   windows_done;
  logic         run_done;
  logic         capture_failed;

  // Capture, rx side and synchronized
  logic         arm_rx;
  logic         capture_gate_enable;
  logic         armed_rx;
  logic         done_rx;
  logic         fail_rx;
  logic         rx_ready_rx;
  logic         armed;
  logic         capture_done;
  logic         capture_fail;
  logic         rx_ready;
  logic         capture_write_enable;
  logic [6:0]   capture_write_row;
  logic [511:0] capture_write_word;

  // Aligner and correlator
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
  logic [LAG_COLUMNS+62:0] select_triple;
  logic [LAG_COLUMNS+62:0] select_single;
  logic [LAG_COLUMNS+62:0] negate;
  logic         aligner_idle;
  logic         pass_done;
  logic [10:0]  totals_base;
  logic [22*LAG_COLUMNS-1:0] totals;
  logic         pass_saturated;

  // Accumulator read ports
  logic         accumulator_idle;
  logic         detector_read_request;
  logic [10:0]  detector_read_lag;
  logic [31:0]  detector_read_data;
  logic         detector_read_valid;
  logic         bank_request;
  logic         bank_read_request;
  logic [10:0]  bank_read_lag;
  logic [31:0]  bank_read_data;
  logic         bank_read_valid;

  // Detector and allocator
  logic         detect_busy;
  logic [41:0]  floor_sum;
  logic [4:0]   peak_count;
  logic [2:0]   peak_lane;
  logic [15:0][10:0] peak_lag;
  logic [15:0][31:0] peak_magnitude;
  logic [3:0][31:0]  group_strength;
  logic         allocate_busy;
  logic [3:0]   lane_group_enable;
  logic [3:0][10:0] lane_group_start;
  logic [2:0]   group_select;
  logic [3:0]   view_enable;
  logic [3:0][10:0] view_start;
  logic [3:0][3:0]  view_count;

  // Registers
  logic         run_enable;
  logic [7:0]   lane_enable;
  logic [7:0]   windows;
  logic [7:0]   floor_multiple;
  logic [11:0]  hysteresis;

  // Register bridge
  logic         bridge_request_ring;
  logic [4:0]   bridge_address;
  logic [31:0]  bridge_write_data;
  logic         bridge_write;
  logic         bridge_request;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_read_data;
  logic         bridge_read_error;
  logic         core_ready;
  logic         bridge_acknowledge_ring;
  logic         core_ready_ring;
  logic         ring_gate_enable;

  // CROSSINGS
  prp_sync u_arm_sync (
    .clock    (rx_clock),
    .data_in  (arm),
    .data_out (arm_rx)
  );

  prp_sync #(
    .WIDTH (4)
  ) u_capture_status_sync (
    .clock    (core_clock),
    .data_in  ({rx_ready_rx, fail_rx, done_rx, armed_rx}),
    .data_out ({rx_ready, capture_fail, capture_done, armed})
  );

  prp_sync u_bridge_request_sync (
    .clock    (core_clock),
    .data_in  (bridge_request_ring),
    .data_out (bridge_request)
  );

  prp_sync #(
    .WIDTH (2)
  ) u_bridge_acknowledge_sync (
    .clock    (ring_clock),
    .data_in  ({core_ready, bridge_acknowledge}),
    .data_out ({core_ready_ring, bridge_acknowledge_ring})
  );

  // REGIONAL GATE ENABLES
  // Each core gate takes its enable from a flop beside it on the free clock.
  // The sequencer decides two cycles ahead, this flop registers once more.
  logic g_align0_enable_q;
  logic g_align1_enable_q;
  logic g_align2_enable_q;
  logic g_align3_enable_q;
  logic g_corr0_enable_q;
  logic g_corr1_enable_q;
  logic g_corr2_enable_q;
  logic g_corr3_enable_q;
  logic g_corr4_enable_q;
  logic g_corr5_enable_q;
  logic g_corr6_enable_q;
  logic g_corr7_enable_q;
  logic g_corr_root_enable_q;
  logic g_accum0_enable_q;
  logic g_accum1_enable_q;
  logic g_accum2_enable_q;
  logic g_accum3_enable_q;
  logic g_detect_enable_q;
  logic g_alloc_enable_q;

  always_ff @(posedge core_clock) begin
    g_align0_enable_q <= core_reset || correlate_enable_ahead;
    g_align1_enable_q <= core_reset || correlate_enable_ahead;
    g_align2_enable_q <= core_reset || correlate_enable_ahead;
    g_align3_enable_q <= core_reset || correlate_enable_ahead;
    g_corr0_enable_q <= core_reset || correlate_enable_ahead;
    g_corr1_enable_q <= core_reset || correlate_enable_ahead;
    g_corr2_enable_q <= core_reset || correlate_enable_ahead;
    g_corr3_enable_q <= core_reset || correlate_enable_ahead;
    g_corr4_enable_q <= core_reset || correlate_enable_ahead;
    g_corr5_enable_q <= core_reset || correlate_enable_ahead;
    g_corr6_enable_q <= core_reset || correlate_enable_ahead;
    g_corr7_enable_q <= core_reset || correlate_enable_ahead;
    g_corr_root_enable_q <= core_reset || correlate_enable_ahead;
    g_accum0_enable_q <= core_reset || accumulate_enable_ahead;
    g_accum1_enable_q <= core_reset || accumulate_enable_ahead;
    g_accum2_enable_q <= core_reset || accumulate_enable_ahead;
    g_accum3_enable_q <= core_reset || accumulate_enable_ahead;
    g_detect_enable_q <= core_reset || detect_enable_ahead;
    g_alloc_enable_q <= core_reset || allocate_enable_ahead;
  end

  // REGIONAL GATES
  logic [3:0] align_clock;
  logic [7:0] slice_clock;
  logic       root_clock;
  logic [3:0] bank_clock;
  logic       detect_clock;
  logic       allocate_clock;
  logic       capture_clock;
  logic       ring_gated_clock;

  prp_clock_gate g_align0 (
    .clock       (core_clock),
    .enable      (g_align0_enable_q),
    .test_enable (scan_en),
    .gated_clock (align_clock[0])
  );

  prp_clock_gate g_align1 (
    .clock       (core_clock),
    .enable      (g_align1_enable_q),
    .test_enable (scan_en),
    .gated_clock (align_clock[1])
  );

  prp_clock_gate g_align2 (
    .clock       (core_clock),
    .enable      (g_align2_enable_q),
    .test_enable (scan_en),
    .gated_clock (align_clock[2])
  );

  prp_clock_gate g_align3 (
    .clock       (core_clock),
    .enable      (g_align3_enable_q),
    .test_enable (scan_en),
    .gated_clock (align_clock[3])
  );

  prp_clock_gate g_corr0 (
    .clock       (core_clock),
    .enable      (g_corr0_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[0])
  );

  prp_clock_gate g_corr1 (
    .clock       (core_clock),
    .enable      (g_corr1_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[1])
  );

  prp_clock_gate g_corr2 (
    .clock       (core_clock),
    .enable      (g_corr2_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[2])
  );

  prp_clock_gate g_corr3 (
    .clock       (core_clock),
    .enable      (g_corr3_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[3])
  );

  prp_clock_gate g_corr4 (
    .clock       (core_clock),
    .enable      (g_corr4_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[4])
  );

  prp_clock_gate g_corr5 (
    .clock       (core_clock),
    .enable      (g_corr5_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[5])
  );

  prp_clock_gate g_corr6 (
    .clock       (core_clock),
    .enable      (g_corr6_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[6])
  );

  prp_clock_gate g_corr7 (
    .clock       (core_clock),
    .enable      (g_corr7_enable_q),
    .test_enable (scan_en),
    .gated_clock (slice_clock[7])
  );

  prp_clock_gate g_corr_root (
    .clock       (core_clock),
    .enable      (g_corr_root_enable_q),
    .test_enable (scan_en),
    .gated_clock (root_clock)
  );

  prp_clock_gate g_accum0 (
    .clock       (core_clock),
    .enable      (g_accum0_enable_q),
    .test_enable (scan_en),
    .gated_clock (bank_clock[0])
  );

  prp_clock_gate g_accum1 (
    .clock       (core_clock),
    .enable      (g_accum1_enable_q),
    .test_enable (scan_en),
    .gated_clock (bank_clock[1])
  );

  prp_clock_gate g_accum2 (
    .clock       (core_clock),
    .enable      (g_accum2_enable_q),
    .test_enable (scan_en),
    .gated_clock (bank_clock[2])
  );

  prp_clock_gate g_accum3 (
    .clock       (core_clock),
    .enable      (g_accum3_enable_q),
    .test_enable (scan_en),
    .gated_clock (bank_clock[3])
  );

  prp_clock_gate g_detect (
    .clock       (core_clock),
    .enable      (g_detect_enable_q),
    .test_enable (scan_en),
    .gated_clock (detect_clock)
  );

  prp_clock_gate g_alloc (
    .clock       (core_clock),
    .enable      (g_alloc_enable_q),
    .test_enable (scan_en),
    .gated_clock (allocate_clock)
  );

  // The capture gate opens on the cap_valid pin, so its enable comes straight from the capture unit
  prp_clock_gate g_capture (
    .clock       (rx_clock),
    .enable      (capture_gate_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  prp_clock_gate g_ring (
    .clock       (ring_clock),
    .enable      (ring_gate_enable),
    .test_enable (scan_en),
    .gated_clock (ring_gated_clock)
  );

  // CAPTURE
  prp_capture u_capture (
    .rx_clock            (rx_clock),
    .capture_clock       (capture_clock),
    .rx_reset            (rx_reset),
    .arm                 (arm_rx),
    .cap_data            (cap_data),
    .cap_valid           (cap_valid),
    .capture_gate_enable (capture_gate_enable),
    .armed               (armed_rx),
    .done                (done_rx),
    .fail                (fail_rx),
    .rx_ready            (rx_ready_rx),
    .write_enable        (capture_write_enable),
    .write_row           (capture_write_row),
    .write_word          (capture_write_word)
  );

  // CAPTURE BUFFER
  // Mirrored pairs from west to east: E0 E1, D0 E2, E3 D1, E4 E5. Each macro
  // is read on the aligner gate of its channel and takes no write during shift.
  logic       capture_macro_write;
  logic [63:0] capture_write_mask;

  assign capture_macro_write = capture_write_enable && !scan_en;
  assign capture_write_mask = {64{1'b1}};

  prp_regfile_128x64 u_capture_e0 (
    .rclk      (align_clock[0]),
    .ren_in    (error_read_enable[0]),
    .raddr_in  (error_read_row[6:0]),
    .rdata_out (error_read_data[63:0]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[191:128]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_e1 (
    .rclk      (align_clock[0]),
    .ren_in    (error_read_enable[1]),
    .raddr_in  (error_read_row[13:7]),
    .rdata_out (error_read_data[127:64]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[255:192]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_d0 (
    .rclk      (align_clock[1]),
    .ren_in    (decision_read_enable[0]),
    .raddr_in  (decision_read_row[6:0]),
    .rdata_out (decision_read_data[63:0]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[63:0]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_e2 (
    .rclk      (align_clock[1]),
    .ren_in    (error_read_enable[2]),
    .raddr_in  (error_read_row[20:14]),
    .rdata_out (error_read_data[191:128]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[319:256]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_e3 (
    .rclk      (align_clock[2]),
    .ren_in    (error_read_enable[3]),
    .raddr_in  (error_read_row[27:21]),
    .rdata_out (error_read_data[255:192]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[383:320]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_d1 (
    .rclk      (align_clock[2]),
    .ren_in    (decision_read_enable[1]),
    .raddr_in  (decision_read_row[13:7]),
    .rdata_out (decision_read_data[127:64]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[127:64]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_e4 (
    .rclk      (align_clock[3]),
    .ren_in    (error_read_enable[4]),
    .raddr_in  (error_read_row[34:28]),
    .rdata_out (error_read_data[319:256]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[447:384]),
    .wmask_in  (capture_write_mask)
  );

  prp_regfile_128x64 u_capture_e5 (
    .rclk      (align_clock[3]),
    .ren_in    (error_read_enable[5]),
    .raddr_in  (error_read_row[41:35]),
    .rdata_out (error_read_data[383:320]),
    .wclk      (capture_clock),
    .wen_in    (capture_macro_write),
    .waddr_in  (capture_write_row),
    .wdata_in  (capture_write_word[511:448]),
    .wmask_in  (capture_write_mask)
  );

  // CORRELATION PATH
  prp_aligner #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_aligner (
    .core_clock           (core_clock),
    .align_clock          (align_clock),
    .core_reset           (core_reset),
    .pass_start           (pass_start),
    .pass_base            (pass_base),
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
    .pass_base      (totals_base),
    .totals         (totals),
    .pass_saturated (pass_saturated)
  );

  prp_accumulator #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_accumulator (
    .core_clock       (core_clock),
    .bank_clock       (bank_clock),
    .core_reset       (core_reset),
    .scan_enable      (scan_en),
    .pass_done        (pass_done),
    .pass_base        (totals_base),
    .totals           (totals),
    .first_window     (first_window),
    .detector_request (detector_read_request),
    .detector_lag     (detector_read_lag),
    .detector_data    (detector_read_data),
    .detector_valid   (detector_read_valid),
    .bridge_request   (bank_read_request),
    .bridge_lag       (bank_read_lag),
    .bridge_data      (bank_read_data),
    .bridge_valid     (bank_read_valid),
    .accumulator_idle (accumulator_idle)
  );

  // RUN CONTROL
  prp_sequencer #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_sequencer (
    .clock                   (core_clock),
    .core_reset              (core_reset),
    .run_enable              (run_enable),
    .lane_enable             (lane_enable),
    .windows                 (windows),
    .floor_multiple          (floor_multiple),
    .hysteresis              (hysteresis),
    .run_lane                (run_lane),
    .run_floor_multiple      (run_floor_multiple),
    .run_margin              (run_margin),
    .run_count_limit         (run_count_limit),
    .arm                     (arm),
    .armed                   (armed),
    .capture_done            (capture_done),
    .capture_fail            (capture_fail),
    .rx_ready                (rx_ready),
    .capture_request         (capture_request),
    .capture_lane            (capture_lane),
    .pass_start              (pass_start),
    .pass_base               (pass_base),
    .first_window            (first_window),
    .pass_done               (pass_done),
    .aligner_idle            (aligner_idle),
    .accumulator_idle        (accumulator_idle),
    .detect_start            (detect_start),
    .detect_busy             (detect_busy),
    .allocate_start          (allocate_start),
    .allocate_busy           (allocate_busy),
    .offer                   (offer),
    .assignment_pending      (tap_valid),
    .bank_request            (bank_request),
    .bank_grant              (bank_grant),
    .bank_deny               (bank_deny),
    .correlate_enable_ahead  (correlate_enable_ahead),
    .accumulate_enable_ahead (accumulate_enable_ahead),
    .detect_enable_ahead     (detect_enable_ahead),
    .allocate_enable_ahead   (allocate_enable_ahead),
    .run_active              (run_active),
    .phase                   (phase),
    .windows_done            (windows_done),
    .run_done                (run_done),
    .capture_failed          (capture_failed)
  );

  // Capture request port registers
  logic       cap_req_q;
  logic [2:0] cap_lane_q;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      cap_req_q <= 1'b0;
      cap_lane_q <= 3'd0;
    end else begin
      cap_req_q <= capture_request;
      cap_lane_q <= capture_lane;
    end
  end

  assign cap_req = cap_req_q;
  assign cap_lane = cap_lane_q;

  // DETECTION AND ALLOCATION
  prp_detector u_detector (
    .clock          (detect_clock),
    .core_reset     (core_reset),
    .start          (detect_start),
    .busy           (detect_busy),
    .lane           (run_lane),
    .floor_multiple (run_floor_multiple),
    .group_enable   (lane_group_enable),
    .group_start    (lane_group_start),
    .read_request   (detector_read_request),
    .read_lag       (detector_read_lag),
    .read_data      (detector_read_data),
    .read_valid     (detector_read_valid),
    .floor_sum      (floor_sum),
    .peak_count     (peak_count),
    .peak_lane      (peak_lane),
    .peak_lag       (peak_lag),
    .peak_magnitude (peak_magnitude),
    .group_strength (group_strength)
  );

  prp_allocator u_allocator (
    .core_clock        (core_clock),
    .allocate_clock    (allocate_clock),
    .core_reset        (core_reset),
    .start             (allocate_start),
    .busy              (allocate_busy),
    .lane              (run_lane),
    .margin            (run_margin),
    .count_limit       (run_count_limit),
    .peak_count        (peak_count),
    .peak_lag          (peak_lag),
    .peak_magnitude    (peak_magnitude),
    .group_strength    (group_strength),
    .lane_group_enable (lane_group_enable),
    .lane_group_start  (lane_group_start),
    .view_lane         (group_select),
    .view_enable       (view_enable),
    .view_start        (view_start),
    .view_count        (view_count),
    .offer             (offer),
    .tap_ready         (tap_ready),
    .tap_assign        (tap_assign),
    .tap_lane          (tap_lane),
    .tap_valid         (tap_valid)
  );

  // REGISTERS
  prp_csr #(
    .LAG_COLUMNS (LAG_COLUMNS)
  ) u_csr (
    .clock              (core_clock),
    .core_reset         (core_reset),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_write       (bridge_write),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_read_error  (bridge_read_error),
    .core_ready         (core_ready),
    .run_enable         (run_enable),
    .lane_enable        (lane_enable),
    .windows            (windows),
    .floor_multiple     (floor_multiple),
    .hysteresis         (hysteresis),
    .group_select       (group_select),
    .run_active         (run_active),
    .assignment_pending (tap_valid),
    .run_lane           (run_lane),
    .phase              (phase),
    .windows_done       (windows_done),
    .rx_ready           (rx_ready),
    .run_done           (run_done),
    .capture_failed     (capture_failed),
    .saturated          (pass_saturated),
    .floor_sum          (floor_sum),
    .peak_count         (peak_count),
    .peak_lane          (peak_lane),
    .peak_lag           (peak_lag),
    .peak_magnitude     (peak_magnitude),
    .view_enable        (view_enable),
    .view_start         (view_start),
    .view_count         (view_count),
    .bank_request       (bank_request),
    .bank_grant         (bank_grant),
    .bank_deny          (bank_deny),
    .bank_read_request  (bank_read_request),
    .bank_read_lag      (bank_read_lag),
    .bank_read_data     (bank_read_data),
    .bank_read_valid    (bank_read_valid)
  );

  // RING
  prp_ring_node u_ring_node (
    .ring_clock         (ring_clock),
    .ring_gated_clock   (ring_gated_clock),
    .ring_reset         (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .gate_enable        (ring_gate_enable),
    .bridge_request     (bridge_request_ring),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_write       (bridge_write),
    .bridge_acknowledge (bridge_acknowledge_ring),
    .bridge_read_data   (bridge_read_data),
    .bridge_read_error  (bridge_read_error),
    .core_ready         (core_ready_ring)
  );

  // SCAN
  // Chain outputs are driven low until scan insertion connects the chains.
  assign scan_out = '0;

endmodule
