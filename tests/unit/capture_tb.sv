// Unit testbench of the capture port: gaps, late and extra words, arm and reset in mid-burst.
`timescale 1ps/1ps

module capture_tb;

  localparam int DRIVE = 100;

  // CLOCKS AND RESET
  logic rx_clock = 1'b0;
  logic read_clock = 1'b0;
  logic rx_reset = 1'b1;

  always #602 rx_clock = ~rx_clock;
  always #500 read_clock = ~read_clock;

  // DESIGN UNDER TEST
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
  logic         read_enable = 1'b0;
  logic [6:0]   read_row = '0;
  logic [511:0] read_word;

  prp_clock_gate u_capture_gate (
    .clock       (rx_clock),
    .enable      (capture_gate_enable),
    .test_enable (1'b0),
    .gated_clock (capture_clock)
  );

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

  for (genvar m = 0; m < 8; m++) begin : g_macro
    prp_regfile_128x64 u_macro (
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out (read_word[64*m +: 64]),
      .wclk      (capture_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  (write_word[64*m +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  // EXPECTED BUFFER
  logic [511:0] expected_row [128];
  logic [511:0] burst_word [160];
  int errors = 0;
  int burst_id = 0;

  task automatic rx_tick();
    @(posedge rx_clock);
    #1;
  endtask

  task automatic expect_levels(bit expected_armed, bit expected_done, bit expected_fail, string label);
    if (armed !== expected_armed || done !== expected_done || fail !== expected_fail) begin
      $display("ERROR: %s: armed %b done %b fail %b, expected %b %b %b", label, armed, done, fail, expected_armed, expected_done, expected_fail);
      errors++;
    end
  endtask

  // Idle bus values differ from every word of every burst
  function automatic logic [511:0] idle_value();
    return {16{32'hdead0000 | 32'($urandom_range(0, 65535))}};
  endfunction

  task automatic arm_capture();
    arm <= #DRIVE 1'b1;
    rx_tick();
    while (!armed) begin
      rx_tick();
    end
  endtask

  task automatic disarm();
    arm <= #DRIVE 1'b0;
    rx_tick();
    while (armed || done || fail) begin
      rx_tick();
    end
  endtask

  // Sends words 0 to count-1 after delay idle cycles, with a gap of gap_length cycles before word gap_at
  task automatic send_burst(int delay, int count, int gap_at, int gap_length);
    burst_id++;
    for (int w = 0; w < count; w++) begin
      burst_word[w] = {16{burst_id[7:0], w[7:0], 16'($urandom_range(0, 65535))}};
    end
    repeat (delay) begin
      cap_data <= #DRIVE idle_value();
      rx_tick();
    end
    for (int w = 0; w < count; w++) begin
      if (w == gap_at) begin
        repeat (gap_length) begin
          cap_valid <= #DRIVE 1'b0;
          cap_data <= #DRIVE idle_value();
          rx_tick();
        end
      end
      cap_valid <= #DRIVE 1'b1;
      cap_data <= #DRIVE burst_word[w];
      rx_tick();
    end
    cap_valid <= #DRIVE 1'b0;
    cap_data <= #DRIVE idle_value();
    rx_tick();
    repeat (3) begin
      rx_tick();
    end
  endtask

  task automatic check_buffer(string label);
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 128; row++) begin
      @(posedge read_clock);
      read_enable <= #DRIVE 1'b1;
      read_row <= #DRIVE 7'(row);
      @(posedge read_clock);
      read_enable <= #DRIVE 1'b0;
      @(posedge read_clock);
      #1;
      if (read_word !== expected_row[row]) begin
        if (mismatches < 4) begin
          $display("ERROR: %s: row %0d holds %h", label, row, read_word[31:0]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("%s: 128 rows checked, %0d mismatches", label, mismatches);
  endtask

  // WATCHDOG
  initial begin
    #(64'd200_000_000);
    $display("ERROR: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    repeat (60) begin
      rx_tick();
    end
    if (rx_ready !== 1'b0 || armed !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || write_enable !== 1'b0) begin
      $display("ERROR: levels not low in reset");
      errors++;
    end
    rx_reset <= #DRIVE 1'b0;
    repeat (3) begin
      rx_tick();
    end
    if (rx_ready !== 1'b1) begin
      $display("ERROR: rx_ready low after reset");
      errors++;
    end

    // Words while not armed are ignored
    send_burst(0, 10, -1, 0);
    expect_levels(0, 0, 0, "words before arm");

    // Complete burst with a late word 0
    arm_capture();
    send_burst(5, 128, -1, 0);
    expect_levels(0, 1, 0, "complete burst");
    for (int row = 0; row < 128; row++) begin
      expected_row[row] = burst_word[row];
    end
    disarm();
    check_buffer("complete burst");

    // Word 0 in the first cycle after armed, and eight extra words that must be ignored
    arm_capture();
    send_burst(0, 136, -1, 0);
    expect_levels(0, 1, 0, "extra words");
    for (int row = 0; row < 128; row++) begin
      expected_row[row] = burst_word[row];
    end
    disarm();
    check_buffer("extra words");

    // One-cycle gap before word 60: rows 60 on keep the old burst
    arm_capture();
    send_burst(2, 128, 60, 1);
    expect_levels(0, 0, 1, "gap of one");
    for (int row = 0; row < 60; row++) begin
      expected_row[row] = burst_word[row];
    end
    disarm();
    check_buffer("gap of one");

    // Long gap before the last word
    arm_capture();
    send_burst(1, 128, 127, 6);
    expect_levels(0, 0, 1, "gap before word 127");
    for (int row = 0; row < 127; row++) begin
      expected_row[row] = burst_word[row];
    end
    disarm();
    check_buffer("gap before word 127");

    // Arm falls in mid-burst: back to idle, neither done nor fail
    arm_capture();
    fork
      send_burst(0, 128, -1, 0);
      begin
        repeat (40) begin
          rx_tick();
        end
        arm <= #DRIVE 1'b0;
      end
    join
    expect_levels(0, 0, 0, "arm falls");

    // rx reset in mid-burst, then a complete capture at once
    arm_capture();
    fork
      send_burst(0, 128, -1, 0);
      begin
        repeat (20) begin
          rx_tick();
        end
        rx_reset <= #DRIVE 1'b1;
        repeat (53) begin
          rx_tick();
        end
        rx_reset <= #DRIVE 1'b0;
        repeat (4) begin
          rx_tick();
        end
        expect_levels(0, 0, 0, "arm held high through rx reset");
      end
    join
    expect_levels(0, 0, 0, "rest of the old burst after rx reset");
    arm <= #DRIVE 1'b0;
    rx_tick();
    expect_levels(0, 0, 0, "rx reset");
    arm_capture();
    send_burst(0, 128, -1, 0);
    expect_levels(0, 1, 0, "after rx reset");
    for (int row = 0; row < 128; row++) begin
      expected_row[row] = burst_word[row];
    end
    disarm();
    check_buffer("after rx reset");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
