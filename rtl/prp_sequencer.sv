// Run sequencer for capture, correlation passes, detection, allocation and the regional clock gates.
module prp_sequencer #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic        clock,
  input  logic        core_reset,

  // Configuration from the registers
  input  logic        run_enable,
  input  logic [7:0]  lane_enable,
  input  logic [7:0]  windows,
  input  logic [7:0]  floor_multiple,
  input  logic [11:0] hysteresis,

  // Copies taken at run start
  output logic [2:0]  run_lane,
  output logic [7:0]  run_floor_multiple,
  output logic [7:0]  run_margin,
  output logic [3:0]  run_count_limit,

  // Capture handshake
  output logic        arm,
  input  logic        armed,                // synchronized
  input  logic        capture_done,         // synchronized
  input  logic        capture_fail,         // synchronized
  input  logic        rx_ready,             // synchronized
  output logic        capture_request,
  output logic [2:0]  capture_lane,

  // Correlation passes
  output logic        pass_start,
  output logic [10:0] pass_base,
  output logic        first_window,
  input  logic        pass_done,
  input  logic        aligner_idle,
  input  logic        accumulator_idle,

  // Detection and allocation
  output logic        detect_start,
  input  logic        detect_busy,
  output logic        allocate_start,
  input  logic        allocate_busy,
  output logic        offer,
  input  logic        assignment_pending,

  // Bank reads from the register bridge
  input  logic        bank_request,
  output logic        bank_grant,
  output logic        bank_deny,

  // Gate enables, two cycles ahead of the first edge that needs them
  output logic        correlate_enable_ahead,
  output logic        accumulate_enable_ahead,
  output logic        detect_enable_ahead,
  output logic        allocate_enable_ahead,

  // Status and events
  output logic        run_active,
  output logic [2:0]  phase,
  output logic [8:0]  windows_done,
  output logic        run_done,
  output logic        capture_failed
);

  localparam int PASSES = (2048 + LAG_COLUMNS - 1) / LAG_COLUMNS;
  localparam int PASS_CYCLES = 132;
  localparam int DRAIN_CYCLES = 64;
  localparam int OPEN_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;

  localparam logic [8:0]  LAST_PASS = 9'(PASSES - 1);
  localparam logic [8:0]  PASS_COUNT = 9'(PASSES);
  localparam logic [7:0]  LAST_PASS_CYCLE = 8'(PASS_CYCLES - 1);
  localparam logic [6:0]  DRAIN_COUNT = 7'(DRAIN_CYCLES);
  localparam logic [10:0] PASS_STEP = 11'(LAG_COLUMNS);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_CORRELATE = 3'd2;
  localparam logic [2:0] PHASE_DETECT = 3'd3;
  localparam logic [2:0] PHASE_ALLOCATE = 3'd4;
  localparam logic [2:0] PHASE_WAIT = 3'd5;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_BANK_OPEN,
    STATE_BANK_GRANT,
    STATE_START,
    STATE_DRAIN,
    STATE_ARM,
    STATE_CAPTURE,
    STATE_CORRELATE_OPEN,
    STATE_CORRELATE,
    STATE_CORRELATE_END,
    STATE_ACCUMULATE_WAIT,
    STATE_DETECT_WAIT,
    STATE_DETECT_OPEN,
    STATE_DETECT,
    STATE_ALLOCATE_OPEN,
    STATE_ALLOCATE,
    STATE_OFFER
  } state_t;

  state_t      state_q;
  logic [2:0]  wait_count_q;
  logic [6:0]  drain_count_q;
  logic [7:0]  pass_timer_q;
  logic [8:0]  pass_number_q;
  logic [8:0]  passes_finished_q;
  logic [10:0] pass_base_q;
  logic        pass_start_q;
  logic        first_window_q;
  logic [7:0]  run_windows_q;
  logic [8:0]  windows_done_q;
  logic [2:0]  run_lane_q;
  logic [2:0]  next_lane_q;
  logic [7:0]  run_floor_multiple_q;
  logic [7:0]  run_margin_q;
  logic [3:0]  run_count_limit_q;
  logic        arm_q;
  logic        capture_request_q;
  logic        detect_start_q;
  logic        allocate_start_q;
  logic        offer_q;
  logic        capture_failed_q;
  logic        bank_grant_q;
  logic        bank_deny_q;
  logic        correlate_enable_q;
  logic        accumulate_enable_q;
  logic        detect_enable_q;
  logic        allocate_enable_q;

  // NEXT LANE
  // First enabled lane at or after the lane that follows the last run, wrapping from 7 to 0
  logic [15:0] lane_enable_twice;
  logic [7:0]  lane_enable_rotated;
  logic [2:0]  lane_offset;

  assign lane_enable_twice = {lane_enable, lane_enable};
  assign lane_enable_rotated = lane_enable_twice[{1'b0, next_lane_q} +: 8];

  always_comb begin
    lane_offset = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (lane_enable_rotated[index]) begin
        lane_offset = 3'(index);
      end
    end
  end

  // CAPTURE CONDITIONS
  logic rx_idle;
  logic window_last;

  assign rx_idle = rx_ready && !armed && !capture_done && !capture_fail;
  assign window_last = (windows_done_q[7:0] == run_windows_q);

  // RUN CONTROL
  always_ff @(posedge clock) begin
    if (core_reset) begin
      state_q <= STATE_IDLE;
      wait_count_q <= 3'd0;
      pass_timer_q <= 8'd0;
      pass_number_q <= 9'd0;
      pass_base_q <= 11'd0;
      pass_start_q <= 1'b0;
      first_window_q <= 1'b0;
      run_windows_q <= 8'd0;
      windows_done_q <= 9'd0;
      run_lane_q <= 3'd0;
      next_lane_q <= 3'd0;
      run_floor_multiple_q <= 8'd0;
      run_margin_q <= 8'd0;
      run_count_limit_q <= 4'd0;
      arm_q <= 1'b0;
      capture_request_q <= 1'b0;
      detect_start_q <= 1'b0;
      allocate_start_q <= 1'b0;
      offer_q <= 1'b0;
      capture_failed_q <= 1'b0;
      bank_grant_q <= 1'b0;
      correlate_enable_q <= 1'b0;
      accumulate_enable_q <= 1'b0;
      detect_enable_q <= 1'b0;
      allocate_enable_q <= 1'b0;
    end else begin
      pass_start_q <= 1'b0;
      detect_start_q <= 1'b0;
      allocate_start_q <= 1'b0;
      offer_q <= 1'b0;
      capture_failed_q <= 1'b0;
      wait_count_q <= wait_count_q + 3'd1;

      case (state_q)
        STATE_IDLE: begin
          wait_count_q <= 3'd0;
          if (bank_request) begin
            accumulate_enable_q <= 1'b1;
            state_q <= STATE_BANK_OPEN;
          end else if (run_enable && (|lane_enable)) begin
            state_q <= STATE_START;
          end
        end

        // Bridge reads of the banks, only between runs
        STATE_BANK_OPEN: begin
          if (wait_count_q == 3'(OPEN_CYCLES)) begin
            bank_grant_q <= 1'b1;
            state_q <= STATE_BANK_GRANT;
          end
        end
        STATE_BANK_GRANT: begin
          if (!bank_request) begin
            bank_grant_q <= 1'b0;
            accumulate_enable_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end

        // Configuration copies
        STATE_START: begin
          run_lane_q <= next_lane_q + lane_offset;
          run_windows_q <= windows;
          run_floor_multiple_q <= floor_multiple;
          run_margin_q <= hysteresis[7:0];
          run_count_limit_q <= hysteresis[11:8];
          windows_done_q <= 9'd0;
          first_window_q <= 1'b1;
          state_q <= STATE_DRAIN;
        end

        // Capture
        STATE_DRAIN: begin
          if (drain_count_q == DRAIN_COUNT && rx_idle) begin
            arm_q <= 1'b1;
            state_q <= STATE_ARM;
          end
        end
        STATE_ARM: begin
          if (!rx_ready) begin
            arm_q <= 1'b0;
            state_q <= STATE_DRAIN;
          end else if (armed) begin
            capture_request_q <= 1'b1;
            state_q <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          if (capture_done) begin
            arm_q <= 1'b0;
            capture_request_q <= 1'b0;
            correlate_enable_q <= 1'b1;
            accumulate_enable_q <= 1'b1;
            wait_count_q <= 3'd0;
            state_q <= STATE_CORRELATE_OPEN;
          end else if (capture_fail || !rx_ready) begin
            arm_q <= 1'b0;
            capture_request_q <= 1'b0;
            capture_failed_q <= 1'b1;
            state_q <= STATE_DRAIN;
          end
        end

        // Correlation passes
        STATE_CORRELATE_OPEN: begin
          pass_timer_q <= 8'd0;
          pass_number_q <= 9'd0;
          pass_base_q <= 11'd0;
          if (wait_count_q == 3'(OPEN_CYCLES)) begin
            state_q <= STATE_CORRELATE;
          end
        end
        STATE_CORRELATE: begin
          if (pass_timer_q == 8'd0) begin
            pass_start_q <= 1'b1;
          end
          if (pass_timer_q == LAST_PASS_CYCLE) begin
            pass_timer_q <= 8'd0;
            pass_number_q <= pass_number_q + 9'd1;
            pass_base_q <= pass_base_q + PASS_STEP;
          end else begin
            pass_timer_q <= pass_timer_q + 8'd1;
          end
          if (pass_timer_q == 8'd0 && pass_number_q == LAST_PASS) begin
            state_q <= STATE_CORRELATE_END;
          end
        end
        STATE_CORRELATE_END: begin
          wait_count_q <= 3'd0;
          if (passes_finished_q == PASS_COUNT) begin
            state_q <= STATE_ACCUMULATE_WAIT;
          end
        end
        STATE_ACCUMULATE_WAIT: begin
          if (wait_count_q >= 3'(SETTLE_CYCLES) && aligner_idle && accumulator_idle) begin
            correlate_enable_q <= 1'b0;
            accumulate_enable_q <= 1'b0;
            first_window_q <= 1'b0;
            windows_done_q <= windows_done_q + 9'd1;
            if (window_last) begin
              state_q <= STATE_DETECT_WAIT;
            end else begin
              state_q <= STATE_DRAIN;
            end
          end
        end

        // Detection waits while the last assignment is still offered
        STATE_DETECT_WAIT: begin
          wait_count_q <= 3'd0;
          if (!assignment_pending) begin
            detect_enable_q <= 1'b1;
            accumulate_enable_q <= 1'b1;
            state_q <= STATE_DETECT_OPEN;
          end
        end
        STATE_DETECT_OPEN: begin
          if (wait_count_q == 3'(OPEN_CYCLES - 1)) begin
            detect_start_q <= 1'b1;
          end
          if (wait_count_q == 3'(OPEN_CYCLES)) begin
            state_q <= STATE_DETECT;
          end
        end
        STATE_DETECT: begin
          if (!detect_busy) begin
            detect_enable_q <= 1'b0;
            accumulate_enable_q <= 1'b0;
            allocate_enable_q <= 1'b1;
            wait_count_q <= 3'd0;
            state_q <= STATE_ALLOCATE_OPEN;
          end
        end

        // Allocation and offer
        STATE_ALLOCATE_OPEN: begin
          if (wait_count_q == 3'(OPEN_CYCLES - 1)) begin
            allocate_start_q <= 1'b1;
          end
          if (wait_count_q == 3'(OPEN_CYCLES)) begin
            state_q <= STATE_ALLOCATE;
          end
        end
        STATE_ALLOCATE: begin
          if (!allocate_busy) begin
            offer_q <= 1'b1;
            state_q <= STATE_OFFER;
          end
        end
        default: begin
          allocate_enable_q <= 1'b0;
          next_lane_q <= run_lane_q + 3'd1;
          windows_done_q <= 9'd0;
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drain of the capture request
  // The request stays low for DRAIN_CYCLES after every fall and after the core reset.
  always_ff @(posedge clock) begin
    if (core_reset || capture_request_q) begin
      drain_count_q <= 7'd0;
    end else if (drain_count_q != DRAIN_COUNT) begin
      drain_count_q <= drain_count_q + 7'd1;
    end
  end

  // Finished passes of the current window
  always_ff @(posedge clock) begin
    if (core_reset || state_q == STATE_CORRELATE_OPEN) begin
      passes_finished_q <= 9'd0;
    end else if (pass_done) begin
      passes_finished_q <= passes_finished_q + 9'd1;
    end
  end

  // A bank read during a run is refused, and the register bridge returns the error flag
  always_ff @(posedge clock) begin
    if (core_reset) begin
      bank_deny_q <= 1'b0;
    end else begin
      bank_deny_q <= bank_request && run_active;
    end
  end

  // STATUS
  always_comb begin
    case (state_q)
      STATE_IDLE: phase = PHASE_IDLE;
      STATE_BANK_OPEN: phase = PHASE_IDLE;
      STATE_BANK_GRANT: phase = PHASE_IDLE;
      STATE_START: phase = PHASE_CAPTURE;
      STATE_DRAIN: phase = PHASE_CAPTURE;
      STATE_ARM: phase = PHASE_CAPTURE;
      STATE_CAPTURE: phase = PHASE_CAPTURE;
      STATE_CORRELATE_OPEN: phase = PHASE_CORRELATE;
      STATE_CORRELATE: phase = PHASE_CORRELATE;
      STATE_CORRELATE_END: phase = PHASE_CORRELATE;
      STATE_ACCUMULATE_WAIT: phase = PHASE_CORRELATE;
      STATE_DETECT_WAIT: phase = PHASE_WAIT;
      STATE_DETECT_OPEN: phase = PHASE_DETECT;
      STATE_DETECT: phase = PHASE_DETECT;
      default: phase = PHASE_ALLOCATE;
    endcase
  end

  assign run_active = (state_q != STATE_IDLE) && (state_q != STATE_BANK_OPEN) && (state_q != STATE_BANK_GRANT);

  assign run_lane = run_lane_q;
  assign run_floor_multiple = run_floor_multiple_q;
  assign run_margin = run_margin_q;
  assign run_count_limit = run_count_limit_q;
  assign arm = arm_q;
  assign capture_request = capture_request_q;
  assign capture_lane = capture_request_q ? run_lane_q : 3'd0;
  assign pass_start = pass_start_q;
  assign pass_base = pass_base_q;
  assign first_window = first_window_q;
  assign detect_start = detect_start_q;
  assign allocate_start = allocate_start_q;
  assign offer = offer_q;
  assign bank_grant = bank_grant_q;
  assign bank_deny = bank_deny_q;
  assign correlate_enable_ahead = correlate_enable_q;
  assign accumulate_enable_ahead = accumulate_enable_q;
  assign detect_enable_ahead = detect_enable_q;
  assign allocate_enable_ahead = allocate_enable_q;
  assign windows_done = windows_done_q;
  assign run_done = offer_q;
  assign capture_failed = capture_failed_q;

endmodule
