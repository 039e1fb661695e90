// Unit testbench of one lag column: upper tree, final add and the saturating accumulate against a reference.
`timescale 1ps/1ps

module column_tb;

  localparam int DRIVE = 100;

  logic         root_clock = 1'b0;
  logic [175:0] partial_rows = '0;
  logic         accumulate_first = 1'b0;
  logic         accumulate_last = 1'b0;
  logic [21:0]  total;
  logic         saturated;

  always #444 root_clock = ~root_clock;

  prp_correlator_column u_column (
    .root_clock         (root_clock),
    .partial_rows       (partial_rows),
    .accumulate_first   (accumulate_first),
    .accumulate_last    (accumulate_last),
    .total              (total),
    .saturated          (saturated)
  );

  // REFERENCE
  typedef struct {
    bit valid;
    int value;
    bit first;
    bit last;
  } word_t;

  word_t  plan [$];
  int     errors = 0;
  int     saturated_passes = 0;
  longint reference_accumulator = 0;
  bit     reference_saturated = 1'b0;

  // Spreads the offset sum 8192 + value over the 16 rows of 11 bits
  task automatic drive_sum(int value);
    int remaining;
    logic [175:0] rows;
    remaining = value + 8192;
    rows = '0;
    for (int k = 0; k < 16; k++) begin
      int low;
      int high;
      int part;
      low = remaining - (15 - k) * 2047;
      low = (low < 0) ? 0 : low;
      high = (remaining < 2047) ? remaining : 2047;
      part = $urandom_range(low, high);
      rows[11*k +: 11] = 11'(part);
      remaining -= part;
    end
    partial_rows <= #DRIVE rows;
  endtask

  task automatic add_pass(int words, int mode);
    for (int w = 0; w < words; w++) begin
      word_t entry;
      entry.valid = 1'b1;
      entry.first = (w == 0);
      entry.last = (w == words - 1);
      case (mode)
        0: entry.value = $urandom_range(0, 12288) - 6144;
        1: entry.value = 8191;
        2: entry.value = -8192;
        default: entry.value = (w < words / 2) ? 8191 : -8192;
      endcase
      plan.push_back(entry);
    end
    if ($urandom_range(0, 3) == 0) begin
      word_t gap;
      gap.valid = 1'b0;
      gap.value = $urandom_range(0, 12288) - 6144;
      gap.first = 1'b0;
      gap.last = 1'b0;
      plan.push_back(gap);
    end
  endtask

  // Rows of word n enter at edge n+1, and its flags meet the sum at edge n+3
  task automatic run_plan();
    bit check_total;
    longint expected_total;
    check_total = 1'b0;
    expected_total = 0;
    for (int n = 0; n < plan.size() + 3; n++) begin
      @(posedge root_clock);
      #1;
      if (check_total) begin
        if (longint'($signed(total)) != expected_total) begin
          $display("ERROR: total %0d, expected %0d", $signed(total), expected_total);
          errors++;
        end
        check_total = 1'b0;
      end
      if (n < plan.size()) begin
        drive_sum(plan[n].value);
      end
      if (n >= 2 && n - 2 < plan.size() && plan[n-2].valid) begin
        word_t entry;
        entry = plan[n-2];
        accumulate_first <= #DRIVE entry.first;
        accumulate_last <= #DRIVE entry.last;
        if (entry.first) begin
          reference_accumulator = entry.value;
          reference_saturated = 1'b0;
        end else begin
          reference_accumulator += entry.value;
          if (reference_accumulator > 2097151) begin
            reference_accumulator = 2097151;
            reference_saturated = 1'b1;
          end
          if (reference_accumulator < -2097152) begin
            reference_accumulator = -2097152;
            reference_saturated = 1'b1;
          end
        end
        if (entry.last) begin
          #(DRIVE + 10);
          if (saturated !== reference_saturated) begin
            $display("ERROR: saturated %b, expected %b", saturated, reference_saturated);
            errors++;
          end
          saturated_passes += int'(reference_saturated);
          expected_total = reference_accumulator;
          check_total = 1'b1;
        end
      end else begin
        accumulate_first <= #DRIVE 1'b0;
        accumulate_last <= #DRIVE 1'b0;
      end
    end
  endtask

  initial begin
    #(64'd100_000_000);
    $display("ERROR: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

  initial begin
    repeat (4) begin
      @(posedge root_clock);
    end
    for (int pass = 0; pass < 40; pass++) begin
      add_pass($urandom_range(1, 140), 0);
    end
    add_pass(128, 0);
    add_pass(300, 1);
    add_pass(128, 0);
    add_pass(300, 2);
    add_pass(600, 3);
    add_pass(1, 1);
    add_pass(257, 1);
    add_pass(256, 2);
    add_pass(128, 0);
    run_plan();
    if (saturated_passes < 4) begin
      $display("ERROR: only %0d saturated passes", saturated_passes);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS, %0d saturated passes", saturated_passes);
    end else begin
      $display("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
