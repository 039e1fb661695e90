// Unit test of the ring node with the register bridge and the core-side registers.
module ring_test;

  localparam int LATENCY = 12;
  localparam int DEPTH = 8192;

  // CLOCKS AND RESETS
  logic ring_clock = 1'b0;
  logic core_clock = 1'b0;
  logic ring_reset = 1'b1;
  logic core_reset = 1'b1;

  always #2 ring_clock = !ring_clock;
  always #0.4444 core_clock = !core_clock;

  // Behavioural clock gate
  logic gate_enable;
  logic gate_latch;
  logic ring_gated_clock;

  always_latch begin
    if (!ring_clock) begin
      gate_latch = gate_enable;
    end
  end

  assign ring_gated_clock = ring_clock && gate_latch;

  // RING PINS
  logic [7:0] ring_in_data = 8'h00;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  // BRIDGE
  logic        bridge_request;
  logic [4:0]  bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_write;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        bridge_read_error;
  logic        core_ready;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        core_ready_sync;

  // Bank port of the core, answered by the bench
  logic        bank_request;
  logic        bank_grant = 1'b0;
  logic        bank_deny = 1'b0;
  logic        bank_read_request;
  logic [10:0] bank_read_lag;
  logic [31:0] bank_read_data = 32'h0;
  logic        bank_read_valid = 1'b0;
  int          bank_delay = 4;
  bit          bank_refused = 0;

  prp_ring_node u_node (
    .ring_clock         (ring_clock),
    .ring_gated_clock   (ring_gated_clock),
    .ring_reset         (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .gate_enable        (gate_enable),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_write       (bridge_write),
    .bridge_acknowledge (acknowledge_sync),
    .bridge_read_data   (bridge_read_data),
    .bridge_read_error  (bridge_read_error),
    .core_ready         (core_ready_sync)
  );

  prp_sync u_request_sync (
    .clock    (core_clock),
    .data_in  (bridge_request),
    .data_out (request_sync)
  );

  prp_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clock    (ring_clock),
    .data_in  ({core_ready, bridge_acknowledge}),
    .data_out ({core_ready_sync, acknowledge_sync})
  );

  prp_csr u_csr (
    .clock              (core_clock),
    .core_reset         (core_reset),
    .bridge_request     (request_sync),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_write       (bridge_write),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_read_error  (bridge_read_error),
    .core_ready         (core_ready),
    .run_enable         (),
    .lane_enable        (),
    .windows            (),
    .floor_multiple     (),
    .hysteresis         (),
    .group_select       (),
    .run_active         (1'b0),
    .assignment_pending (1'b0),
    .run_lane           (3'd0),
    .phase              (3'd0),
    .windows_done       (9'd0),
    .rx_ready           (1'b1),
    .run_done           (1'b0),
    .capture_failed     (1'b0),
    .saturated          (1'b0),
    .floor_sum          (42'd0),
    .peak_count         (5'd0),
    .peak_lane          (3'd0),
    .peak_lag           ('0),
    .peak_magnitude     ('0),
    .view_enable        (4'd0),
    .view_start         ('0),
    .view_count         ('0),
    .bank_request       (bank_request),
    .bank_grant         (bank_grant),
    .bank_deny          (bank_deny),
    .bank_read_request  (bank_read_request),
    .bank_read_lag      (bank_read_lag),
    .bank_read_data     (bank_read_data),
    .bank_read_valid    (bank_read_valid)
  );

  // Bank side: grant or refuse after two cycles, data after bank_delay cycles
  always @(posedge core_clock) begin
    bank_grant <= bank_request && !bank_refused;
    bank_deny <= bank_request && bank_refused;
  end

  initial begin
    forever begin
      @(posedge core_clock);
      if (bank_read_request) begin
        repeat (bank_delay) @(posedge core_clock);
        bank_read_data <= {21'h0AAAA, bank_read_lag};
        bank_read_valid <= 1'b1;
        @(posedge core_clock);
        bank_read_valid <= 1'b0;
      end
    end
  end

  // RECORD AND FORWARDING CHECK
  // Every framed output byte equals the input byte of 12 edges before, except
  // for the bytes that a node may answer in.
  int         cycle = 0;
  int         errors = 0;
  logic [7:0] in_data_log[DEPTH];
  logic       in_frame_log[DEPTH];
  logic [7:0] out_data_log[DEPTH];
  logic       out_frame_log[DEPTH];
  bit         may_change_log[DEPTH];
  bit         expect_frame_log[DEPTH];
  bit         may_change = 0;
  bit         expect_frame = 0;

  always @(posedge ring_clock) begin
    cycle++;
    in_data_log[cycle % DEPTH] = ring_in_data;
    in_frame_log[cycle % DEPTH] = ring_in_frame;
    may_change_log[cycle % DEPTH] = may_change;
    expect_frame_log[cycle % DEPTH] = expect_frame && ring_in_frame;
  end

  always @(negedge ring_clock) begin
    int sent;
    out_data_log[cycle % DEPTH] = ring_out_data;
    out_frame_log[cycle % DEPTH] = ring_out_frame;
    sent = (cycle - LATENCY) % DEPTH;
    if (ring_reset) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) begin
        $display("FAIL ring output not low in reset at edge %0d", cycle);
        errors++;
      end
    end else if (cycle > LATENCY) begin
      if (ring_out_frame !== expect_frame_log[sent]) begin
        $display("FAIL ring_out_frame %b at edge %0d, expected %b", ring_out_frame, cycle, expect_frame_log[sent]);
        errors++;
      end else if (ring_out_frame && !may_change_log[sent] && ring_out_data !== in_data_log[sent]) begin
        $display("FAIL byte 0x%0h left as 0x%0h at edge %0d", in_data_log[sent], ring_out_data, cycle);
        errors++;
      end
    end
  end

  // SENDING
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge ring_clock);
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
      may_change = 0;
    end
  endtask

  // Sends a frame on consecutive edges and returns the edge of byte 0
  task automatic send(input logic [7:0] bytes[$], input bit answerable, output int first);
    foreach (bytes[index]) begin
      @(negedge ring_clock);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index];
      may_change = answerable && index >= 1;
      if (index == 0) begin
        first = cycle + 1;
      end
    end
    @(negedge ring_clock);
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
    may_change = 0;
  endtask

  task automatic receive(input int first, input int length, output logic [7:0] bytes[$]);
    bytes.delete();
    while (cycle < first + LATENCY + length) begin
      @(negedge ring_clock);
    end
    for (int index = 0; index < length; index++) begin
      bytes.push_back(out_data_log[(first + LATENCY + index) % DEPTH]);
    end
  endtask

  task automatic check(input logic [63:0] seen, input logic [63:0] expected, input string what);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
      errors++;
    end
  endtask

  // Checks the answer bits of a packet, and the data when an acknowledged read returns it
  task automatic verify(input int first, input logic [7:0] command, input logic [7:0] number,
                        input logic [7:0] address, input logic [31:0] data, input logic [1:0] answer,
                        input logic [31:0] expected, input string what);
    logic [7:0] seen[$];
    receive(first, 7, seen);
    check(64'(seen[0]), 64'(command), {what, " command byte"});
    check(64'(seen[2]), 64'({answer, address[5:0]}), {what, " address byte"});
    if (command == 8'h03 && answer == 2'b10) begin
      check(64'({seen[6], seen[5], seen[4], seen[3]}), 64'(expected), {what, " read data"});
    end else begin
      check(64'({seen[6], seen[5], seen[4], seen[3]}), 64'(data), {what, " data bytes"});
    end
    if (command == 8'h01) begin
      check(64'(seen[1]), 64'(8'(number + 8'd1)), {what, " enumerate number"});
    end else begin
      check(64'(seen[1]), 64'(number), {what, " number byte"});
    end
  endtask

  task automatic post(input logic [7:0] command, input logic [7:0] number, input logic [7:0] address,
                      input logic [31:0] data, output int first);
    logic [7:0] bytes[$];
    bytes = {command, number, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    send(bytes, 1, first);
  endtask

  task automatic access(input logic [7:0] command, input logic [7:0] number, input logic [7:0] address,
                        input logic [31:0] data, input logic [1:0] answer, input logic [31:0] expected,
                        input string what);
    int first;
    post(command, number, address, data, first);
    verify(first, command, number, address, data, answer, expected, what);
  endtask

  // SCENARIOS
  initial begin
    logic [7:0] bytes[$];
    logic [7:0] seen[$];
    int first;
    int second;

    expect_frame = 1;
    repeat (20) @(negedge ring_clock);
    ring_reset = 1'b0;
    core_reset = 1'b0;
    idle(4);

    // Before enumeration every packet passes unchanged
    access(8'h03, 8'h00, 8'h00, 32'h11223344, 2'b00, 32'h0, "read before enumeration");
    idle(9);
    access(8'h01, 8'h05, 8'h00, 32'hCAFEF00D, 2'b00, 32'h0, "enumerate");
    idle(9);

    // Reads and writes
    access(8'h03, 8'h05, 8'h00, 32'h0, 2'b10, 32'h50520001, "read ID");
    idle(9);
    access(8'h03, 8'h05, 8'h01, 32'h0, 2'b10, 32'h00800488, "read CAPABILITY");
    idle(9);
    access(8'h02, 8'h05, 8'h17, 32'h12345678, 2'b10, 32'h0, "write SCRATCH");
    idle(9);
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'h12345678, "read SCRATCH");
    idle(9);
    access(8'h03, 8'h05, 8'h05, 32'h0, 2'b10, 32'h40, "read FLOOR_MULTIPLE");
    idle(9);
    access(8'h03, 8'h05, 8'h06, 32'h0, 2'b10, 32'h218, "read HYSTERESIS");
    idle(9);
    access(8'h03, 8'h06, 8'h00, 32'h55555555, 2'b00, 32'h0, "read for another node");
    idle(9);
    access(8'h07, 8'h05, 8'h00, 32'h55555555, 2'b00, 32'h0, "unknown command");
    idle(9);

    // Unmapped addresses
    access(8'h03, 8'h05, 8'h18, 32'h66666666, 2'b01, 32'h0, "read of address 24");
    idle(9);
    access(8'h02, 8'h05, 8'h21, 32'h66666666, 2'b01, 32'h0, "write with bit 5 set");
    idle(9);

    // Read and write to a read-only register
    access(8'h02, 8'h05, 8'h00, 32'h77777777, 2'b10, 32'h0, "write ID");
    idle(9);
    access(8'h03, 8'h05, 8'h00, 32'h0, 2'b10, 32'h50520001, "read ID after write");
    idle(9);

    // A write followed at once by a read finds the bridge busy
    post(8'h02, 8'h05, 8'h17, 32'hA5A5A5A5, first);
    post(8'h03, 8'h05, 8'h17, 32'h01010101, second);
    verify(first, 8'h02, 8'h05, 8'h17, 32'hA5A5A5A5, 2'b10, 32'h0, "write before busy read");
    verify(second, 8'h03, 8'h05, 8'h17, 32'h01010101, 2'b01, 32'h0, "busy read");
    idle(9);
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'hA5A5A5A5, "read after busy");

    // A read at every gap after a write is either answered with the new value
    // or refused with its data unchanged, and is answered at the stated spacing
    for (int gap = 0; gap <= 9; gap++) begin
      logic [31:0] value;
      logic [7:0] seen[$];
      value = 32'hBEEF0000 + 32'(gap);
      post(8'h02, 8'h05, 8'h17, value, first);
      idle(gap);
      post(8'h03, 8'h05, 8'h17, 32'h0BAD0BAD, second);
      verify(first, 8'h02, 8'h05, 8'h17, value, 2'b10, 32'h0, "write before a spaced read");
      receive(second, 7, seen);
      if (seen[2][7:6] == 2'b10) begin
        check(64'({seen[6], seen[5], seen[4], seen[3]}), 64'(value), $sformatf("read after gap %0d", gap));
      end else begin
        check(64'(seen[2][7:6]), 64'h1, $sformatf("answer of the read after gap %0d", gap));
        check(64'({seen[6], seen[5], seen[4], seen[3]}), 64'h0BAD0BAD, $sformatf("refused read after gap %0d", gap));
        check(64'(gap < 9), 64'h1, $sformatf("read refused at the stated spacing, gap %0d", gap));
      end
      $display("read %0d cycles after a write: answer bits %b", gap, seen[2][7:6]);
      idle(12);
    end
    access(8'h02, 8'h05, 8'h17, 32'hA5A5A5A5, 2'b10, 32'h0, "write SCRATCH again");
    idle(9);

    // Three reads posted back to back, answered from the stated spacing on
    for (int gap = 1; gap <= 9; gap++) begin
      int third;
      logic [7:0] seen[$];
      post(8'h03, 8'h05, 8'h00, 32'h0, first);
      idle(gap);
      post(8'h03, 8'h05, 8'h01, 32'h0, second);
      idle(gap);
      post(8'h03, 8'h05, 8'h17, 32'h0, third);
      receive(first, 7, seen);
      check(64'(seen[2]), 64'h80, $sformatf("first of three reads at gap %0d", gap));
      receive(second, 7, seen);
      $display("second of three reads at gap %0d: answer bits %b", gap, seen[2][7:6]);
      if (gap == 9) begin
        check(64'(seen[2]), 64'h81, "second of three reads at the stated spacing");
      end
      receive(third, 7, seen);
      if (gap == 9) begin
        check(64'(seen[2]), 64'h97, "third of three reads at the stated spacing");
      end
      idle(9);
    end

    // Three reads at the stated spacing of 16 cycles between address bytes
    idle(9);
    access(8'h03, 8'h05, 8'h00, 32'h0, 2'b10, 32'h50520001, "spaced read 1");
    idle(9);
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'hA5A5A5A5, "spaced read 2");
    idle(9);
    access(8'h03, 8'h05, 8'h01, 32'h0, 2'b10, 32'h00800488, "spaced read 3");
    idle(9);

    // Bank reads: granted, refused during a run, and too late for the address byte
    access(8'h02, 8'h05, 8'h11, 32'h00000123, 2'b10, 32'h0, "write BANK_ADDR");
    idle(9);
    access(8'h03, 8'h05, 8'h12, 32'h0, 2'b10, {21'h0AAAA, 11'h123}, "read BANK_DATA");
    idle(9);
    bank_refused = 1;
    access(8'h03, 8'h05, 8'h12, 32'h0F0F0F0F, 2'b01, 32'h0, "read BANK_DATA during a run");
    idle(9);
    bank_refused = 0;
    bank_delay = 60;
    access(8'h03, 8'h05, 8'h12, 32'h0E0E0E0E, 2'b01, 32'h0, "late BANK_DATA");
    idle(20);
    bank_delay = 4;
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'hA5A5A5A5, "read after a late answer");
    idle(9);

    // Frames of other lengths pass unchanged and have no effect
    bytes = {8'h02, 8'h05, 8'h17, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    send(bytes, 0, first);
    idle(9);
    bytes = {8'h01, 8'h09, 8'h00};
    send(bytes, 0, first);
    idle(9);
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'hA5A5A5A5, "read after long and short frames");
    idle(9);

    // Core reset: every access gets the error bit until the core is seen out of reset
    core_reset = 1'b1;
    idle(4);
    access(8'h03, 8'h05, 8'h00, 32'h12121212, 2'b01, 32'h0, "read in core reset");
    idle(9);
    access(8'h02, 8'h05, 8'h17, 32'h12121212, 2'b01, 32'h0, "write in core reset");
    idle(9);
    core_reset = 1'b0;
    idle(4);
    access(8'h03, 8'h05, 8'h17, 32'h0, 2'b10, 32'h0, "SCRATCH cleared by the core reset");
    idle(9);

    // Ring reset in the middle of a packet
    bytes = {8'h03, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      send(bytes, 1, first);
      begin
        repeat (3) @(negedge ring_clock);
        ring_reset = 1'b1;
        expect_frame = 0;
      end
    join
    idle(16);
    // The node drops a packet that runs across the end of the reset
    bytes = {8'h03, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      send(bytes, 0, first);
      begin
        repeat (2) @(negedge ring_clock);
        ring_reset = 1'b0;
      end
    join
    expect_frame = 1;
    idle(9);
    // A packet to the old number now passes unchanged
    access(8'h03, 8'h05, 8'h00, 32'h3C3C3C3C, 2'b00, 32'h0, "read after ring reset");
    idle(9);
    access(8'h01, 8'hFF, 8'h00, 32'h0, 2'b00, 32'h0, "enumerate with 255");
    idle(9);
    access(8'h03, 8'hFF, 8'h00, 32'h0, 2'b10, 32'h50520001, "read node 255");

    // A packet that starts at the first edge out of reset is taken
    idle(9);
    ring_reset = 1'b1;
    expect_frame = 0;
    idle(16);
    bytes = {8'h01, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      send(bytes, 1, first);
      begin
        @(negedge ring_clock);
        ring_reset = 1'b0;
        expect_frame = 1;
      end
    join
    receive(first, 7, seen);
    check(64'(seen[1]), 64'h11, "enumerate at the first edge out of reset");
    idle(9);
    access(8'h03, 8'h10, 8'h00, 32'h0, 2'b10, 32'h50520001, "read after that enumerate");
    second = cycle;

    idle(30);
    if (errors == 0) begin
      $display("PASS ring_test (%0d ring cycles)", second);
    end else begin
      $display("FAIL ring_test: %0d errors", errors);
    end
    $finish;
  end

endmodule
