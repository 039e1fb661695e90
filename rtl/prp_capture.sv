// Capture port that writes one window of 128 consecutive words into the capture buffer.
module prp_capture (
  input  logic         rx_clock,
  input  logic         capture_clock,         // rx_clock through g_capture
  input  logic         rx_reset,

  input  logic         arm,                   // synchronized level from the core
  input  logic [511:0] cap_data,
  input  logic         cap_valid,

  output logic         capture_gate_enable,
  output logic         armed,
  output logic         done,
  output logic         fail,
  output logic         rx_ready,

  // Capture buffer write port
  output logic         write_enable,
  output logic [6:0]   write_row,
  output logic [511:0] write_word
);

  logic         armed_q;
  logic         filling_q;
  logic         done_q;
  logic         fail_q;
  logic         rx_ready_q;
  logic         arm_low_seen_q;           // arm was low since the rx reset
  logic [6:0]   row_q;
  logic         valid_q;
  logic [511:0] word_q;
  logic         last_row;
  logic         accept_word;

  // GATE ENABLE
  // cap_valid is used before its register so that the gate passes the edge that takes word 0.
  // The registered valid keeps the gate open for the edge that writes the last word.
  assign capture_gate_enable = rx_reset | (armed_q & (cap_valid | valid_q));

  // INPUT REGISTER
  // A word is taken while waiting for word 0, or behind a word that is not the last one. A gap or the last word closes the input.
  assign last_row = &row_q;
  assign accept_word = arm & armed_q & (~filling_q | (valid_q & ~last_row));

  always_ff @(posedge capture_clock) begin
    if (rx_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cap_valid & accept_word;
    end
    word_q <= cap_data;
  end

  // CAPTURE STATE
  // After an rx reset the capture arms only on a new rise of arm, so an arm level that stayed high through the reset
  // cannot resume an abandoned capture.
  always_ff @(posedge rx_clock) begin
    if (rx_reset) begin
      armed_q <= 1'b0;
      filling_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      row_q <= 7'd0;
      rx_ready_q <= 1'b0;
      arm_low_seen_q <= 1'b0;
    end else begin
      rx_ready_q <= 1'b1;
      if (!arm) begin
        arm_low_seen_q <= 1'b1;
        armed_q <= 1'b0;
        filling_q <= 1'b0;
        done_q <= 1'b0;
        fail_q <= 1'b0;
        row_q <= 7'd0;
      end else if (armed_q & ~filling_q) begin
        if (valid_q) begin
          filling_q <= 1'b1;
          row_q <= 7'd1;
        end
      end else if (filling_q) begin
        if (!valid_q) begin
          armed_q <= 1'b0;
          filling_q <= 1'b0;
          fail_q <= 1'b1;
          row_q <= 7'd0;
        end else if (last_row) begin
          armed_q <= 1'b0;
          filling_q <= 1'b0;
          done_q <= 1'b1;
          row_q <= 7'd0;
        end else begin
          row_q <= row_q + 7'd1;
        end
      end else if (~done_q & ~fail_q & arm_low_seen_q) begin
        armed_q <= 1'b1;
      end
    end
  end

  assign armed = armed_q;
  assign done = done_q;
  assign fail = fail_q;
  assign rx_ready = rx_ready_q;
  assign write_enable = valid_q;
  assign write_row = row_q;
  assign write_word = word_q;

endmodule
