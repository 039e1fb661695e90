// Tap group allocator with hysteresis for eight lanes, and the tap assignment port.
module prp_allocator (
  input  logic              core_clock,
  input  logic              allocate_clock,
  input  logic              core_reset,

  // Evaluation request
  input  logic              start,
  output logic              busy,
  input  logic [2:0]        lane,
  input  logic [7:0]        margin,
  input  logic [3:0]        count_limit,

  // Detector results
  input  logic [4:0]        peak_count,
  input  logic [15:0][10:0] peak_lag,
  input  logic [15:0][31:0] peak_magnitude,
  input  logic [3:0][31:0]  group_strength,

  // Groups of the run lane, for the strengths
  output logic [3:0]        lane_group_enable,
  output logic [3:0][10:0]  lane_group_start,

  // Groups of the selected lane, for the registers
  input  logic [2:0]        view_lane,
  output logic [3:0]        view_enable,
  output logic [3:0][10:0]  view_start,
  output logic [3:0][3:0]   view_count,

  // Tap assignment port
  input  logic              offer,
  input  logic              tap_ready,
  output logic [47:0]       tap_assign,
  output logic [2:0]        tap_lane,
  output logic              tap_valid
);

  localparam int          GROUPS = 4;
  localparam logic [10:0] START_LIMIT = 11'd2040;
  localparam logic [10:0] PEAK_OFFSET = 11'd3;
  localparam logic [11:0] GROUP_SPAN = 12'd8;
  localparam logic [11:0] GROUP_SPACING = 12'd16;
  localparam logic [3:0]  COUNT_MAX = 4'd15;
  localparam logic [3:0]  MULTIPLY_STEPS = 4'd12;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_MULTIPLY,
    STATE_FETCH,
    STATE_COMPARE,
    STATE_MATCH,
    STATE_DECIDE,
    STATE_STORE
  } state_t;

  // LANE STATE
  logic [7:0][3:0]       state_enable_q;
  logic [7:0][3:0][10:0] state_start_q;
  logic [7:0][3:0][10:0] state_pending_start_q;
  logic [7:0][3:0][3:0]  state_pending_count_q;

  // EVALUATION STATE
  state_t          state_q;
  logic [3:0]      step_q;
  logic [4:0]      peak_index_q;
  logic [3:0]      work_enable_q;
  logic [3:0][10:0] work_start_q;
  logic [3:0][10:0] work_pending_start_q;
  logic [3:0][3:0]  work_pending_count_q;
  logic [3:0]      touched_q;
  logic [15:0]     weaker_q;                 // ties to the lower number
  logic [3:0]      required_count_q;

  logic [10:0]     peak_lag_q;
  logic [31:0]     peak_magnitude_q;
  logic [10:0]     candidate_q;
  logic [3:0]      beats_q;
  logic [3:0]      covered_q;
  logic [3:0]      conflict_q;

  // MARGIN PRODUCTS
  // G x s for each group by shift and add. The addend is registered, and the
  // 40-bit sum is kept in four 10-bit segments whose carries enter the next
  // segment one cycle later, so eight steps are followed by four more.
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 10;

  logic [3:0][39:0] multiplicand_q;
  logic [7:0]       multiplier_q;
  logic [3:0][39:0] addend_q;
  logic [3:0][39:0] product_q;

  always_ff @(posedge allocate_clock) begin
    if (state_q == STATE_LOAD) begin
      multiplier_q <= margin;
    end else if (state_q == STATE_MULTIPLY) begin
      multiplier_q <= {1'b0, multiplier_q[7:1]};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_product
    logic [SEGMENTS-2:0] carry_q;

    always_ff @(posedge allocate_clock) begin
      if (state_q == STATE_LOAD) begin
        multiplicand_q[group] <= {8'd0, group_strength[group]};
        addend_q[group] <= 40'd0;
      end else if (state_q == STATE_MULTIPLY) begin
        multiplicand_q[group] <= {multiplicand_q[group][38:0], 1'b0};
        addend_q[group] <= multiplier_q[0] ? multiplicand_q[group] : 40'd0;
      end
    end

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      localparam int SUM_BITS = (segment < SEGMENTS - 1) ? SEGMENT_BITS + 1 : SEGMENT_BITS;
      logic [SUM_BITS-1:0] sum;
      logic                carry_in;

      if (segment == 0) begin : g_first
        assign carry_in = 1'b0;
      end else begin : g_next
        assign carry_in = carry_q[segment-1];
      end

      assign sum = SUM_BITS'({1'b0, product_q[group][segment*SEGMENT_BITS +: SEGMENT_BITS]}
                   + {1'b0, addend_q[group][segment*SEGMENT_BITS +: SEGMENT_BITS]}
                   + {{SEGMENT_BITS{1'b0}}, carry_in});

      always_ff @(posedge allocate_clock) begin
        if (state_q == STATE_LOAD) begin
          product_q[group][segment*SEGMENT_BITS +: SEGMENT_BITS] <= '0;
        end else if (state_q == STATE_MULTIPLY) begin
          product_q[group][segment*SEGMENT_BITS +: SEGMENT_BITS] <= sum[SEGMENT_BITS-1:0];
        end
      end

      // The top segment never carries out, because G x s fits in 40 bits
      if (segment < SEGMENTS - 1) begin : g_carry
        always_ff @(posedge allocate_clock) begin
          if (state_q == STATE_LOAD) begin
            carry_q[segment] <= 1'b0;
          end else if (state_q == STATE_MULTIPLY) begin
            carry_q[segment] <= sum[SEGMENT_BITS];
          end
        end
      end
    end
  end

  // PEAK TESTS
  // A candidate of magnitude m beats strength s when 16 m > G s, that is m > (G s) div 16.
  logic [10:0] candidate;
  logic [3:0]  beats;
  logic [3:0]  covered;
  logic [3:0]  conflict;

  always_comb begin
    if (peak_lag_q < PEAK_OFFSET) begin
      candidate = 11'd0;
    end else if (peak_lag_q - PEAK_OFFSET > START_LIMIT) begin
      candidate = START_LIMIT;
    end else begin
      candidate = peak_lag_q - PEAK_OFFSET;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_test
    logic [11:0] peak_offset;
    logic [11:0] distance_up;
    logic [11:0] distance_down;

    assign beats[group] = {4'd0, peak_magnitude_q} > product_q[group][39:4];
    assign peak_offset = {1'b0, peak_lag_q} - {1'b0, work_start_q[group]};
    assign distance_up = {1'b0, work_start_q[group]} - {1'b0, candidate_q};
    assign distance_down = {1'b0, candidate_q} - {1'b0, work_start_q[group]};
    assign covered[group] = work_enable_q[group] && (peak_offset < GROUP_SPAN);
    assign conflict[group] = work_enable_q[group] && ((distance_up < GROUP_SPACING) || (distance_down < GROUP_SPACING));
  end

  // DECISION
  logic [3:0] disabled;
  logic [3:0] first_disabled;
  logic [3:0] target_set;
  logic [3:0] weakest;
  logic       place;
  logic       blocked;
  logic       strong_enough;
  logic       target_hit;
  logic [3:0] same_pending;
  logic [3:0][3:0] next_count;
  logic [3:0] moves;

  assign disabled = ~work_enable_q;
  assign first_disabled = disabled & (~disabled + 4'd1);
  assign target_set = (|conflict_q) ? conflict_q : (work_enable_q & ~touched_q);

  // Group g is weaker than group h at bit 4g + h
  logic [15:0] weaker;

  for (genvar group = 0; group < GROUPS; group++) begin : g_weakest
    for (genvar other = 0; other < GROUPS; other++) begin : g_other
      if (group < other) begin : g_lower
        assign weaker[4*group+other] = group_strength[group] <= group_strength[other];
      end else begin : g_higher
        assign weaker[4*group+other] = group_strength[group] < group_strength[other];
      end
    end

    always_comb begin
      weakest[group] = target_set[group];
      for (int other = 0; other < GROUPS; other++) begin
        if (other != group && target_set[other] && !weaker_q[4*group+other]) begin
          weakest[group] = 1'b0;
        end
      end
    end
  end

  assign place = !(|covered_q) && !(|conflict_q) && (|disabled);
  assign blocked = (|conflict_q) && (|(conflict_q & touched_q));
  assign strong_enough = (|conflict_q) ? (&(beats_q | ~conflict_q)) : (|(weakest & beats_q));
  assign target_hit = !(|covered_q) && !place && (|target_set) && !blocked && strong_enough;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      same_pending[group] = (work_pending_count_q[group] != 4'd0) && (work_pending_start_q[group] == candidate_q);
      if (!same_pending[group]) begin
        next_count[group] = 4'd1;
      end else if (work_pending_count_q[group] == COUNT_MAX) begin
        next_count[group] = COUNT_MAX;
      end else begin
        next_count[group] = work_pending_count_q[group] + 4'd1;
      end
      moves[group] = (next_count[group] >= required_count_q);
    end
  end

  // EVALUATION CONTROL
  always_ff @(posedge allocate_clock) begin
    if (core_reset) begin
      state_q <= STATE_IDLE;
      step_q <= 4'd0;
      peak_index_q <= 5'd0;
      work_enable_q <= 4'd0;
      work_start_q <= '0;
      work_pending_start_q <= '0;
      work_pending_count_q <= '0;
      touched_q <= 4'd0;
      weaker_q <= '0;
      required_count_q <= 4'd1;
      peak_lag_q <= 11'd0;
      peak_magnitude_q <= 32'd0;
      candidate_q <= 11'd0;
      beats_q <= 4'd0;
      covered_q <= 4'd0;
      conflict_q <= 4'd0;
    end else begin
      step_q <= step_q + 4'd1;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          work_enable_q <= state_enable_q[lane];
          work_start_q <= state_start_q[lane];
          work_pending_start_q <= state_pending_start_q[lane];
          work_pending_count_q <= state_pending_count_q[lane];
          touched_q <= 4'd0;
          peak_index_q <= 5'd0;
          required_count_q <= (count_limit == 4'd0) ? 4'd1 : count_limit;
          weaker_q <= weaker;
          step_q <= 4'd0;
          state_q <= STATE_MULTIPLY;
        end

        STATE_MULTIPLY: begin
          if (step_q == MULTIPLY_STEPS - 4'd1) begin
            state_q <= STATE_FETCH;
          end
        end

        // One peak in four cycles
        STATE_FETCH: begin
          if (peak_index_q == peak_count) begin
            state_q <= STATE_STORE;
          end else begin
            peak_lag_q <= peak_lag[peak_index_q[3:0]];
            peak_magnitude_q <= peak_magnitude[peak_index_q[3:0]];
            state_q <= STATE_COMPARE;
          end
        end
        STATE_COMPARE: begin
          candidate_q <= candidate;
          beats_q <= beats;
          state_q <= STATE_MATCH;
        end
        STATE_MATCH: begin
          covered_q <= covered;
          conflict_q <= conflict;
          state_q <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          for (int group = 0; group < GROUPS; group++) begin
            if (place && first_disabled[group]) begin
              work_enable_q[group] <= 1'b1;
              work_start_q[group] <= candidate_q;
              work_pending_count_q[group] <= 4'd0;
              touched_q[group] <= 1'b1;
            end
            if (target_hit && weakest[group]) begin
              touched_q[group] <= 1'b1;
              if (!same_pending[group]) begin
                work_pending_start_q[group] <= candidate_q;
              end
              if (moves[group]) begin
                work_start_q[group] <= candidate_q;
                work_pending_count_q[group] <= 4'd0;
              end else begin
                work_pending_count_q[group] <= next_count[group];
              end
            end
            if (target_hit && !weakest[group] && conflict_q[group] && (|(weakest & moves))) begin
              work_enable_q[group] <= 1'b0;
              work_pending_count_q[group] <= 4'd0;
            end
          end
          peak_index_q <= peak_index_q + 5'd1;
          state_q <= STATE_FETCH;
        end

        STATE_STORE: begin
          state_q <= STATE_IDLE;
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != STATE_IDLE);

  // Write back, with the pending count of every untouched group cleared
  logic [3:0][3:0] kept_count;

  for (genvar group = 0; group < GROUPS; group++) begin : g_kept
    assign kept_count[group] = touched_q[group] ? work_pending_count_q[group] : 4'd0;
  end

  always_ff @(posedge allocate_clock) begin
    if (core_reset) begin
      state_enable_q <= '0;
      state_start_q <= '0;
      state_pending_start_q <= '0;
      state_pending_count_q <= '0;
    end else if (state_q == STATE_STORE) begin
      state_enable_q[lane] <= work_enable_q;
      state_start_q[lane] <= work_start_q;
      state_pending_start_q[lane] <= work_pending_start_q;
      state_pending_count_q[lane] <= kept_count;
    end
  end

  assign lane_group_enable = state_enable_q[lane];
  assign lane_group_start = state_start_q[lane];
  assign view_enable = state_enable_q[view_lane];
  assign view_start = state_start_q[view_lane];
  assign view_count = state_pending_count_q[view_lane];

  // TAP PORT REGISTERS
  // tap_ready enters the next state without a register, so a transfer
  // happens exactly at an edge with valid and ready both high.
  logic [47:0] tap_assign_q;
  logic [2:0]  tap_lane_q;
  logic        tap_valid_q;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      tap_assign_q <= 48'd0;
      tap_lane_q <= 3'd0;
      tap_valid_q <= 1'b0;
    end else if (offer) begin
      tap_assign_q <= {state_enable_q[lane], state_start_q[lane]};
      tap_lane_q <= lane;
      tap_valid_q <= 1'b1;
    end else if (tap_ready) begin
      tap_valid_q <= 1'b0;
    end
  end

  assign tap_assign = tap_assign_q;
  assign tap_lane = tap_lane_q;
  assign tap_valid = tap_valid_q;

endmodule
