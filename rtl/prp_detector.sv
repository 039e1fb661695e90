// Floor and peak detector over the accumulated lag totals.
module prp_detector (
  input  logic              clock,
  input  logic              core_reset,

  // Evaluation request
  input  logic              start,
  output logic              busy,
  input  logic [2:0]        lane,
  input  logic [7:0]        floor_multiple,
  input  logic [3:0]        group_enable,
  input  logic [3:0][10:0]  group_start,

  // Bank read port
  output logic              read_request,
  output logic [10:0]       read_lag,
  input  logic [31:0]       read_data,
  input  logic              read_valid,

  // Results of the last evaluation
  output logic [41:0]       floor_sum,
  output logic [4:0]        peak_count,
  output logic [2:0]        peak_lane,
  output logic [15:0][10:0] peak_lag,
  output logic [15:0][31:0] peak_magnitude,
  output logic [3:0][31:0]  group_strength
);

  localparam int          LIST_SIZE = 16;
  localparam logic [11:0] LAGS = 12'd2048;
  localparam logic [11:0] LAST_LAG = 12'd2047;
  localparam logic [3:0]  FLOOR_FLUSH = 4'd6;
  localparam logic [3:0]  MULTIPLY_STEPS = 4'd13;
  localparam logic [3:0]  SENTINEL_CYCLE = 4'd2;
  localparam logic [3:0]  PEAK_FLUSH = 4'd8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FLOOR_READ,
    STATE_FLOOR_DRAIN,
    STATE_MULTIPLY,
    STATE_PEAK_READ,
    STATE_PEAK_DRAIN
  } state_t;

  state_t      state_q;
  logic [11:0] issue_lag_q;
  logic [11:0] receive_count_q;
  logic [3:0]  step_q;
  logic        read_request_q;
  logic [10:0] read_lag_q;
  logic        floor_phase_q;
  logic        peak_phase_q;
  logic        sentinel_q;
  logic [2:0]  lane_q;

  // SWEEP CONTROL
  always_ff @(posedge clock) begin
    if (core_reset) begin
      state_q <= STATE_IDLE;
      issue_lag_q <= 12'd0;
      step_q <= 4'd0;
      read_request_q <= 1'b0;
      read_lag_q <= 11'd0;
      floor_phase_q <= 1'b0;
      peak_phase_q <= 1'b0;
      sentinel_q <= 1'b0;
      lane_q <= 3'd0;
    end else begin
      read_request_q <= 1'b0;
      sentinel_q <= 1'b0;
      step_q <= step_q + 4'd1;
      case (state_q)
        STATE_IDLE: begin
          issue_lag_q <= 12'd0;
          if (start) begin
            lane_q <= lane;
            floor_phase_q <= 1'b1;
            state_q <= STATE_FLOOR_READ;
          end
        end
        STATE_FLOOR_READ: begin
          read_request_q <= 1'b1;
          read_lag_q <= issue_lag_q[10:0];
          issue_lag_q <= issue_lag_q + 12'd1;
          step_q <= 4'd0;
          if (issue_lag_q == LAST_LAG) begin
            state_q <= STATE_FLOOR_DRAIN;
          end
        end
        STATE_FLOOR_DRAIN: begin
          if (receive_count_q != LAGS) begin
            step_q <= 4'd0;
          end else if (step_q == FLOOR_FLUSH) begin
            floor_phase_q <= 1'b0;
            step_q <= 4'd0;
            state_q <= STATE_MULTIPLY;
          end
        end
        STATE_MULTIPLY: begin
          issue_lag_q <= 12'd0;
          if (step_q == MULTIPLY_STEPS - 4'd1) begin
            peak_phase_q <= 1'b1;
            state_q <= STATE_PEAK_READ;
          end
        end
        STATE_PEAK_READ: begin
          read_request_q <= 1'b1;
          read_lag_q <= issue_lag_q[10:0];
          issue_lag_q <= issue_lag_q + 12'd1;
          step_q <= 4'd0;
          if (issue_lag_q == LAST_LAG) begin
            state_q <= STATE_PEAK_DRAIN;
          end
        end
        default: begin
          if (receive_count_q != LAGS) begin
            step_q <= 4'd0;
          end else begin
            sentinel_q <= (step_q == SENTINEL_CYCLE);
            if (step_q == PEAK_FLUSH) begin
              peak_phase_q <= 1'b0;
              state_q <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset || state_q == STATE_IDLE || state_q == STATE_MULTIPLY) begin
      receive_count_q <= 12'd0;
    end else if (read_valid) begin
      receive_count_q <= receive_count_q + 12'd1;
    end
  end

  assign busy = (state_q != STATE_IDLE);
  assign read_request = read_request_q;
  assign read_lag = read_lag_q;

  // MAGNITUDE PIPELINE
  logic        raw_valid_q;
  logic [31:0] raw_data_q;
  logic [10:0] raw_lag_q;
  logic        magnitude_valid_q;
  logic [31:0] magnitude_q;
  logic [10:0] magnitude_lag_q;
  logic [3:0]  in_group_q;
  logic [3:0]  in_group;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [11:0] offset;
      offset = {1'b0, raw_lag_q} - {1'b0, group_start[group]};
      in_group[group] = group_enable[group] && (offset < 12'd8);
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset) begin
      raw_valid_q <= 1'b0;
      magnitude_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= read_valid;
      magnitude_valid_q <= raw_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    raw_data_q <= read_data;
    raw_lag_q <= receive_count_q[10:0];
    magnitude_q <= raw_data_q[31] ? (32'd0 - raw_data_q) : raw_data_q;
    magnitude_lag_q <= raw_lag_q;
    in_group_q <= in_group;
  end

  // FLOOR SUM
  // The 42-bit sum is kept in three 14-bit segments. The carry of a segment
  // enters the next one a cycle later, and the drain adds the last carries.
  localparam int FLOOR_SEGMENTS = 3;
  localparam int FLOOR_SEGMENT_BITS = 14;

  logic [41:0] floor_q;
  logic [41:0] floor_addend;
  logic [FLOOR_SEGMENTS-2:0] floor_carry_q;
  logic        floor_clear;

  assign floor_clear = core_reset || (state_q == STATE_IDLE && start);
  assign floor_addend = (floor_phase_q && magnitude_valid_q && (magnitude_lag_q[10:6] != 5'd0)) ? {10'd0, magnitude_q} : 42'd0;

  for (genvar segment = 0; segment < FLOOR_SEGMENTS; segment++) begin : g_floor
    localparam int SUM_BITS = (segment < FLOOR_SEGMENTS - 1) ? FLOOR_SEGMENT_BITS + 1 : FLOOR_SEGMENT_BITS;
    logic [SUM_BITS-1:0] sum;
    logic                carry_in;

    if (segment == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_next
      assign carry_in = floor_carry_q[segment-1];
    end

    assign sum = SUM_BITS'({1'b0, floor_q[segment*FLOOR_SEGMENT_BITS +: FLOOR_SEGMENT_BITS]}
                 + {1'b0, floor_addend[segment*FLOOR_SEGMENT_BITS +: FLOOR_SEGMENT_BITS]}
                 + {{FLOOR_SEGMENT_BITS{1'b0}}, carry_in});

    always_ff @(posedge clock) begin
      if (floor_clear) begin
        floor_q[segment*FLOOR_SEGMENT_BITS +: FLOOR_SEGMENT_BITS] <= '0;
      end else begin
        floor_q[segment*FLOOR_SEGMENT_BITS +: FLOOR_SEGMENT_BITS] <= sum[FLOOR_SEGMENT_BITS-1:0];
      end
    end

    // The top segment never carries out, because 1984 magnitudes fit in 42 bits
    if (segment < FLOOR_SEGMENTS - 1) begin : g_carry
      always_ff @(posedge clock) begin
        if (floor_clear) begin
          floor_carry_q[segment] <= 1'b0;
        end else begin
          floor_carry_q[segment] <= sum[FLOOR_SEGMENT_BITS];
        end
      end
    end
  end

  assign floor_sum = floor_q;

  // GROUP STRENGTHS
  logic [3:0][31:0] strength_q;

  always_ff @(posedge clock) begin
    if (core_reset || (state_q == STATE_IDLE && start)) begin
      strength_q <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (floor_phase_q && magnitude_valid_q && in_group_q[group] && magnitude_q > strength_q[group]) begin
          strength_q[group] <= magnitude_q;
        end
      end
    end
  end

  assign group_strength = strength_q;

  // THRESHOLD PRODUCT
  // M x S by shift and add. The addend is registered, and the 50-bit sum is
  // kept in five 10-bit segments like the floor sum, so eight steps are
  // followed by five more.
  localparam int PRODUCT_SEGMENTS = 5;
  localparam int PRODUCT_SEGMENT_BITS = 10;

  logic [49:0] multiplicand_q;
  logic [7:0]  multiplier_q;
  logic [49:0] product_addend_q;
  logic [49:0] product_q;
  logic [PRODUCT_SEGMENTS-2:0] product_carry_q;
  logic        product_clear;

  assign product_clear = (state_q == STATE_FLOOR_DRAIN);

  always_ff @(posedge clock) begin
    if (state_q != STATE_MULTIPLY) begin
      multiplicand_q <= {8'd0, floor_sum};
      multiplier_q <= floor_multiple;
      product_addend_q <= 50'd0;
    end else begin
      multiplicand_q <= {multiplicand_q[48:0], 1'b0};
      multiplier_q <= {1'b0, multiplier_q[7:1]};
      product_addend_q <= multiplier_q[0] ? multiplicand_q : 50'd0;
    end
  end

  for (genvar segment = 0; segment < PRODUCT_SEGMENTS; segment++) begin : g_product
    localparam int SUM_BITS = (segment < PRODUCT_SEGMENTS - 1) ? PRODUCT_SEGMENT_BITS + 1 : PRODUCT_SEGMENT_BITS;
    logic [SUM_BITS-1:0] sum;
    logic                carry_in;

    if (segment == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_next
      assign carry_in = product_carry_q[segment-1];
    end

    assign sum = SUM_BITS'({1'b0, product_q[segment*PRODUCT_SEGMENT_BITS +: PRODUCT_SEGMENT_BITS]}
                 + {1'b0, product_addend_q[segment*PRODUCT_SEGMENT_BITS +: PRODUCT_SEGMENT_BITS]}
                 + {{PRODUCT_SEGMENT_BITS{1'b0}}, carry_in});

    always_ff @(posedge clock) begin
      if (product_clear) begin
        product_q[segment*PRODUCT_SEGMENT_BITS +: PRODUCT_SEGMENT_BITS] <= '0;
      end else if (state_q == STATE_MULTIPLY) begin
        product_q[segment*PRODUCT_SEGMENT_BITS +: PRODUCT_SEGMENT_BITS] <= sum[PRODUCT_SEGMENT_BITS-1:0];
      end
    end

    // The top segment never carries out, because M x S fits in 50 bits
    if (segment < PRODUCT_SEGMENTS - 1) begin : g_carry
      always_ff @(posedge clock) begin
        if (product_clear) begin
          product_carry_q[segment] <= 1'b0;
        end else if (state_q == STATE_MULTIPLY) begin
          product_carry_q[segment] <= sum[PRODUCT_SEGMENT_BITS];
        end
      end
    end
  end

  // LOCAL MAXIMA
  // Lag k is judged when lag k+1 arrives. A sentinel after lag 2047 judges
  // the last lag against its lower neighbour alone.
  logic [31:0] left_q;
  logic        left_valid_q;
  logic [31:0] center_q;
  logic [10:0] center_lag_q;
  logic        center_valid_q;
  logic        evaluation_valid_q;
  logic        above_left_q;
  logic        above_right_q;
  logic [31:0] evaluation_magnitude_q;
  logic [10:0] evaluation_lag_q;
  logic [36:0] scaled_q;                    // 31 x magnitude
  logic        window_step;

  assign window_step = peak_phase_q && (magnitude_valid_q || sentinel_q);

  always_ff @(posedge clock) begin
    if (core_reset || state_q == STATE_MULTIPLY) begin
      left_valid_q <= 1'b0;
      center_valid_q <= 1'b0;
      evaluation_valid_q <= 1'b0;
    end else begin
      evaluation_valid_q <= window_step && center_valid_q;
      if (window_step) begin
        left_valid_q <= center_valid_q;
        center_valid_q <= !sentinel_q;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (window_step) begin
      above_left_q <= !left_valid_q || (center_q > left_q);
      above_right_q <= sentinel_q || (center_q >= magnitude_q);
      evaluation_magnitude_q <= center_q;
      evaluation_lag_q <= center_lag_q;
      scaled_q <= {center_q, 5'd0} - {5'd0, center_q};
      left_q <= center_q;
      center_q <= magnitude_q;
      center_lag_q <= magnitude_lag_q;
    end
  end

  // THRESHOLD
  // 31744 x a > M x S is 31 x a > (M x S) div 1024, because 31744 is 31 x 1024.
  logic        candidate_valid_q;
  logic [31:0] candidate_magnitude_q;
  logic [10:0] candidate_lag_q;
  logic [39:0] threshold;

  assign threshold = product_q[49:10];

  always_ff @(posedge clock) begin
    if (core_reset) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= evaluation_valid_q && above_left_q && above_right_q && ({3'd0, scaled_q} > threshold);
    end
  end

  always_ff @(posedge clock) begin
    candidate_magnitude_q <= evaluation_magnitude_q;
    candidate_lag_q <= evaluation_lag_q;
  end

  // SORTED PEAK LIST
  // The comparison with every entry is registered before the insert. Two
  // neighbouring lags are never both maxima, so candidates arrive at least
  // two cycles apart and each compares against a list that holds the one before.
  logic                     insert_valid_q;
  logic [31:0]              insert_magnitude_q;
  logic [10:0]              insert_lag_q;
  logic [LIST_SIZE-1:0]     insert_above_q;
  logic [LIST_SIZE-1:0]     list_valid_q;
  logic [15:0][10:0]        list_lag_q;
  logic [15:0][31:0]        list_magnitude_q;
  logic [4:0]               list_count_q;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= candidate_valid_q;
    end
  end

  // Ties keep the entry already listed, which has the lower lag
  always_ff @(posedge clock) begin
    insert_magnitude_q <= candidate_magnitude_q;
    insert_lag_q <= candidate_lag_q;
    for (int entry = 0; entry < LIST_SIZE; entry++) begin
      insert_above_q[entry] <= !list_valid_q[entry] || (candidate_magnitude_q > list_magnitude_q[entry]);
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset || (state_q == STATE_IDLE && start)) begin
      list_valid_q <= '0;
      list_lag_q <= '0;
      list_magnitude_q <= '0;
      list_count_q <= 5'd0;
    end else if (insert_valid_q) begin
      for (int entry = 0; entry < LIST_SIZE; entry++) begin
        if (insert_above_q[entry]) begin
          list_valid_q[entry] <= 1'b1;
          if (entry == 0 || !insert_above_q[(entry + LIST_SIZE - 1) % LIST_SIZE]) begin
            list_lag_q[entry] <= insert_lag_q;
            list_magnitude_q[entry] <= insert_magnitude_q;
          end else begin
            list_lag_q[entry] <= list_lag_q[(entry + LIST_SIZE - 1) % LIST_SIZE];
            list_magnitude_q[entry] <= list_magnitude_q[(entry + LIST_SIZE - 1) % LIST_SIZE];
          end
        end
      end
      if (insert_above_q[LIST_SIZE-1] && list_count_q != 5'd16) begin
        list_count_q <= list_count_q + 5'd1;
      end
    end
  end

  assign peak_count = list_count_q;
  assign peak_lane = lane_q;
  assign peak_lag = list_lag_q;
  assign peak_magnitude = list_magnitude_q;

endmodule
