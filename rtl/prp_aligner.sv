// Capture buffer reader that aligns the decision stream to the lag block of each pass and forms 3e.
module prp_aligner #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic                      core_clock,
  input  logic [3:0]                align_clock,
  input  logic                      core_reset,

  // Pass request
  input  logic                      pass_start,
  input  logic [10:0]               pass_base,

  // Capture buffer read ports
  output logic [5:0]                error_read_enable,     // macro Em at bit m
  output logic [41:0]               error_read_row,        // macro Em at [7m+6:7m]
  input  logic [383:0]              error_read_data,       // macro Em at [64m+63:64m]
  output logic [1:0]                decision_read_enable,  // D0 at bit 0, D1 at bit 1
  output logic [13:0]               decision_read_row,
  input  logic [127:0]              decision_read_data,

  // Aligned word
  output logic                      word_valid,
  output logic                      word_first,
  output logic                      word_last,
  output logic [10:0]               word_pass_base,
  output logic [383:0]              error_word,            // symbol j at [6j+5:6j]
  output logic [511:0]              error_triple,          // symbol j at [8j+7:8j]
  output logic [LAG_COLUMNS+62:0]   select_triple,         // window element i
  output logic [LAG_COLUMNS+62:0]   select_single,
  output logic [LAG_COLUMNS+62:0]   negate,

  output logic                      aligner_idle
);

  // Window element i holds the decision of symbol 64w - (pass_base + C - 1) + i.
  // At 8 columns every base is a multiple of 8, so the shift has 8 positions and the oldest word is never reached.
  localparam int WINDOW = LAG_COLUMNS + 63;
  localparam int SHIFT_MAX = (LAG_COLUMNS == 8) ? 56 : 63;
  localparam int HISTORY_LOW = 129 - LAG_COLUMNS - SHIFT_MAX;  // lowest history symbol a window reaches
  localparam int SPAN = 192 - HISTORY_LOW;

  // Channel of a capture macro: E0 and E1 in 0, E2 in 1, E3 in 2, E4 and E5 in 3
  function automatic int error_macro_channel(input int macro_index);
    if (macro_index < 2) begin
      return 0;
    end
    if (macro_index < 5) begin
      return macro_index - 1;
    end
    return 3;
  endfunction

  // Channel of the error macro that holds a symbol's low error bit
  function automatic int symbol_channel(input int symbol);
    return error_macro_channel((6 * symbol) / 64);
  endfunction

  logic [10:0]          base_in;
  logic                 address_valid_q;
  logic [6:0]           address_word_q;
  logic                 address_first_q;
  logic                 address_last_q;
  logic [10:0]          address_base_q;
  logic                 address_valid_next;
  logic [6:0]           address_word_next;
  logic [10:0]          address_base_next;
  logic [6:0]           decision_row_next;
  logic [3:0]           error_enable;
  logic [27:0]          error_row;
  logic [7:0]           decision_index;
  logic                 read_valid_q;
  logic                 read_first_q;
  logic                 read_last_q;
  logic [10:0]          read_base_q;
  logic                 read_current_q;
  logic                 read_previous_q;
  logic                 read_older_q;
  logic [5:0]           shift_in_word;
  logic [5:0]           shift_right;
  logic [255-2*HISTORY_LOW:0] history_bits;        // symbols HISTORY_LOW to 127 of the previous two words
  logic [2*SPAN-1:0]    span_bits;
  logic [2*WINDOW-1:0]  window_bits;
  logic                 word_valid_q;
  logic                 word_first_q;
  logic                 word_last_q;
  logic [10:0]          word_pass_base_q;

  if (LAG_COLUMNS == 8) begin : g_base_eight
    assign base_in = {pass_base[10:3], 3'b000};

    // At 8 columns a pass base is always a multiple of 8
    always @(posedge core_clock) begin
      if (!core_reset && pass_start) begin
        assert (pass_base[2:0] == 3'b000);
      end
    end
  end else begin : g_base_any
    assign base_in = pass_base;
  end

  // ADDRESS STAGE
  assign address_valid_next = pass_start | (address_valid_q & ~(&address_word_q));
  assign address_word_next = pass_start ? 7'd0 : address_word_q + 7'd1;
  assign address_base_next = pass_start ? base_in : address_base_q;
  assign decision_row_next = address_word_next - {2'b00, address_base_next[10:6]};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      address_valid_q <= 1'b0;
      address_first_q <= 1'b0;
      address_last_q <= 1'b0;
    end else begin
      address_valid_q <= address_valid_next;
      address_first_q <= pass_start;
      address_last_q <= address_valid_next & (&address_word_next);
    end
    address_word_q <= address_word_next;
    address_base_q <= address_base_next;
  end

  // Read address registers, one set per macro channel
  for (genvar ch = 0; ch < 4; ch++) begin : g_error_address
    logic       enable_q;
    logic [6:0] row_q;

    always_ff @(posedge align_clock[ch]) begin
      if (core_reset) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= address_valid_next;
      end
      row_q <= address_word_next;
    end

    assign error_enable[ch] = enable_q;
    assign error_row[7*ch +: 7] = row_q;
  end

  // D0 sits in channel 1 and D1 in channel 2
  for (genvar k = 0; k < 2; k++) begin : g_decision_address
    logic       enable_q;
    logic [6:0] row_q;

    always_ff @(posedge align_clock[k+1]) begin
      if (core_reset) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= address_valid_next;
      end
      row_q <= decision_row_next;
    end

    assign decision_read_enable[k] = enable_q;
    assign decision_read_row[7*k +: 7] = row_q;
  end

  for (genvar m = 0; m < 6; m++) begin : g_error_port
    localparam int CHANNEL = error_macro_channel(m);
    assign error_read_enable[m] = error_enable[CHANNEL];
    assign error_read_row[7*m +: 7] = error_row[7*CHANNEL +: 7];
  end

  // READ STAGE
  // Word w reads decision word w - floor(base / 64). Decision words below 0 do not exist, so the stage records
  // whether this index is 0, 1 or above, which decides the valid elements of the window.
  assign decision_index = {1'b0, address_word_q} - {3'b000, address_base_q[10:6]};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_valid_q <= address_valid_q;
      read_first_q <= address_first_q;
      read_last_q <= address_last_q;
    end
    read_base_q <= address_base_q;
    read_current_q <= (decision_index == 8'd0);
    read_previous_q <= (decision_index == 8'd1);
    read_older_q <= ~decision_index[7] & (|decision_index[6:1]);
  end

  // DECISION HISTORY
  // Words of the previous pass only ever fall on invalid window elements, so the history shifts on every edge.
  for (genvar p = HISTORY_LOW; p < 128; p++) begin : g_history
    localparam int CHANNEL = ((p % 64) < 32) ? 1 : 2;
    logic [1:0] symbol_next;
    logic [1:0] symbol_q;

    if (p >= 64) begin : g_previous
      assign symbol_next = decision_read_data[2*(p-64) +: 2];
    end else begin : g_older
      assign symbol_next = history_bits[2*(p+64-HISTORY_LOW) +: 2];
    end

    always_ff @(posedge align_clock[CHANNEL]) begin
      symbol_q <= symbol_next;
    end

    assign history_bits[2*(p-HISTORY_LOW) +: 2] = symbol_q;
  end

  for (genvar q = 0; q < SPAN; q++) begin : g_span
    if (HISTORY_LOW + q >= 128) begin : g_current
      assign span_bits[2*q +: 2] = decision_read_data[2*(HISTORY_LOW+q-128) +: 2];
    end else begin : g_history
      assign span_bits[2*q +: 2] = history_bits[2*q +: 2];
    end
  end

  // WINDOW SHIFT
  if (LAG_COLUMNS == 8) begin : g_shift_eight
    assign shift_in_word = {read_base_q[5:3], 3'b000};
    assign shift_right = {~read_base_q[5:3], 3'b000};
  end else begin : g_shift_any
    assign shift_in_word = read_base_q[5:0];
    assign shift_right = ~read_base_q[5:0];
  end

  assign window_bits = (2*WINDOW)'(span_bits >> {shift_right, 1'b0});

  // WINDOW REGISTER
  for (genvar i = 0; i < WINDOW; i++) begin : g_element
    localparam int CHANNEL = symbol_channel((i < 64) ? i : 63);
    logic       in_current;
    logic       in_previous;
    logic       element_valid;
    logic [1:0] code;
    logic       triple_level;
    logic       select_triple_q;
    logic       select_single_q;
    logic       negate_q;

    assign in_current = ({2'b00, shift_in_word} + 8'(LAG_COLUMNS - 1)) <= 8'(i);
    assign in_previous = ({2'b00, shift_in_word} + 8'(LAG_COLUMNS - 1)) <= 8'(i + 64);
    assign element_valid = read_older_q | (read_previous_q & in_previous) | (read_current_q & in_current);
    assign code = window_bits[2*i +: 2];

    // Codes 0 and 3 are the outer levels, codes 0 and 1 the negative ones
    assign triple_level = ~(code[1] ^ code[0]);

    always_ff @(posedge align_clock[CHANNEL]) begin
      select_triple_q <= element_valid & triple_level;
      select_single_q <= element_valid & ~triple_level;
      negate_q <= element_valid & ~code[1];
    end

    assign select_triple[i] = select_triple_q;
    assign select_single[i] = select_single_q;
    assign negate[i] = negate_q;
  end

  // ERROR AND 3E REGISTER
  for (genvar j = 0; j < 64; j++) begin : g_symbol
    localparam int CHANNEL = symbol_channel(j);
    logic [7:0] single;
    logic [5:0] error_q;
    logic [7:0] triple_q;

    assign single = {{2{error_read_data[6*j+5]}}, error_read_data[6*j +: 6]};

    always_ff @(posedge align_clock[CHANNEL]) begin
      error_q <= error_read_data[6*j +: 6];
      triple_q <= single + {single[6:0], 1'b0};
    end

    assign error_word[6*j +: 6] = error_q;
    assign error_triple[8*j +: 8] = triple_q;
  end

  // WORD CONTROL
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_last_q <= 1'b0;
    end else begin
      word_valid_q <= read_valid_q;
      word_first_q <= read_first_q;
      word_last_q <= read_last_q;
    end
    word_pass_base_q <= read_base_q;
  end

  assign word_valid = word_valid_q;
  assign word_first = word_first_q;
  assign word_last = word_last_q;
  assign word_pass_base = word_pass_base_q;
  assign aligner_idle = ~(address_valid_q | read_valid_q | word_valid_q);

endmodule
