// Polls STATUS from the last capture of a run until the run ends. Every read
// in detection, allocation or the wait for tap_ready must show all windows of
// the run completed, and at least one such read must be seen.
task automatic check_windows_completed(input int window_count, input int lane, input string what);
  logic [31:0] status;
  realtime limit;
  int seen;
  limit = $realtime + 100000.0;
  seen  = 0;
  read(REG_STATUS, status);
  while (status[0] && status[7:5] inside {3'd1, 3'd2} && $realtime < limit) begin
    #(400.0);
    read(REG_STATUS, status);
  end
  while (status[0] && $realtime < limit) begin
    if (status[7:5] inside {3'd3, 3'd4, 3'd5}) begin
      seen++;
      check_value($sformatf("%s: windows completed in STATUS at phase %0d", what, status[7:5]), status[16:8], window_count);
      check_value($sformatf("%s: lane in STATUS at phase %0d", what, status[7:5]), status[4:2], lane);
    end else begin
      fail($sformatf("%s: STATUS 0x%08h after the last window", what, status));
    end
    #(150.0);
    read(REG_STATUS, status);
  end
  check(seen > 0, $sformatf("%s: no STATUS read fell in detection or allocation", what));
endtask

// WORKLOAD
// Two windows of the workload case in one run, so that the window time is seen
// from cap_req falling to its next rise.
task automatic test_workload();
  int lane;
  logic [31:0] status;
  longint window_cycles;

  lane = 5;
  load_case("workload");
  power_up();
  ring.enumerate(8'd5);
  read_capability();
  expect_register(REG_ID, ID_VALUE, "ID");

  tap.mode = READY_HIGH;
  program_run(8'(1 << lane), 2, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(1, 20000.0, "workload");
  check_value("cap_lane", cap_lane, lane);
  write(REG_CONTROL, 0);

  wait_falls(1, 20000.0, "workload window 0");
  read(REG_STATUS, status);
  check_value("STATUS while correlating", status & 32'h0002_00FF, 32'h0002_0041 | (lane << 2));

  wait_requests(2, 60000.0, "workload window 1");
  read(REG_STATUS, status);
  check_value("STATUS while capturing window 1", status & 32'h0003_FFFF, 32'h0002_0121 | (lane << 2));
  window_cycles = core.rise_edges[1] - core.fall_edges[0];
  wait_falls(2, 20000.0, "workload window 1");
  check_windows_completed(2, lane, "workload");

  wait_transfers(1, 80000.0, "workload");
  wait_stopped(10000.0, "workload");
  read(REG_STATUS, status);
  check_value("STATUS after the run", status & 32'h0002_00FF, 32'h0002_0000 | (lane << 2));
  expect_register(REG_RUN_COUNT, 1, "RUN_COUNT");
  expect_register(REG_CAPTURE_FAILS, 0, "CAPTURE_FAILS");
  check_result(0, lane, 2, 0, "workload");
  expect_register(REG_EVENTS, 0, "EVENTS");
  check_value("bursts", dsp.complete, 2);
  check_value("requests", core.rises, 2);

  $display("FIGURE lag_columns %0d", columns);
  $display("FIGURE window_cycles %0d", window_cycles);
  $display("FIGURE load_from_ns %0d", longint'(core.fall_times[0]));
  $display("FIGURE load_to_ns %0d", longint'(core.rise_times[1]));
endtask

// IDLE
// The run waits for a capture that the DSP never sends. Only the ports that
// the specification lets change may change.
task automatic test_idle();
  logic [31:0] status;
  logic [55:0] held;
  realtime from_ns;

  power_up();
  ring.enumerate(8'd5);
  dsp.answer = 0;
  program_run(8'h08, 1, 8'h40, 12'h218);
  write(REG_CONTROL, 1);
  wait_requests(1, 20000.0, "idle");
  read(REG_STATUS, status);
  check_value("STATUS awaiting capture", status & 32'h0003_FFFF, 32'h0002_002D);
  ring_cycles(20);

  from_ns = $realtime;
  @(negedge clk_core);
  held = {cap_req, cap_lane, tap_valid, tap_lane, tap_assign};
  check_value("cap_req and cap_lane while idle", held[55:52], 4'b1011);
  repeat (9000) begin
    @(negedge clk_core);
    if ({cap_req, cap_lane, tap_valid, tap_lane, tap_assign} !== held || ring_out_frame !== 1'b0 || cap_valid !== 1'b0)
      fail("an output changed while the block awaits a capture");
  end
  $display("FIGURE idle_from_ns %0d", longint'(from_ns));
  $display("FIGURE idle_to_ns %0d", longint'($realtime));

  read(REG_STATUS, status);
  check_value("STATUS after the idle stretch", status & 32'h0003_FFFF, 32'h0002_002D);
  expect_register(REG_CAPTURE_FAILS, 0, "CAPTURE_FAILS");
  expect_register(REG_RUN_COUNT, 0, "RUN_COUNT");
  check_value("requests", core.rises, 1);
endtask

// DECISIONS BEFORE THE WINDOW
// The r1_tail window on lanes 0 and 6, three runs, so that the lanes are
// taken in turn and wrap from 6 to 0 or from 0 to 6. Every run is the first
// evaluation of its lane except the third, whose assignment cannot move yet
// because the hysteresis count is 2.
task automatic test_r1();
  int first;
  int second;
  load_case("r1_tail");
  power_up();
  ring.enumerate(8'd17);
  read_capability();
  check_value("hysteresis count of the case", case_header(HEAD_HYSTERESIS) >> 8, 2);
  program_run(8'h41, 1, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(3, 200000.0, "r1");
  write(REG_CONTROL, 0);
  wait_transfers(3, 80000.0, "r1");
  wait_stopped(10000.0, "r1");

  first  = core.rise_lanes[0];
  second = first == 0 ? 6 : 0;
  check_value("lane of the second run", core.rise_lanes[1], second);
  check_value("lane of the third run", core.rise_lanes[2], first);
  for (int run = 0; run < 3; run++) begin
    check_value($sformatf("tap_assign of run %0d", run), tap.transfers[run].assign_value, case_result(0, RESULT_TAP));
    check_value($sformatf("tap_lane of run %0d", run), tap.transfers[run].lane, core.rise_lanes[run]);
  end
  check_value("key lags of the case", case_key_count, 4);
  check_result(0, first, 1, 2, "r1_tail", second);
  write(REG_GROUP_SELECT, first);
  expect_register(REG_GROUP_LAGS_LO, case_result(0, RESULT_LAGS_LO), "GROUP_LAGS_LO after a second evaluation");
  expect_register(REG_GROUP_LAGS_HI, case_result(0, RESULT_LAGS_HI), "GROUP_LAGS_HI after a second evaluation");
  expect_field(REG_GROUP_STATE, case_result(0, RESULT_GROUP_STATE), 32'hF, "group enables after a second evaluation");
  expect_register(REG_RUN_COUNT, 3, "RUN_COUNT");
  check_value("capture requests after run_enable was cleared", core.rises, 3);
endtask

// FOUR WINDOWS AT FULL SCALE
// Every error at -32 and every decision at +3 over four windows, so that the
// floor sum needs its upper register.
task automatic test_extreme();
  int lane;
  logic [31:0] status;
  load_case("extreme");
  lane = 3;
  power_up();
  ring.enumerate(8'd21);
  read_capability();
  check_value("windows of the case", case_header(HEAD_WINDOW_REG), 3);
  program_run(8'(1 << lane), 4, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(1, 20000.0, "extreme");
  write(REG_CONTROL, 0);

  // The run keeps the settings that it started with.
  write(REG_WINDOWS, 0);
  write(REG_FLOOR_MULTIPLE, 8'hFF);
  write(REG_HYSTERESIS, 12'h001);
  for (int window = 1; window < 4; window++) begin
    wait_requests(window + 1, 60000.0, "extreme");
    read(REG_STATUS, status);
    check_value($sformatf("STATUS at the request of window %0d", window), status & 32'h0003_FFFF,
                32'h0002_0021 | (window << 8) | (lane << 2));
    expect_refused(CMD_READ, REG_BANK_DATA, "BANK_DATA during a run");
  end
  wait_transfers(1, 80000.0, "extreme");
  wait_stopped(10000.0, "extreme");
  check_result(0, lane, 1, 0, "extreme");
  expect_register(REG_RUN_COUNT, 1, "RUN_COUNT");
  expect_register(REG_CAPTURE_FAILS, 0, "CAPTURE_FAILS");
endtask

// REGISTERS AND RING TIMING
localparam int          RW_INDEX [9] = '{REG_CONTROL, REG_LANE_ENABLE, REG_WINDOWS, REG_FLOOR_MULTIPLE, REG_HYSTERESIS,
                                         REG_PEAK_SELECT, REG_BANK_ADDR, REG_GROUP_SELECT, REG_SCRATCH};
localparam logic [31:0] RW_MASK  [9] = '{32'h1, 32'hFF, 32'hFF, 32'hFF, 32'hFFF, 32'hF, 32'h7FF, 32'h7, 32'hFFFF_FFFF};
localparam logic [31:0] RW_RESET [9] = '{32'h0, 32'h0, 32'h0, 32'h40, 32'h218, 32'h0, 32'h0, 32'h0, 32'h0};
localparam int          RO_INDEX [13] = '{REG_ID, REG_CAPABILITY, REG_STATUS, REG_RUN_COUNT, REG_CAPTURE_FAILS,
                                          REG_FLOOR_SUM_LO, REG_FLOOR_SUM_HI, REG_PEAK_COUNT, REG_PEAK_LAG, REG_PEAK_MAG,
                                          REG_GROUP_LAGS_LO, REG_GROUP_LAGS_HI, REG_GROUP_STATE};
localparam int          UNMAPPED [5] = '{24, 25, 31, 32 + REG_SCRATCH, 32 + REG_ID};
localparam logic [7:0]  OTHER_COMMANDS [5] = '{8'h00, 8'h04, 8'h82, 8'h83, 8'hFF};
localparam int          LONG_FRAMES [8] = '{9, 10, 15, 16, 17, 23, 24, 31};

function automatic logic [31:0] reset_value(input int index);
  case (index)
    REG_ID:             return ID_VALUE;
    REG_CAPABILITY:     return {8'h00, 12'd2048, 4'd4, 4'd8, 4'(columns)};
    REG_FLOOR_MULTIPLE: return 32'h40;
    REG_HYSTERESIS:     return 32'h218;
    REG_STATUS:         return 32'h0002_0000;
    default:            return 32'h0;
  endcase
endfunction

// Collects a read that may have come too close to the previous access. It may
// carry the error bit with its data bytes untouched, or the acknowledge with
// the current value, but never an older value.
task automatic close_read(input longint start, input int index, input logic [31:0] filler,
                          input logic [31:0] expected, inout int busy, input string what);
  answer_t answer;
  logic [31:0] value;
  ring.collect(start, CMD_READ, ring.node, 8'(index), filler, answer, value);
  if (answer == ANSWER_ERROR)
    busy++;
  else if (answer != ANSWER_ACK)
    fail($sformatf("%s: read of register %0d passed unanswered", what, index));
  else if (value !== expected)
    fail($sformatf("%s: read of register %0d returned 0x%08h, expected 0x%08h", what, index, value, expected));
endtask

task automatic expect_unanswered(input logic [7:0] command_code, input logic [7:0] number, input int index,
                                 input string what);
  answer_t answer;
  logic [31:0] value;
  ring.access(command_code, number, 8'(index), $urandom, answer, value);
  if (answer != ANSWER_NONE)
    fail($sformatf("%s: packet 0x%02h to node %0d, address %0d, answered %s",
                   what, command_code, number, index, answer.name()));
endtask

task automatic expect_refused(input logic [7:0] command_code, input int index, input string what);
  answer_t answer;
  logic [31:0] value;
  ring.access(command_code, ring.node, 8'(index), $urandom, answer, value);
  if (answer != ANSWER_ERROR)
    fail($sformatf("%s: packet 0x%02h to address %0d answered %s", what, command_code, index, answer.name()));
endtask

// Sends the bytes as one frame and expects them back unchanged.
task automatic expect_unchanged_frame(input logic [7:0] bytes[$], input string what);
  logic [7:0] returned[$];
  longint start;
  ring.send(bytes, ring.gap, 0, start);
  ring.receive(start, bytes.size(), returned);
  if (!ring.output_framed(start, bytes.size()) || returned != bytes)
    fail($sformatf("%s: frame of %0d bytes did not pass unchanged", what, bytes.size()));
endtask

task automatic test_registers();
  answer_t answer;
  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] filler [3];
  logic [7:0] bytes[$];
  logic [31:0] scratch;
  longint start [3];
  int busy;

  power_up();
  ring.idle_random = 1;

  // ENUMERATION
  expect_unanswered(CMD_READ, 8'd0, REG_ID, "node without a number");
  expect_unanswered(CMD_WRITE, 8'd0, REG_SCRATCH, "node without a number");
  expect_unanswered(CMD_READ, 8'd255, REG_ID, "node without a number");
  ring.enumerate(8'd5);
  ring.enumerate(8'd200);
  expect_unanswered(CMD_READ, 8'd5, REG_ID, "old number after renumbering");
  expect_register(REG_ID, ID_VALUE, "ID at node 200");
  ring.enumerate(8'd255);
  expect_register(REG_ID, ID_VALUE, "ID at node 255");
  expect_unanswered(CMD_READ, 8'd0, REG_ID, "node 0 while the node is 255");
  ring.enumerate(8'd5);
  read_capability();

  // RESET VALUES
  for (int index = 0; index < REGISTER_COUNT; index++)
    if (index != REG_BANK_DATA)
      expect_register(index, reset_value(index), $sformatf("reset value of register %0d", index));

  // READ-WRITE FIELDS
  // CONTROL and LANE_ENABLE are never set together here, so no run starts.
  for (int i = 0; i < 9; i++) begin
    write(RW_INDEX[i], 32'hFFFF_FFFF);
    expect_register(RW_INDEX[i], RW_MASK[i], $sformatf("register %0d after writing ones", RW_INDEX[i]));
    value = $urandom;
    write(RW_INDEX[i], value);
    expect_register(RW_INDEX[i], value & RW_MASK[i], $sformatf("register %0d after writing 0x%08h", RW_INDEX[i], value));
    write(RW_INDEX[i], 0);
    expect_register(RW_INDEX[i], 0, $sformatf("register %0d after writing zero", RW_INDEX[i]));
    write(RW_INDEX[i], RW_RESET[i]);
  end

  // CLEAR REQUESTS
  // The ones written to CONTROL above requested a clear of every lane. The
  // bits read 0 in CONTROL, writes of 0 left the requests, and no run started.
  expect_field(REG_STATUS, pending_bits(8'hFF), 32'h03FC_0001, "pending clears after CONTROL was written with ones");

  // READ-ONLY REGISTERS
  for (int i = 0; i < 13; i++) begin
    read(RO_INDEX[i], previous);
    write(RO_INDEX[i], ~previous);
    expect_register(RO_INDEX[i], previous, $sformatf("read-only register %0d after a write", RO_INDEX[i]));
  end
  write(REG_EVENTS, 32'hFFFF_FFFF);
  expect_register(REG_EVENTS, 0, "EVENTS after writing ones");
  write(REG_BANK_ADDR, 1234);
  read(REG_BANK_DATA, previous);
  write(REG_BANK_DATA, ~previous);
  expect_register(REG_BANK_DATA, previous, "BANK_DATA after a write");
  for (int i = 0; i < 16; i++) begin
    write(REG_PEAK_SELECT, i);
    expect_register(REG_PEAK_LAG, 0, "PEAK_LAG with no peaks");
    expect_register(REG_PEAK_MAG, 0, "PEAK_MAG with no peaks");
  end
  write(REG_PEAK_SELECT, 0);
  for (int lane = 0; lane < 8; lane++) begin
    write(REG_GROUP_SELECT, lane);
    expect_register(REG_GROUP_LAGS_LO, 0, "GROUP_LAGS_LO after reset");
    expect_register(REG_GROUP_LAGS_HI, 0, "GROUP_LAGS_HI after reset");
    expect_register(REG_GROUP_STATE, 0, "GROUP_STATE after reset");
  end
  write(REG_GROUP_SELECT, 0);

  // ADDRESSES THAT MAP NOTHING
  write(REG_SCRATCH, 32'h1357_9BDF);
  foreach (UNMAPPED[i]) begin
    expect_refused(CMD_READ, UNMAPPED[i], "unmapped address");
    expect_refused(CMD_WRITE, UNMAPPED[i], "unmapped address");
  end
  expect_register(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after refused writes");

  // PACKETS THAT THE NODE MUST NOT ACT ON
  expect_unanswered(CMD_WRITE, 8'd6, REG_SCRATCH, "another node");
  expect_unanswered(CMD_READ, 8'd4, REG_SCRATCH, "another node");
  foreach (OTHER_COMMANDS[i])
    expect_unanswered(OTHER_COMMANDS[i], ring.node, REG_SCRATCH, "other command code");
  for (int length = 5; length <= 9; length++) begin
    if (length == 7)
      continue;
    for (int command = 1; command <= 3; command++) begin
      bytes = {8'(command), command == 1 ? 8'd77 : ring.node, 8'(REG_SCRATCH), 8'h01, 8'h03, 8'h5A, 8'hA5, 8'h3C, 8'hC3};
      while (bytes.size() > length)
        void'(bytes.pop_back());
      expect_unchanged_frame(bytes, $sformatf("command %0d", command));
    end
  end
  expect_register(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after packets that the node must ignore");
  expect_register(REG_ID, ID_VALUE, "ID after frames of the wrong length");

  // LONG FRAMES
  // Each eight bytes of the frame repeat a packet to this node and one more
  // byte, so that a byte position that runs on past 7 finds a whole packet
  // again. The frame passes unchanged, and the next packet works.
  foreach (LONG_FRAMES[i])
    for (int command = 1; command <= 3; command++) begin
      bytes.delete();
      for (int position = 0; position < LONG_FRAMES[i]; position++)
        case (position % 8)
          0: bytes.push_back(8'(command));
          1: bytes.push_back(command == 1 ? 8'd77 : ring.node);
          2: bytes.push_back(8'(REG_SCRATCH));
          7: bytes.push_back(8'(command));
          default: bytes.push_back(8'(8'h11 * (position % 8) + position));
        endcase
      expect_unchanged_frame(bytes, $sformatf("command %0d", command));
      expect_register(REG_SCRATCH, 32'h1357_9BDF, $sformatf("SCRATCH after a frame of %0d bytes with command %0d",
                                                            LONG_FRAMES[i], command));
      expect_unanswered(CMD_READ, 8'd77, REG_ID, $sformatf("node 77 after a frame of %0d bytes", LONG_FRAMES[i]));
    end
  scratch = $urandom;
  write(REG_SCRATCH, scratch);
  expect_register(REG_SCRATCH, scratch, "SCRATCH written after long frames");
  write(REG_SCRATCH, 32'h1357_9BDF);

  // WRITE FOLLOWED AT ONCE BY A READ
  for (int spacing = 1; spacing <= 9; spacing++) begin
    busy = 0;
    value = $urandom;
    filler[0] = $urandom;
    ring.post(CMD_WRITE, ring.node, 8'(REG_SCRATCH), value, ring.gap, 0, start[0]);
    ring.post(CMD_READ, ring.node, 8'(REG_SCRATCH), filler[0], spacing, 0, start[1]);
    ring.collect(start[0], CMD_WRITE, ring.node, 8'(REG_SCRATCH), value, answer, previous);
    check(answer == ANSWER_ACK, "write before a close read was not acknowledged");
    close_read(start[1], REG_SCRATCH, filler[0], value, busy, $sformatf("read %0d idle cycles after a write", spacing));
    if (spacing == 9)
      check_value("busy errors for a read at the minimum spacing after a write", busy, 0);
    else
      $display("NOTE read %0d idle cycles after a write: %0d busy errors", spacing, busy);
    expect_register(REG_SCRATCH, value, "SCRATCH after a write and a close read");
  end

  // THREE READS BACK TO BACK
  for (int spacing = 1; spacing <= 9; spacing++) begin
    busy = 0;
    for (int i = 0; i < 3; i++) begin
      filler[i] = $urandom;
      ring.post(CMD_READ, ring.node, 8'(i == 0 ? REG_SCRATCH : (i == 1 ? REG_ID : REG_CAPABILITY)), filler[i],
                i == 0 ? ring.gap : spacing, 0, start[i]);
    end
    close_read(start[0], REG_SCRATCH, filler[0], value, busy, "first of three reads");
    check_value("busy errors on the first of three reads", busy, 0);
    close_read(start[1], REG_ID, filler[1], ID_VALUE, busy, "second of three reads");
    close_read(start[2], REG_CAPABILITY, filler[2], reset_value(REG_CAPABILITY), busy, "third of three reads");
    if (spacing == 9)
      check_value("busy errors for three reads at the minimum spacing", busy, 0);
    else
      $display("NOTE three reads with %0d idle cycles between them: %0d busy errors", spacing, busy);
  end

  // MINIMUM SPACING
  // Address bytes 16 ring cycles apart, writes and reads alternating, and
  // packets to another node one idle cycle behind.
  for (int i = 0; i < 12; i++) begin
    filler[0] = $urandom;
    filler[1] = $urandom;
    ring.post(CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[0], ring.gap, 0, start[0]);
    ring.post(CMD_READ, ring.node, 8'(i % 2 ? REG_SCRATCH : REG_HYSTERESIS), filler[1], ring.gap, 0, start[1]);
    ring.collect(start[0], CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[0], answer, value);
    check(answer == ANSWER_ACK, "write at the minimum spacing was not acknowledged");
    ring.collect(start[1], CMD_READ, ring.node, 8'(i % 2 ? REG_SCRATCH : REG_HYSTERESIS), filler[1], answer, value);
    check(answer == ANSWER_ACK, "read at the minimum spacing was not acknowledged");
    check_value("read at the minimum spacing", value, i % 2 ? filler[0] : 32'h218);
    scratch = filler[0];
  end
  for (int i = 0; i < 4; i++) begin
    for (int j = 0; j < 3; j++)
      filler[j] = $urandom;
    ring.post(CMD_READ, ring.node, 8'(REG_SCRATCH), filler[0], ring.gap, 0, start[0]);
    ring.post(CMD_READ, ring.node + 8'd1, 8'(REG_SCRATCH), filler[1], 1, 0, start[1]);
    ring.post(CMD_READ, ring.node, 8'(REG_ID), filler[2], 1, start[0] + 16, start[2]);
    ring.collect(start[0], CMD_READ, ring.node, 8'(REG_SCRATCH), filler[0], answer, value);
    check(answer == ANSWER_ACK && value == scratch, "read before a packet to another node failed");
    ring.collect(start[1], CMD_READ, ring.node + 8'd1, 8'(REG_SCRATCH), filler[1], answer, value);
    check(answer == ANSWER_NONE, "packet to another node was answered");
    ring.collect(start[2], CMD_READ, ring.node, 8'(REG_ID), filler[2], answer, value);
    check(answer == ANSWER_ACK && value == ID_VALUE, "read 16 cycles after the last read to this node failed");
  end

  // WRITES CLOSER THAN THE MINIMUM
  for (int spacing = 1; spacing <= 8; spacing++) begin
    filler[0] = $urandom;
    filler[1] = $urandom;
    ring.post(CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[0], ring.gap, 0, start[0]);
    ring.post(CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[1], spacing, 0, start[1]);
    ring.collect(start[0], CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[0], answer, value);
    check(answer == ANSWER_ACK, "first of two close writes was not acknowledged");
    ring.collect(start[1], CMD_WRITE, ring.node, 8'(REG_SCRATCH), filler[1], answer, value);
    check(answer != ANSWER_NONE, "second of two close writes passed unanswered");
    expect_register(REG_SCRATCH, answer == ANSWER_ACK ? filler[1] : filler[0],
                    $sformatf("SCRATCH after writes %0d idle cycles apart, the second answered %s", spacing, answer.name()));
  end
  check_value("capture requests during the register test", core.rises, 0);
endtask
// FAILED CAPTURES
// Gaps of one and several cycles, a gap just before word 127, a late first
// word with idle bus values unlike any data word, and words after the burst.
task automatic test_r3();
  int lane;
  load_case("accumulate");
  lane = int'(case_header(HEAD_LANE));
  power_up();
  ring.enumerate(8'd3);
  read_capability();

  dsp.plans.push_back('{window: 0, start_delay: 2,  gap_word: 40,  gap_length: 1, extra_words: 0});
  dsp.plans.push_back('{window: 0, start_delay: 0,  gap_word: 0,   gap_length: 5, extra_words: 0});
  dsp.plans.push_back('{window: 0, start_delay: 5,  gap_word: 126, gap_length: 2, extra_words: 0});
  dsp.plans.push_back('{window: 0, start_delay: 60, gap_word: -1,  gap_length: 0, extra_words: 3});
  dsp.plans.push_back('{window: 1, start_delay: 1,  gap_word: 100, gap_length: 1, extra_words: 0});
  dsp.plans.push_back('{window: 1, start_delay: 0,  gap_word: -1,  gap_length: 0, extra_words: 0});
  program_run(8'(1 << lane), 2, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(1, 20000.0, "r3");
  write(REG_CONTROL, 0);
  wait_requests(4, 20000.0, "r3 retries");
  expect_register(REG_CAPTURE_FAILS, 3, "CAPTURE_FAILS after three gaps");
  wait_transfers(1, 120000.0, "r3");
  wait_stopped(10000.0, "r3");

  check_value("capture requests", core.rises, 6);
  check_value("clean bursts", dsp.complete, 2);
  expect_register(REG_CAPTURE_FAILS, 4, "CAPTURE_FAILS");
  expect_register(REG_EVENTS, 2, "EVENTS after failed captures");
  write(REG_EVENTS, 0);
  expect_register(REG_EVENTS, 2, "EVENTS after writing 0");
  write(REG_EVENTS, 32'hFFFF_FFFD);
  expect_register(REG_EVENTS, 2, "EVENTS after writing ones but bit 1");
  write(REG_EVENTS, 2);
  expect_register(REG_EVENTS, 0, "EVENTS after writing 1 to bit 1");
  expect_register(REG_CAPTURE_FAILS, 4, "CAPTURE_FAILS after clearing EVENTS");
  check_result(0, lane, 1, 0, "accumulate");
  expect_register(REG_RUN_COUNT, 1, "RUN_COUNT");
endtask

// TAP_READY PATTERNS AND ALLOCATION
// Eight runs on one lane. The first four are the hysteresis case. The others
// reuse its second window and the windows of two more cases under other
// floor multiples and hysteresis settings, checked against the bench's own
// allocation, which must agree with the model on the first four. Each
// assignment is taken under another tap_ready pattern, and the second is
// held back while the third run correlates.
localparam int RUNS_R4 = 8;

task automatic test_r4();
  int lane;
  int workload_run;
  int tail_run;
  int bank_run [RUNS_R4];
  logic [7:0] multiple [RUNS_R4];
  logic [11:0] hysteresis [RUNS_R4];
  logic [47:0] expected [RUNS_R4];
  logic [31:0] status;
  realtime limit;

  load_case("hysteresis");
  lane = int'(case_header(HEAD_LANE));
  workload_run = append_case("workload");
  tail_run = append_case("r1_tail");
  for (int run = 0; run < 4; run++) begin
    bank_run[run]   = run;
    multiple[run]   = 8'(case_header(HEAD_MULTIPLE));
    hysteresis[run] = 12'(case_header(HEAD_HYSTERESIS));
  end
  bank_run[4] = workload_run;
  multiple[4] = 8'h40;
  hysteresis[4] = 12'h010;
  bank_run[5] = 1;
  multiple[5] = 8'h40;
  hysteresis[5] = 12'h218;
  bank_run[6] = 1;
  multiple[6] = 8'h40;
  hysteresis[6] = 12'h218;
  bank_run[7] = tail_run;
  multiple[7] = 8'h40;
  hysteresis[7] = 12'h3C8;

  clear_groups();
  for (int run = 0; run < RUNS_R4; run++) begin
    detect_from_case(bank_run[run], 1, multiple[run]);
    allocate(lane, hysteresis[run]);
    expected[run] = tap_value(lane);
    if (run < 4) begin
      check_value($sformatf("assignment of the bench against the case, run %0d", run), expected[run], case_result(run, RESULT_TAP));
      check_value($sformatf("group state of the bench against the case, run %0d", run), group_state_value(lane),
                  case_result(run, RESULT_GROUP_STATE));
    end
    dsp.plans.push_back('{window: bank_run[run], start_delay: int'($urandom % 12), gap_word: -1, gap_length: 0, extra_words: 0});
  end

  power_up();
  ring.enumerate(8'd9);
  read_capability();

  tap.mode = READY_ALTERNATE;
  program_run(8'(1 << lane), 1, multiple[0], hysteresis[0]);
  write(REG_CONTROL, 1);
  wait_requests(1, 20000.0, "r4 run 0");
  write(REG_FLOOR_MULTIPLE, multiple[1]);
  write(REG_HYSTERESIS, hysteresis[1]);
  wait_transfers(1, 80000.0, "r4 run 0");

  // Run 2 correlates while run 1's assignment waits, and then stops before detection.
  tap.mode = READY_LOW;
  wait_requests(2, 20000.0, "r4 run 1");
  write(REG_FLOOR_MULTIPLE, multiple[2]);
  write(REG_HYSTERESIS, hysteresis[2]);
  wait_offers(2, 80000.0, "r4 run 1");
  wait_requests(3, 20000.0, "r4 run 2");
  write(REG_FLOOR_MULTIPLE, multiple[3]);
  write(REG_HYSTERESIS, hysteresis[3]);
  wait_falls(3, 60000.0, "r4 run 2 capture");
  limit = $realtime + 60000.0;
  read(REG_STATUS, status);
  while (status[7:5] inside {3'd1, 3'd2} && $realtime < limit) begin
    #(1000.0);
    read(REG_STATUS, status);
  end
  check(status[1] && status[0], $sformatf("STATUS 0x%08h does not show the pending assignment", status));
  check_value("STATUS while run 2 waits for tap_ready", status & 32'h0001_FFFF, 32'h0000_01A3 | (lane << 2));
  core_cycles(3000);
  check_value("offers while the assignment waits", tap.offers, 2);
  check_value("transfers while tap_ready is low", tap.transfers.size(), 1);
  expect_register(REG_RUN_COUNT, 2, "RUN_COUNT with an assignment offered and waiting");

  tap.mode = READY_PULSE;
  wait_transfers(2, 2000.0, "r4 run 1");
  tap.mode = READY_HIGH;
  wait_transfers(3, 20000.0, "r4 run 2");
  tap.mode = READY_RANDOM;
  for (int run = 3; run < RUNS_R4; run++) begin
    wait_requests(run + 1, 80000.0, $sformatf("r4 run %0d", run));
    if (run + 1 < RUNS_R4) begin
      write(REG_FLOOR_MULTIPLE, multiple[run + 1]);
      write(REG_HYSTERESIS, hysteresis[run + 1]);
    end else begin
      write(REG_CONTROL, 0);
    end
    if (run == 5)
      tap.mode = READY_PULSE;
  end
  wait_transfers(RUNS_R4, 80000.0, "r4 last run");
  wait_stopped(10000.0, "r4");

  for (int run = 0; run < RUNS_R4; run++) begin
    check_value($sformatf("tap_assign of run %0d", run), tap.transfers[run].assign_value, expected[run]);
    check_value($sformatf("tap_lane of run %0d", run), tap.transfers[run].lane, lane);
  end
  check_value("offers", tap.offers, RUNS_R4);
  expect_register(REG_RUN_COUNT, RUNS_R4, "RUN_COUNT");
  check_detection(bank_run[RUNS_R4 - 1], lane, 1, multiple[RUNS_R4 - 1], "r4 last run");
  check_groups(lane, {5'd0, 11'(group_start[lane][1]), 5'd0, 11'(group_start[lane][0])},
               {5'd0, 11'(group_start[lane][3]), 5'd0, 11'(group_start[lane][2])}, group_state_value(lane), "r4 last run");
  check_banks(bank_run[RUNS_R4 - 1], 1, "r4 last run");
endtask

// ALLOCATION
// Runs one window of the loaded case `copies` times over and checks the
// results of the case's run against the registers.
task automatic allocation_run(input int run, input int lane, input int copies, input string what);
  int rises;
  int falls;
  int transfers;
  rises     = core.rises;
  falls     = core.falls;
  transfers = tap.transfers.size();
  dsp.window = run;
  program_run(8'(1 << lane), copies, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(rises + 1, 20000.0, what);
  write(REG_CONTROL, 0);
  if (copies > 1) begin
    wait_falls(falls + copies, 80000.0 * copies, what);
    check_windows_completed(copies, lane, what);
  end
  wait_transfers(transfers + 1, 80000.0 * copies, what);
  wait_stopped(10000.0, what);
  check_result(run, lane, copies, transfers, what);
endtask

// The conflicts case on lane 1: a conflict while groups 1 to 3 are disabled,
// two conflicting groups of equal strength, and the weakest untouched group
// chosen between two of equal strength. Then the margins case on lane 4, whose
// second run takes its window six times over, so that the margin product of
// every group passes 2**30 and the candidate next to it loses by less than that.
task automatic test_allocation();
  logic [31:0] lags_lo;
  logic [31:0] lags_hi;
  logic [31:0] state;
  int lane;

  power_up();
  ring.enumerate(8'd12);
  read_capability();
  tap.mode = READY_RANDOM;

  load_case("conflicts");
  check_value("runs of the conflicts case", case_header(HEAD_RUNS), 5);
  lane = int'(case_header(HEAD_LANE));
  for (int run = 0; run < 5; run++)
    allocation_run(run, lane, 1, $sformatf("conflicts run %0d", run));
  lags_lo = case_result(4, RESULT_LAGS_LO);
  lags_hi = case_result(4, RESULT_LAGS_HI);
  state   = case_result(4, RESULT_GROUP_STATE);

  load_case("margins");
  check_value("runs of the margins case", case_header(HEAD_RUNS), 2);
  allocation_run(0, int'(case_header(HEAD_LANE)), 1, "margins run 0");
  allocation_run(1, int'(case_header(HEAD_LANE)), 6, "margins run 1 six times over");

  check_groups(lane, lags_lo, lags_hi, state, "conflicts lane after the margins case");
  expect_register(REG_RUN_COUNT, 7, "RUN_COUNT");
  expect_register(REG_CAPTURE_FAILS, 0, "CAPTURE_FAILS");
endtask

// RING RESET
task automatic ring_reset_now(output longint exit_edge);
  pulse_reset(RING, RESET_NS);
  exit_edge = ring.cycle + 3;
  ring.numbered = 0;
endtask

task automatic test_ring_reset();
  answer_t answer;
  logic [31:0] value;
  logic [31:0] kept;
  logic [31:0] written;
  logic [7:0] bytes[$];
  logic [7:0] returned[$];
  longint planned;
  longint start;
  longint exit_edge;
  realtime fall;
  int offset;
  bit answered;

  power_up();
  ring.enumerate(8'd5);
  kept = $urandom;
  write(REG_SCRATCH, kept);

  // RESET DURING A READ, THEN THE OLD NUMBER AT THE FIRST EDGE OUT OF RESET
  planned = ring.cycle + 4;
  fork
    ring.post(CMD_READ, 8'd5, 8'(REG_SCRATCH), 32'h1111_2222, 1, planned, start);
    begin
      ring_after(planned + 2);
      ring_reset_now(exit_edge);
    end
  join
  ring.post(CMD_READ, 8'd5, 8'(REG_SCRATCH), 32'h3333_4444, 1, exit_edge, start);
  ring.collect(start, CMD_READ, 8'd5, 8'(REG_SCRATCH), 32'h3333_4444, answer, value);
  check(answer == ANSWER_NONE, "read to the old number answered at the first edge after a ring reset");
  expect_unanswered(CMD_WRITE, 8'd5, REG_SCRATCH, "old number after a ring reset");
  expect_unanswered(CMD_READ, 8'd5, REG_ID, "old number after a ring reset");
  expect_unanswered(CMD_READ, 8'd6, REG_ID, "node without a number");
  expect_unanswered(CMD_READ, 8'd0, REG_ID, "node without a number");
  ring.enumerate(8'd9);
  expect_register(REG_SCRATCH, kept, "SCRATCH across a ring reset");
  expect_unanswered(CMD_READ, 8'd5, REG_SCRATCH, "old number after enumeration");

  // ENUMERATE AT THE FIRST EDGE OUT OF RESET
  ring_reset_now(exit_edge);
  ring.post(CMD_ENUMERATE, 8'd11, 8'h00, 32'h0, 1, exit_edge, start);
  ring.collect(start, CMD_ENUMERATE, 8'd11, 8'h00, 32'h0, answer, value);
  check(answer == ANSWER_ACK, "enumerate at the first edge after a ring reset was not taken");
  ring.node     = 8'd11;
  ring.numbered = 1;
  expect_register(REG_SCRATCH, kept, "SCRATCH at node 11");

  // RESET ENDING INSIDE A PACKET
  // The data bytes look like an enumerate to node 3. The tail must neither
  // leave the node nor act, even as a long frame with seven bytes after the end.
  for (int position = 1; position <= 7; position++) begin
    bytes  = {CMD_WRITE, 8'd11, 8'(REG_SCRATCH), CMD_ENUMERATE, 8'd3, 8'h00, 8'h00};
    offset = position;
    if (position == 7) begin
      bytes  = {CMD_WRITE, 8'd11, 8'(REG_SCRATCH), CMD_ENUMERATE, 8'd3, 8'h00, 8'h00, 8'h42, 8'h43, 8'h44, 8'h45};
      offset = 3;
    end
    set_reset_pin(RING, 0);
    ring_cycles(16);
    planned = ring.cycle + 8;
    fork
      ring.send(bytes, 1, planned, start);
      begin
        ring_after(planned + offset - 3);
        rst_ring_n = 1;
      end
    join
    ring.numbered = 0;
    ring.receive(start, bytes.size(), returned);
    expect_unanswered(CMD_READ, 8'd3, REG_ID, $sformatf("reset ended at byte %0d", offset));
    expect_unanswered(CMD_READ, 8'd4, REG_ID, $sformatf("reset ended at byte %0d", offset));
    expect_unanswered(CMD_READ, 8'd11, REG_ID, $sformatf("reset ended at byte %0d", offset));
    ring.enumerate(8'd11);
    expect_register(REG_SCRATCH, kept, $sformatf("SCRATCH after a ring reset ended at byte %0d", offset));
  end

  // RING RESET SWEPT OVER A WRITE AND A READ
  // A write whose acknowledge left the node has reached the core, and a read
  // that left with the acknowledge carries the value.
  for (int edge_offset = 0; edge_offset < 18; edge_offset++)
    for (int command = CMD_WRITE; command <= CMD_READ; command++) begin
      written = $urandom;
      ring_cycles(10);
      planned = ring.cycle + 4;
      fork
        ring.post(8'(command), ring.node, 8'(REG_SCRATCH), written, 1, planned, start);
        begin
          ring_after(planned + edge_offset);
          rst_ring_n = 0;
          fall = $realtime;
        end
      join
      ring.receive(start, 7, returned);
      while ($realtime - fall < RESET_NS)
        @(negedge clk_ring);
      rst_ring_n = 1;
      answered = ring.out_frame_log[int'((start + 14) % ring.DEPTH)] === 1'b1 && returned[2][7];
      ring.numbered = 0;
      ring_cycles(4);
      ring.enumerate(8'd11);
      read(REG_SCRATCH, value);
      if (command == CMD_WRITE) begin
        if (answered)
          check_value($sformatf("SCRATCH after an acknowledged write and a ring reset %0d edges later", edge_offset),
                      value, written);
        else if (value !== written && value !== kept)
          fail($sformatf("SCRATCH is 0x%08h after a write of 0x%08h cut by a ring reset, was 0x%08h", value, written, kept));
        kept = value;
      end else begin
        check_value("SCRATCH after a read cut by a ring reset", value, kept);
        if (answered && ring.output_framed(start, 7))
          check_value("read answered before a ring reset", {returned[6], returned[5], returned[4], returned[3]}, kept);
      end
    end
  expect_register(REG_ID, ID_VALUE, "ID after the ring resets");
endtask

// CORE RESET
// Releases the core reset so that the core leaves reset within the ring cycle
// before the address byte of a read, and collects that read.
task automatic core_release_under_read(input logic [31:0] expected, input string what);
  answer_t answer;
  logic [31:0] value;
  logic [31:0] filler;
  longint planned;
  longint start;
  filler = $urandom;
  @(posedge clk_ring);
  planned = ring.cycle + 3;
  fork
    ring.post(CMD_READ, ring.node, 8'(REG_SCRATCH), filler, 1, planned, start);
    begin
      #(5.0 * RING_PERIOD_NS - 4.0 * core_period_ns);
      @(negedge clk_core);
      rst_core_n = 1;
    end
  join
  ring.collect(start, CMD_READ, ring.node, 8'(REG_SCRATCH), filler, answer, value);
  if (answer == ANSWER_NONE || (answer == ANSWER_ACK && value !== expected))
    fail($sformatf("%s: read as the core leaves reset answered %s with 0x%08h", what, answer.name(), value));
endtask

task automatic test_core_reset();
  answer_t answer;
  logic [31:0] value;
  logic [31:0] seen;
  logic [31:0] filler;
  longint planned;
  longint start;
  realtime fall;
  int lane;
  int rises;
  int falls;
  int offers;
  int transfers;

  load_case("r1_tail");
  lane = 1;
  power_up();
  ring.enumerate(8'd5);
  read_capability();

  // CORE RESET SWEPT OVER A BRIDGE READ
  // From four ring cycles before the address byte to twelve after, one core
  // cycle at a time, each followed by a read as the core leaves reset.
  for (int step = 0; step < 72; step++) begin
    value = $urandom;
    write(REG_SCRATCH, value);
    ring_cycles(9);
    planned = ring.cycle + 6;
    filler  = $urandom;
    fork
      ring.post(CMD_READ, ring.node, 8'(REG_SCRATCH), filler, 1, planned, start);
      begin
        ring_after(planned - 2);
        repeat (step + 1) @(negedge clk_core);
        rst_core_n = 0;
        fall = $realtime;
      end
    join
    ring.collect(start, CMD_READ, ring.node, 8'(REG_SCRATCH), filler, answer, seen);
    if (answer == ANSWER_NONE || (answer == ANSWER_ACK && seen !== value))
      fail($sformatf("read with a core reset %0d core cycles into it answered %s with 0x%08h, register was 0x%08h",
                     step, answer.name(), seen, value));
    while ($realtime - fall < RESET_NS - 4.0 * RING_PERIOD_NS)
      @(negedge clk_core);
    core_release_under_read(32'h0, $sformatf("core reset step %0d", step));
    ring_cycles(6);
    expect_register(REG_SCRATCH, 0, "SCRATCH after a core reset");
  end
  expect_register(REG_CONTROL, 0, "CONTROL after core resets");

  // ACCESSES DURING A CORE RESET
  write(REG_SCRATCH, 32'h600D_F00D);
  set_reset_pin(CORE, 0);
  ring_cycles(4);
  expect_refused(CMD_READ, REG_SCRATCH, "read during a core reset");
  expect_refused(CMD_WRITE, REG_SCRATCH, "write during a core reset");
  expect_refused(CMD_READ, REG_ID, "read during a core reset");
  set_reset_pin(CORE, 1);
  ring_cycles(8);
  expect_register(REG_SCRATCH, 0, "SCRATCH after a long core reset");

  // CORE RESET SWEPT OVER THE CAPTURE HANDSHAKE
  dsp.strict = 0;
  for (int step = 0; step < 30; step++) begin
    rises = core.rises;
    write(REG_LANE_ENABLE, 8'(1 << lane));
    write(REG_CONTROL, 1);
    wait_requests(rises + 1, 5000.0, "capture before a core reset");
    core_cycles(step * 9 + int'($urandom % 9));
    pulse_reset(CORE, RESET_NS);
    ring_cycles(8);
    expect_register(REG_CONTROL, 0, "CONTROL after a core reset in a capture");
    expect_register(REG_STATUS, 32'h0002_0000, "STATUS after a core reset in a capture");
  end

  // CORE RESET WHILE AN ASSIGNMENT WAITS
  dsp.strict = 1;
  tap.mode   = READY_LOW;
  rises  = core.rises;
  offers = tap.offers;
  program_run(8'(1 << lane), 1, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  wait_requests(rises + 1, 5000.0, "run before a core reset");
  write(REG_CONTROL, 0);
  wait_offers(offers + 1, 80000.0, "run before a core reset");
  wait_stopped(5000.0, "run before a core reset");
  check_value("tap_assign while waiting", tap_assign, case_result(0, RESULT_TAP));
  check_value("tap_lane while waiting", tap_lane, lane);
  expect_register(REG_STATUS, 32'h0002_0002 | (lane << 2), "STATUS with the assignment pending");
  check_result(0, lane, 1, -1, "r1_tail before a core reset");

  transfers = tap.transfers.size();
  tap.mode  = READY_RANDOM;
  pulse_reset(CORE, RESET_NS);
  tap.mode  = READY_HIGH;
  core_cycles(300);
  check(tap.transfers.size() <= transfers + 1, "assignment taken twice across a core reset");
  check_value("offers after a core reset", tap.offers, offers + 1);
  write(REG_GROUP_SELECT, lane);
  expect_register(REG_GROUP_STATE, 0, "GROUP_STATE after a core reset");
  expect_register(REG_GROUP_LAGS_LO, 0, "GROUP_LAGS_LO after a core reset");
  expect_register(REG_GROUP_LAGS_HI, 0, "GROUP_LAGS_HI after a core reset");
  expect_register(REG_RUN_COUNT, 0, "RUN_COUNT after a core reset");
  expect_register(REG_PEAK_COUNT, 0, "PEAK_COUNT after a core reset");
  expect_register(REG_FLOOR_SUM_LO, 0, "FLOOR_SUM_LO after a core reset");
  expect_register(REG_STATUS, 32'h0002_0000, "STATUS after a core reset");

  // THE BLOCK WORKS AFTER THE RESETS
  rises = core.rises;
  falls = core.falls;
  program_run(8'(1 << lane), 1, 8'h40, 12'h218);
  write(REG_CONTROL, 1);
  wait_requests(rises + 1, 5000.0, "capture after the core resets");
  wait_falls(falls + 1, 5000.0, "capture after the core resets");
  write(REG_SCRATCH, 32'hC0DE_0001);
  expect_register(REG_SCRATCH, 32'hC0DE_0001, "SCRATCH after the core resets");
endtask

// RX RESET
task automatic test_rx_reset();
  logic [31:0] fails;
  logic [31:0] status;
  longint word0;
  longint exit_edge;
  realtime fall;
  answer_t answer;
  logic [31:0] value;
  longint start;
  bit cut;
  int lane;
  int offset;
  int rises;
  int falls;
  int requests;
  int complete;

  load_case("workload");
  lane = 4;
  power_up();
  ring.enumerate(8'd5);
  read_capability();
  dsp.strict      = 0;
  dsp.start_delay = 80;
  tap.mode        = READY_HIGH;

  // RX RESET SWEPT OVER THE CAPTURE
  // The rx logic is in reset from word `offset` of the burst on. Up to word
  // 127 the capture must fail and be requested again. Later it may still fail.
  for (int step = 0; step < 24; step++) begin
    offset   = -3 + step * 6 + int'($urandom % 6);
    rises    = core.rises;
    falls    = core.falls;
    requests = dsp.requests;
    write(REG_LANE_ENABLE, 8'(1 << lane));
    write(REG_CONTROL, 1);
    while (dsp.requests <= requests)
      @(negedge clk_rx);
    word0 = dsp.burst_start + 80;
    rx_after(word0 + offset - 3);
    rst_rx_n = 0;
    fall = $realtime;
    while ($realtime - fall < RESET_NS)
      @(negedge clk_rx);
    rst_rx_n = 1;
    exit_edge = rx_cycle + 3;
    dsp.junk_edge  = exit_edge;
    dsp.junk_count = 1;
    rx_cycles(200);
    read(REG_CAPTURE_FAILS, fails);
    if (offset <= 127)
      check_value($sformatf("CAPTURE_FAILS after an rx reset from word %0d", offset), fails, 1);
    else
      check(fails <= 1, $sformatf("CAPTURE_FAILS is %0d after an rx reset after the burst", fails));
    if (fails == 1) begin
      wait_requests(rises + 2, 5000.0, "capture after an rx reset");
      wait_falls(falls + 2, 5000.0, "capture after an rx reset");
      check_value("words left of the burst after an rx reset", dsp.words_left, 0);
    end else begin
      wait_falls(falls + 1, 5000.0, "capture completed before an rx reset");
    end
    expect_field(REG_EVENTS, fails == 1 ? 2 : 0, 32'h2, "EVENTS after an rx reset");
    pulse_reset(CORE, RESET_NS);
    ring_cycles(8);
  end

  // RX RESET SWEPT OVER THE START OF A RUN
  // From the CONTROL write on, so that the reset meets the core while it
  // raises arm and waits for the armed level. A reset before cap_req rises
  // abandons no request, so the count may stay at 0, but one that cuts the
  // burst must count.
  for (int step = 0; step < 20; step++) begin
    offset   = 2 * step + int'($urandom % 2);
    rises    = core.rises;
    complete = dsp.complete;
    write(REG_LANE_ENABLE, 8'(1 << lane));
    ring.post(CMD_WRITE, ring.node, 8'(REG_CONTROL), 32'h1, ring.gap, 0, start);
    rx_cycles(offset);
    @(negedge clk_rx);
    rst_rx_n = 0;
    fall = $realtime;
    cut  = dsp.state == dsp.BURST && dsp.words_left > 3 && dsp.words_left < 128;
    while ($realtime - fall < RESET_NS)
      @(negedge clk_rx);
    rst_rx_n = 1;
    ring.collect(start, CMD_WRITE, ring.node, 8'(REG_CONTROL), 32'h1, answer, value);
    check(answer == ANSWER_ACK, "CONTROL write before an rx reset was not acknowledged");
    while (dsp.complete == complete && $realtime - fall < 5000.0)
      #(20.0);
    check(dsp.complete > complete, $sformatf("no capture completed after an rx reset %0d rx cycles into a run", offset));
    ring_cycles(10);
    read(REG_CAPTURE_FAILS, fails);
    if (cut)
      check_value($sformatf("CAPTURE_FAILS after an rx reset in a burst %0d rx cycles into a run", offset), fails, 1);
    else
      check(fails <= 1, $sformatf("CAPTURE_FAILS is %0d after an rx reset %0d rx cycles into a run", fails, offset));
    pulse_reset(CORE, RESET_NS);
    ring_cycles(8);
  end

  // RX RESET IN THE MIDDLE OF A BURST, THEN THE WHOLE RUN
  dsp.strict = 0;
  rises = core.rises;
  falls = core.falls;
  program_run(8'(1 << lane), 1, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  write(REG_CONTROL, 1);
  requests = dsp.requests;
  while (dsp.requests <= requests)
    @(negedge clk_rx);
  word0 = dsp.burst_start + 80;
  write(REG_CONTROL, 0);
  rx_after(word0 + 57);
  rst_rx_n = 0;
  fall = $realtime;
  #(8.0);
  read(REG_STATUS, status);
  check(!status[17], "STATUS shows the rx domain out of reset during its reset");
  while ($realtime - fall < RESET_NS)
    @(negedge clk_rx);
  rst_rx_n = 1;
  dsp.junk_edge  = rx_cycle + 3;
  dsp.junk_count = 1;
  wait_requests(rises + 2, 5000.0, "capture after an rx reset");
  expect_field(REG_STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS after the rx reset");

  // An rx reset while the window is correlated is no failed capture.
  wait_falls(falls + 2, 5000.0, "capture after an rx reset");
  ring_cycles(50);
  pulse_reset(RX, RESET_NS);
  ring_cycles(10);
  expect_register(REG_CAPTURE_FAILS, 1, "CAPTURE_FAILS after an rx reset during correlation");
  wait_transfers(tap.transfers.size() + 1, 80000.0, "run with an rx reset");
  wait_stopped(5000.0, "run with an rx reset");
  expect_register(REG_CAPTURE_FAILS, 1, "CAPTURE_FAILS after an rx reset in a burst");
  expect_register(REG_EVENTS, 2, "EVENTS after an rx reset in a burst");
  check_result(0, lane, 1, tap.transfers.size() - 1, "workload after an rx reset");
endtask

// RESETS TOGETHER
// Resets of random domains at the minimum length, from whatever state random
// traffic has left, and then one whole run.
bit background   = 0;
bit background_on = 0;

task automatic ring_background();
  longint start;
  background_on = 1;
  while (background)
    ring.post(CMD_READ, ring.node, 8'(REG_SCRATCH), $urandom, 1 + int'($urandom % 12), 0, start);
  background_on = 0;
endtask

task automatic test_resets();
  logic [31:0] scratch;
  int lane;
  int domains;
  int rises;

  load_case("workload");
  lane = 6;
  power_up();
  ring.enumerate(8'd5);
  read_capability();
  dsp.strict = 0;
  tap.mode   = READY_RANDOM;
  domains    = 7;

  for (int iteration = 0; iteration < 8; iteration++) begin
    if (domains[0]) begin
      write(REG_LANE_ENABLE, 8'($urandom) | 8'(1 << lane));
      write(REG_CONTROL, 1);
    end
    scratch = $urandom;
    write(REG_SCRATCH, scratch);
    domains = iteration == 0 ? 7 : 1 + int'($urandom % 7);

    background = 1;
    fork
      ring_background();
    join_none
    #(real'($urandom % 4000));
    fork
      if (domains[0]) begin #(real'($urandom % 30)); pulse_reset(CORE, RESET_NS); end
      if (domains[1]) begin #(real'($urandom % 30)); pulse_reset(RX, RESET_NS); end
      if (domains[2]) begin #(real'($urandom % 30)); pulse_reset(RING, RESET_NS); end
    join
    background = 0;
    while (background_on)
      @(negedge clk_ring);
    ring_cycles(20);

    if (domains[2]) begin
      ring.numbered = 0;
      ring.enumerate(8'd5);
    end
    if (domains[0]) begin
      expect_register(REG_SCRATCH, 0, "SCRATCH after resets with the core");
      expect_register(REG_CONTROL, 0, "CONTROL after resets with the core");
      expect_register(REG_RUN_COUNT, 0, "RUN_COUNT after resets with the core");
      expect_register(REG_CAPTURE_FAILS, 0, "CAPTURE_FAILS after resets with the core");
    end else begin
      expect_register(REG_SCRATCH, scratch, "SCRATCH after resets without the core");
    end
    scratch = $urandom;
    write(REG_SCRATCH, scratch);
    expect_register(REG_SCRATCH, scratch, "SCRATCH written after the resets");
  end

  // ONE WHOLE RUN
  // With a floor multiple of 0 every local maximum is kept and the peak list
  // overflows. The extra peaks are all smaller than the case's, and in a first
  // evaluation they come after all four groups are placed, so the assignment
  // stays the case's. The hysteresis count of 0 acts as 1 and plays no part.
  check_value("group enables of the case", case_result(0, RESULT_GROUP_STATE), 32'hF);
  pulse_reset(CORE, RESET_NS);
  ring_cycles(10);
  tap.mode = READY_PULSE;
  dsp.strict = 1;
  rises = core.rises;
  program_run(8'(1 << lane), 1, 8'h00, 12'h018);
  write(REG_CONTROL, 1);
  wait_requests(rises + 1, 5000.0, "run after the resets");
  write(REG_CONTROL, 0);
  wait_transfers(tap.transfers.size() + 1, 80000.0, "run after the resets");
  wait_stopped(5000.0, "run after the resets");
  check_result(0, lane, 1, tap.transfers.size() - 1, "workload after the resets", -1, 0);
  check_value("peaks with a floor multiple of 0", bench_peaks, 16);
endtask

// LANE GROUP CLEAR
localparam int PHASE_IDLE      = 0;
localparam int PHASE_CAPTURE   = 1;
localparam int PHASE_CORRELATE = 2;
localparam int PHASE_DETECT    = 3;
localparam int PHASE_ALLOCATE  = 4;
localparam int PHASE_WAIT      = 5;

typedef struct {
  logic [47:0] tap;
  logic [31:0] lags_lo;
  logic [31:0] lags_hi;
  logic [31:0] state;
} groups_t;

function automatic logic [31:0] clear_bits(input logic [7:0] lanes);
  return {16'd0, lanes, 8'd0};
endfunction

function automatic logic [31:0] pending_bits(input logic [7:0] lanes);
  return {6'd0, lanes, 18'd0};
endfunction

function automatic groups_t lane_groups(input int lane);
  return '{tap: tap_value(lane), lags_lo: group_lags_lo_value(lane), lags_hi: group_lags_hi_value(lane),
           state: group_state_value(lane)};
endfunction

// Evaluates the bench's copy of a lane on the totals of a case run, with or
// without a clear, and also gives the groups of the other choice.
function automatic void evaluate(input int lane, input int bank_run, input logic [7:0] multiple,
                                 input logic [11:0] hysteresis, input bit cleared,
                                 output groups_t chosen, output groups_t other);
  detect_from_case(bank_run, 1, multiple);
  save_lane(lane);
  if (!cleared)
    clear_lane(lane);
  allocate(lane, hysteresis);
  other = lane_groups(lane);
  restore_lane(lane);
  if (cleared)
    clear_lane(lane);
  allocate(lane, hysteresis);
  chosen = lane_groups(lane);
endfunction

task automatic check_lane_groups(input int lane, input groups_t expected, input string what);
  check_groups(lane, expected.lags_lo, expected.lags_hi, expected.state, what);
endtask

task automatic check_transfer(input int index, input int lane, input groups_t expected, input string what);
  if (tap.transfers.size() <= index) begin
    fail($sformatf("%s: assignment %0d missing", what, index));
    return;
  end
  check_value({what, ": tap_assign"}, tap.transfers[index].assign_value, expected.tap);
  check_value({what, ": tap_lane"}, tap.transfers[index].lane, lane);
endtask

// Polls STATUS until its phase is the one given, and returns the last value.
task automatic wait_phase(input int phase, input real timeout_ns, input string what, output logic [31:0] status);
  realtime limit;
  limit = $realtime + timeout_ns;
  read(REG_STATUS, status);
  while (int'(status[7:5]) != phase && $realtime < limit) begin
    #(200.0);
    read(REG_STATUS, status);
  end
  if (int'(status[7:5]) != phase)
    fail($sformatf("%s: STATUS 0x%08h never showed phase %0d", what, status, phase));
endtask

// Writes CONTROL between two reads of STATUS that show the same phase and
// lane, so that the write lands in that phase. The pending bits of the lanes
// in `lanes` must read 0 before the write when `fresh` is set, and 1 after.
task automatic clear_in_phase(input logic [7:0] lanes, input int run_lane, input int phase, input bit fresh,
                              input string what);
  logic [31:0] ahead;
  logic [31:0] behind;
  read(REG_STATUS, ahead);
  write(REG_CONTROL, 32'h1 | clear_bits(lanes));
  read(REG_STATUS, behind);
  check_value($sformatf("%s: phase before the write", what), ahead[7:5], phase);
  check_value($sformatf("%s: phase after the write", what), behind[7:5], phase);
  check_value($sformatf("%s: lane before the write", what), ahead[4:2], run_lane);
  if (fresh)
    check_value($sformatf("%s: pending clears before the write", what), ahead[25:18] & lanes, 8'h00);
  check_value($sformatf("%s: pending clears after the write", what), behind[25:18] & lanes, lanes);
endtask

// POLLING THROUGH A STORE
// Reads of STATUS alternate with reads of GROUP_LAGS_LO and GROUP_STATE of
// one lane, five idle ring cycles apart. Each read shows the lane's state
// before the store of its evaluation or after it, and a single switch must
// explain every read: the pending bit and the group registers change at the
// same edge. A read that the node refuses as busy carries no value and is
// left out.
typedef struct {
  int          index;
  logic [31:0] value;
  bit          answered;
  longint      address_edge;       // core edges up to the ring edge of the address byte
} poll_read_t;

typedef struct {
  bit      pending_before;
  bit      pending_after;
  groups_t groups_before;
  groups_t groups_after;
} store_view_t;

poll_read_t polls[$];

function automatic int poll_index(input int position);
  if (position % 2 == 0)
    return REG_STATUS;
  return (position % 4 == 1) ? REG_GROUP_LAGS_LO : REG_GROUP_STATE;
endfunction

// Posts the reads from ring edge `first_edge` (0 for now) until `count` are
// sent, or while `until_offers` assignments have not been offered and for
// `count` more after that when `until_offers` is above 0. GROUP_SELECT must
// already hold the lane.
task automatic post_polls(input longint first_edge, input int count, input int until_offers);
  longint starts[$];
  logic [31:0] fillers[$];
  longint start;
  logic [31:0] filler;
  answer_t answer;
  logic [31:0] value;
  int position;
  int extra;
  polls.delete();
  position = 0;
  extra    = 0;
  while ((until_offers > 0) ? (tap.offers < until_offers || extra < count) : (position < count)) begin
    if (until_offers > 0 && tap.offers >= until_offers)
      extra++;
    filler = $urandom;
    ring.post(CMD_READ, ring.node, 8'(poll_index(position)), filler, 5, position == 0 ? first_edge - 2 : 0, start);
    starts.push_back(start);
    fillers.push_back(filler);
    position++;
  end
  foreach (starts[i]) begin
    ring.collect(starts[i], CMD_READ, ring.node, 8'(poll_index(i)), fillers[i], answer, value);
    if (answer == ANSWER_NONE)
      fail($sformatf("poll read %0d passed unanswered", i));
    polls.push_back('{index: poll_index(i), value: value, answered: answer == ANSWER_ACK,
                      address_edge: core_edges_by(ring_edge_at(starts[i] + 2))});
  end
endtask

function automatic bit poll_matches(input poll_read_t poll, input int lane, input bit pending, input groups_t groups);
  case (poll.index)
    REG_STATUS:        return poll.value[18 + lane] == pending;
    REG_GROUP_LAGS_LO: return poll.value == groups.lags_lo;
    default:           return poll.value == groups.state;
  endcase
endfunction

// Checks the polls against the view of the store and returns 1 when reads on
// both sides of it were seen, so that the polls bracket the store.
function automatic bit check_polls(input int lane, input store_view_t view, input string what);
  int last_not_after;
  int first_not_before;
  int busy;
  bit before_seen;
  bit after_seen;
  bit before_match;
  bit after_match;
  last_not_after   = -1;
  first_not_before = polls.size();
  busy = 0;
  before_seen = 0;
  after_seen  = 0;
  foreach (polls[i]) begin
    if (!polls[i].answered) begin
      busy++;
      continue;
    end
    before_match = poll_matches(polls[i], lane, view.pending_before, view.groups_before);
    after_match  = poll_matches(polls[i], lane, view.pending_after, view.groups_after);
    if (!before_match && !after_match)
      fail($sformatf("%s: poll read %0d of register %0d is 0x%08h, neither before nor after the store",
                     what, i, polls[i].index, polls[i].value));
    if (!after_match)
      last_not_after = i;
    if (!before_match && first_not_before == polls.size())
      first_not_before = i;
    before_seen |= before_match && !after_match;
    after_seen  |= after_match && !before_match;
  end
  if (last_not_after > first_not_before)
    fail($sformatf("%s: poll read %0d shows the state after the store, and the later read %0d the state before it",
                   what, first_not_before, last_not_after));
  if (busy > polls.size() / 4)
    fail($sformatf("%s: %0d of %0d poll reads were refused as busy", what, busy, polls.size()));
  return before_seen && after_seen;
endfunction

// Reads of stores that apply a clear, from several runs, placed by their
// address byte against the edge of each run's offer. The runs polled so all
// evaluate sixteen peaks, so each store lies at the same distance from its
// offer, and the reads of all of them are judged together: no read of STATUS
// with the bit at 0 may come ahead of a read that shows the old groups, and no
// read showing the new groups ahead of one with the bit at 1. Two registers
// may be sampled up to STORE_SLACK cycles apart within their packets.
localparam int STORE_SLACK = 10;

typedef struct {
  int offset;
  bit status;
  bit after;
} store_read_t;

store_read_t store_reads[$];

function automatic void keep_store_reads(input int lane, input store_view_t view, input longint offer_edge);
  bit before_match;
  bit after_match;
  foreach (polls[i]) begin
    if (!polls[i].answered)
      continue;
    before_match = poll_matches(polls[i], lane, view.pending_before, view.groups_before);
    after_match  = poll_matches(polls[i], lane, view.pending_after, view.groups_after);
    if (before_match != after_match)
      store_reads.push_back('{offset: int'(polls[i].address_edge - offer_edge), status: polls[i].index == REG_STATUS,
                              after: after_match});
  end
endfunction

function automatic string store_register(input store_read_t read);
  if (read.status)
    return "STATUS";
  return "a group register";
endfunction

function automatic void check_store_reads(input string what);
  foreach (store_reads[i])
    foreach (store_reads[j])
      if (store_reads[i].status != store_reads[j].status && store_reads[i].after && !store_reads[j].after
          && store_reads[j].offset - store_reads[i].offset >= STORE_SLACK)
        fail($sformatf("%s: %s read %0d cycles ahead of the offer shows the store, %s read %0d ahead does not",
                       what, store_register(store_reads[i]), -store_reads[i].offset, store_register(store_reads[j]),
                       -store_reads[j].offset));
endfunction

// GROUP CLEAR CASES OF THE MODEL
// Each case runs from core reset over the lanes of its header, one window a
// run, with a clear written during run r-1 wherever clears.hex names one for
// run r. Every assignment, the lane's group registers after each run and the
// pending bits during each run are compared with the case. The bench's own
// allocation must give the case's blocks, and a cleared run's block must
// differ from the same run without the clear.
function automatic int case_lane(input int run);
  return int'(case_result(run, 23));
endfunction

bit case_lane_cleared [8];        // a run of the lane has applied a clear

// Evaluates a run of the case on the bench's copy of its lane and compares
// the result with the case's block, with and without the clear.
function automatic groups_t expect_case_run(input int run, input string what);
  int lane;
  bit cleared;
  groups_t chosen;
  groups_t other;
  lane    = case_lane(run);
  cleared = case_clears[run][8];
  evaluate(lane, run, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)), cleared, chosen, other);
  check_value({what, ": bench allocation against the case"}, chosen.tap, case_result(run, RESULT_TAP));
  check_value({what, ": bench group state against the case"}, chosen.state, case_result(run, RESULT_GROUP_STATE));
  check_value({what, ": bench group starts against the case"}, {chosen.lags_hi, chosen.lags_lo},
              {case_result(run, RESULT_LAGS_HI)[31:0], case_result(run, RESULT_LAGS_LO)[31:0]});
  if (cleared && !case_lane_cleared[lane]) begin
    check_value({what, ": bench allocation without the clear against the case"}, other.tap,
                case_uncleared_result(run, RESULT_TAP));
    check_value({what, ": bench group state without the clear against the case"}, other.state,
                case_uncleared_result(run, RESULT_GROUP_STATE));
    check({case_result(run, RESULT_TAP), case_result(run, RESULT_GROUP_STATE)}
          != {case_uncleared_result(run, RESULT_TAP), case_uncleared_result(run, RESULT_GROUP_STATE)},
          {what, ": the case does not tell the clear apart"});
  end
  case_lane_cleared[lane] |= cleared;
  return chosen;
endfunction

task automatic check_case_results(input int run, input int transfer, input groups_t expected, input string what);
  check_transfer(transfer, case_lane(run), expected, what);
  check_lane_groups(case_lane(run), expected, what);
endtask

// Reads STATUS during a run of the case and compares the lane and the pending bits.
task automatic check_case_status(input int run, input logic [7:0] pending, input string what);
  logic [31:0] status;
  read(REG_STATUS, status);
  check_value({what, ": lane in STATUS"}, status[4:2], case_lane(run));
  check_value({what, ": pending clears in STATUS"}, status[25:18], pending);
endtask

task automatic start_clear_case(input string name, input int node);
  load_clear_case(name);
  power_up();
  ring.enumerate(8'(node));
  read_capability();
  check_value($sformatf("%s: windows per run", name), case_header(HEAD_WINDOW_REG), 0);
  for (int run = 0; run < case_runs; run++)
    dsp.plans.push_back('{window: run, start_delay: 3, gap_word: -1, gap_length: 0, extra_words: 0});
  program_run(8'(case_header(HEAD_LANES)), 1, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)));
  clear_groups();
  case_lane_cleared = '{default: 0};
endtask

// Runs of a case as the case writes them, from `first` to `last`, with
// run_enable cleared during the last one when `stop` is set.
task automatic run_case_runs(input int first, input int last, input bit stop, input string name);
  groups_t expected;
  string what;
  for (int run = first; run <= last; run++) begin
    what = $sformatf("%s run %0d", name, run);
    wait_requests(run + 1, 80000.0, what);
    check_case_status(run, case_clears[run][23:16], what);
    if (run + 1 < case_runs && case_clears[run + 1][7:0] != 0 && !(stop && run == last))
      write(REG_CONTROL, 32'h1 | clear_bits(case_clears[run + 1][7:0]));
    if (stop && run == last)
      write(REG_CONTROL, 0);
    expected = expect_case_run(run, what);
    wait_transfers(run + 1, 80000.0, what);
    check_case_results(run, run, expected, what);
  end
endtask

// clear_lane: the clear of lane 3 is written while the sequencer is idle after
// run 1, whose assignment waits at the port. Its run 2 is polled through the
// store.
task automatic test_clear_lane();
  logic [31:0] status;
  store_view_t view;
  groups_t expected [4];
  longint release_edge;
  int lane;

  start_clear_case("clear_lane", 7);
  lane = 3;
  check_value("clear_lane: lanes", case_header(HEAD_LANES), 8'h08);
  check_value("clear_lane: clear before run 2", case_clears[2][8:0], 9'h108);
  tap.mode = READY_HIGH;
  write(REG_CONTROL, 1);
  run_case_runs(0, 0, 1, "clear_lane");

  // RUN 1, THEN IDLE WITH ITS ASSIGNMENT WAITING
  write(REG_CONTROL, 1);
  wait_requests(2, 80000.0, "clear_lane run 1");
  check_case_status(1, 8'h00, "clear_lane run 1");
  tap.mode = READY_LOW;
  write(REG_CONTROL, 0);
  expected[1] = expect_case_run(1, "clear_lane run 1");
  wait_offers(2, 80000.0, "clear_lane run 1");
  wait_stopped(10000.0, "clear_lane run 1");
  check_lane_groups(lane, expected[1], "clear_lane run 1");
  check_value("clear_lane run 1: tap_assign waiting", tap_assign, expected[1].tap);
  check_value("clear_lane run 1: tap_valid waiting", tap_valid, 1'b1);
  write(REG_CONTROL, clear_bits(8'h08));
  read(REG_STATUS, status);
  check_value("clear_lane: STATUS with the clear written while idle", status & 32'h03FF_00FF,
              pending_bits(8'h08) | 32'h0002_0002 | (lane << 2));
  expect_register(REG_CONTROL, 0, "clear_lane: CONTROL with a clear pending");
  core_cycles(3000);
  expect_field(REG_STATUS, pending_bits(8'h08) | 32'h2, 32'h03FC_0003, "clear_lane: STATUS 3000 cycles later");
  check_value("clear_lane run 1: tap_assign still waiting", tap_assign, expected[1].tap);
  check_value("clear_lane: transfers while tap_ready is low", tap.transfers.size(), 1);

  // RUN 2 APPLIES THE CLEAR
  // It waits in phase 5 for run 1's assignment, which the bench takes at a
  // known edge, and STATUS and the group registers are polled to the offer.
  write(REG_CONTROL, 1);
  wait_requests(3, 80000.0, "clear_lane run 2");
  check_case_status(2, case_clears[2][23:16], "clear_lane run 2");
  write(REG_CONTROL, 0);
  wait_phase(PHASE_WAIT, 80000.0, "clear_lane run 2", status);
  write(REG_GROUP_SELECT, lane);
  view.pending_before = 1;
  view.pending_after  = case_clears[2][24 + lane];
  view.groups_before  = lane_groups(lane);
  expected[2] = expect_case_run(2, "clear_lane run 2");
  view.groups_after = expected[2];
  release_edge = core.cycle + 40;
  tap.release_edge = release_edge;
  post_polls(0, 6, 3);
  check(check_polls(lane, view, "clear_lane run 2"), "clear_lane run 2: the polls do not bracket the store");
  tap.mode = READY_HIGH;
  wait_transfers(3, 20000.0, "clear_lane run 2");
  check_value("clear_lane: run 1 taken at the release", tap.transfers[1].cycle, release_edge);
  check_transfer(1, lane, expected[1], "clear_lane run 1");
  check_case_results(2, 2, expected[2], "clear_lane run 2");

  // RUN 3 IS NOT CLEARED AGAIN
  write(REG_CONTROL, 1);
  run_case_runs(3, 3, 1, "clear_lane");
  wait_stopped(10000.0, "clear_lane");
  check_case_status(3, case_clears[3][31:24], "clear_lane after run 3");
  expect_register(REG_RUN_COUNT, 4, "clear_lane: RUN_COUNT");
endtask

// clear_two_lanes: the clear of lanes 1 and 3 is written during run 3 of lane
// 6. While run 4 applies lane 1's clear, CONTROL is read, and after its store
// the value read is written back with the clear of lane 3, which must not
// request lane 1 again. Lane 3 is then enabled alone and its run applies the
// clear that waited for it.
task automatic test_clear_two_lanes();
  logic [31:0] control;
  groups_t expected [7];
  groups_t other;

  start_clear_case("clear_two_lanes", 9);
  check_value("clear_two_lanes: lanes", case_header(HEAD_LANES), 8'h42);
  check_value("clear_two_lanes: clear before run 4", case_clears[4][8:0], 9'h10A);
  tap.mode = READY_RANDOM;
  write(REG_CONTROL, 1);
  run_case_runs(0, 3, 0, "clear_two_lanes");

  // RUN 4 AND THE READ-MODIFY-WRITE
  wait_requests(5, 80000.0, "clear_two_lanes run 4");
  check_case_status(4, case_clears[4][23:16], "clear_two_lanes run 4");
  read(REG_CONTROL, control);
  check_value("clear_two_lanes: CONTROL read with clears pending", control, 32'h1);
  expected[4] = expect_case_run(4, "clear_two_lanes run 4");
  wait_transfers(5, 80000.0, "clear_two_lanes run 4");
  check_case_results(4, 4, expected[4], "clear_two_lanes run 4");
  write(REG_CONTROL, control | clear_bits(8'h08));
  check_case_status(5, case_clears[5][23:16], "clear_two_lanes run 5 after the read-modify-write");

  // LANE 3, NOT ENABLED UNTIL NOW
  // Run 6 is lane 3's first, so its groups come from nothing with or without
  // the clear, and only STATUS shows the clear applied.
  write(REG_LANE_ENABLE, 8'h08);
  core.lane_mask = 8'h4A;
  dsp.plans.push_back('{window: 0, start_delay: 3, gap_word: -1, gap_length: 0, extra_words: 0});
  expected[5] = expect_case_run(5, "clear_two_lanes run 5");
  wait_transfers(6, 80000.0, "clear_two_lanes run 5");
  check_case_results(5, 5, expected[5], "clear_two_lanes run 5");
  wait_requests(7, 80000.0, "clear_two_lanes run 6");
  check_value("clear_two_lanes: lane of run 6", core.rise_lanes[6], 3);
  expect_field(REG_STATUS, pending_bits(8'h08) | 32'h0000_000C, 32'h03FC_001C, "clear_two_lanes run 6: STATUS");
  write(REG_CONTROL, 0);
  evaluate(3, 0, 8'(case_header(HEAD_MULTIPLE)), 12'(case_header(HEAD_HYSTERESIS)), 1, expected[6], other);
  check_value("clear_two_lanes run 6: first groups of lane 3 with and without the clear", expected[6].tap, other.tap);
  wait_transfers(7, 80000.0, "clear_two_lanes run 6");
  wait_stopped(10000.0, "clear_two_lanes run 6");
  check_transfer(6, 3, expected[6], "clear_two_lanes run 6");
  check_lane_groups(3, expected[6], "clear_two_lanes run 6");
  expect_field(REG_STATUS, 32'h0, 32'h03FC_0000, "clear_two_lanes after run 6: STATUS");
  check_lane_groups(1, expected[4], "clear_two_lanes: lane 1 after lane 3's run");
  check_lane_groups(6, expected[5], "clear_two_lanes: lane 6 after lane 3's run");
endtask

// clear_all_lanes: round one places four groups on every lane, the clear of
// all eight is written during run 7, and each run of round two applies its
// lane's clear, so the pending bits fall one lane at a time. Lane 7 was
// running at the write and is cleared only in run 15.
task automatic test_clear_all_lanes();
  logic [31:0] status;
  start_clear_case("clear_all_lanes", 11);
  check_value("clear_all_lanes: lanes", case_header(HEAD_LANES), 8'hFF);
  check_value("clear_all_lanes: runs", case_runs, 16);
  check_value("clear_all_lanes: clear before run 8", case_clears[8][8:0], 9'h1FF);
  tap.mode = READY_PULSE;
  write(REG_CONTROL, 1);
  run_case_runs(0, 15, 1, "clear_all_lanes");
  wait_stopped(10000.0, "clear_all_lanes");
  read(REG_STATUS, status);
  check_value("clear_all_lanes: pending clears after run 15", status[25:18], case_clears[15][31:24]);
  for (int lane = 0; lane < 8; lane++)
    check_lane_groups(lane, lane_groups(lane), $sformatf("clear_all_lanes: lane %0d at the end", lane));
endtask

// CLEAR IN EACH PHASE AND IN THE START CYCLE
// Lanes 2 and 5 take turns with tap_ready low, so that every run waits in
// phase 5 until the bench takes the assignment before it, and offers its own
// a fixed number of cycles after that edge. Lane 2 gets a clear in each phase
// of one of its runs: that run must ignore it and the next must apply it. The
// offer of each lane 2 run fixes the edge at which the next lane 5 run starts,
// and a clear of lane 5 is written a chosen number of core cycles before it.
// A search over that lead finds the first write that waits for the following
// run, which lands in the start cycle, and the write one cycle earlier, which
// the run applies. Both are repeated with no clear pending. Lane 5 then
// leaves LANE_ENABLE and lane 2 runs on alone. Runs without a write near
// their offer are polled through their stores.
localparam int CLEAR_PHASE_LANE = 2;
localparam int CLEAR_START_LANE = 5;
localparam int CLEAR_ROUNDS     = 11;                 // runs of lane 2: one to place groups, then five pairs
localparam int CLEAR_MAX_RUNS   = 24;
localparam int CLEAR_PHASES [5] = '{PHASE_CAPTURE, PHASE_CORRELATE, PHASE_DETECT, PHASE_WAIT, PHASE_ALLOCATE};
localparam logic [7:0]  CLEAR_MULTIPLE   = 8'h10;     // sixteen peaks, the longest allocation
localparam logic [11:0] CLEAR_HYSTERESIS = 12'h318;
localparam int CLEAR_GUESS = 12;                      // first lead tried, in core cycles ahead of the offer

// Search state: the largest lead known to wait for the following run and the
// smallest known to be applied by the run that starts, each also seen with
// no request pending, and the step of the search while one side is unknown.
bit  start_late_known;
bit  start_early_known;
int  start_late;
int  start_early;
bit  start_late_fresh;
bit  start_early_fresh;
int  start_step;

function automatic bit start_converged();
  return start_late_known && start_early_known && start_early - start_late == 1;
endfunction

function automatic bit start_found();
  return start_converged() && start_late_fresh && start_early_fresh;
endfunction

function automatic int next_lead();
  if (!start_late_known && !start_early_known)
    return CLEAR_GUESS;
  if (!start_late_known)
    return start_early - start_step;
  if (!start_early_known)
    return start_late + start_step;
  if (start_early - start_late > 1)
    return (start_late + start_early) / 2;
  if (!start_late_fresh)
    return start_late;
  return start_early;
endfunction

// Window of a run: 0 is the workload case, 1 the r1_tail case. Lane 2 takes
// the same window for the two runs of a phase and the other one for the next
// pair, so that each of its runs tells a clear apart.
function automatic int clear_window(input int lane, input int round);
  if (lane == CLEAR_START_LANE)
    return round % 2 == 0 ? 1 : 0;
  if (round == 0)
    return 0;
  return ((round - 1) / 2) % 2 == 0 ? 1 : 0;
endfunction

function automatic longint core_edge_of(input longint ring_edge_number);
  return core_edges_by(ring_edge_at(ring_edge_number));
endfunction

task automatic post_clear_write(input int lane, input longint last_edge, input string what);
  answer_t answer;
  logic [31:0] value;
  longint start;
  ring.post(CMD_WRITE, ring.node, 8'(REG_CONTROL), 32'h1 | clear_bits(8'(1 << lane)), 1, last_edge - 6, start);
  ring.collect(start, CMD_WRITE, ring.node, 8'(REG_CONTROL), 32'h1 | clear_bits(8'(1 << lane)), answer, value);
  check(answer == ANSWER_ACK, {what, ": clear not acknowledged"});
endtask

task automatic test_clear_runs();
  logic [31:0] status;
  groups_t expected [CLEAR_MAX_RUNS];
  int lanes [CLEAR_MAX_RUNS];
  groups_t other;
  groups_t groups_ahead;
  store_view_t view;
  longint release_edge;
  longint write_edge;
  longint trial_edge;
  longint trial_core;                 // core edges up to the ring edge of the write's last byte
  longint poll_edge;
  longint offer_edge;
  int lead;
  int delay [2];
  int rounds [2];
  bit trial;                          // a clear of lane 5 meets the start of the next run
  bit trial_run;                      // that clear met the start of this run
  bit trial_fresh;
  bit pending_start;                  // lane 5 holds a request as its next run starts
  bit start_enabled;
  bit late;
  bit cleared;
  bit polled;
  int lane;
  int next_lane;
  int round;
  int phase;
  int window;
  int runs;
  int stores_polled;
  int spread;
  int poll_shift;
  string what;

  load_case("workload");
  void'(append_case("r1_tail"));
  spread            = 0;
  start_late_known  = 0;
  start_early_known = 0;
  start_late_fresh  = 0;
  start_early_fresh = 0;
  start_step        = 1;
  pending_start     = 0;
  start_enabled     = 1;
  stores_polled     = 0;
  trial             = 0;
  store_reads.delete();
  delay  = '{0, 0};
  rounds = '{0, 0};
  dsp.plans.push_back('{window: clear_window(CLEAR_PHASE_LANE, 0), start_delay: 3, gap_word: -1, gap_length: 0,
                        extra_words: 0});

  power_up();
  ring.enumerate(8'd13);
  read_capability();
  tap.mode = READY_LOW;
  program_run(8'((1 << CLEAR_PHASE_LANE) | (1 << CLEAR_START_LANE)), 1, CLEAR_MULTIPLE, CLEAR_HYSTERESIS);
  write(REG_CONTROL, 1);

  lane = CLEAR_PHASE_LANE;
  runs = 0;
  while (lane != CLEAR_PHASE_LANE || rounds[0] < CLEAR_ROUNDS) begin
    if (runs == CLEAR_MAX_RUNS) begin
      fail("clear runs: too many runs");
      break;
    end
    round  = rounds[lane == CLEAR_START_LANE];
    window = clear_window(lane, round);
    phase  = (lane == CLEAR_PHASE_LANE && round % 2 == 1) ? CLEAR_PHASES[round / 2] : -1;
    what   = $sformatf("clear run %0d, lane %0d", runs, lane);
    lanes[runs] = lane;
    trial_run = trial;
    trial     = 0;

    // The next run's lane and window, and lane 5 out once the search is done
    if (lane == CLEAR_PHASE_LANE && start_enabled && start_found()) begin
      write(REG_LANE_ENABLE, 8'(1 << CLEAR_PHASE_LANE));
      start_enabled = 0;
    end
    next_lane = (start_enabled && lane == CLEAR_PHASE_LANE) ? CLEAR_START_LANE : CLEAR_PHASE_LANE;
    dsp.plans.push_back('{window: clear_window(next_lane, rounds[next_lane == CLEAR_START_LANE] + (next_lane == lane)),
                          start_delay: (next_lane == CLEAR_PHASE_LANE && rounds[0] + (next_lane == lane) == 1) ? 800 : 3,
                          gap_word: -1, gap_length: 0, extra_words: 0});

    // CAPTURE AND CORRELATION
    wait_requests(runs + 1, 80000.0, what);
    check_value({what, ": cap_lane"}, core.rise_lanes[runs], lane);
    if (lane == CLEAR_PHASE_LANE && round == CLEAR_ROUNDS - 1)
      write(REG_CONTROL, 0);
    if (phase == PHASE_CAPTURE)
      clear_in_phase(8'(1 << lane), lane, PHASE_CAPTURE, 1, what);
    if (phase == PHASE_CORRELATE) begin
      wait_falls(runs + 1, 20000.0, what);
      clear_in_phase(8'(1 << lane), lane, PHASE_CORRELATE, 1, what);
    end

    // RELEASE
    // The first run has no assignment before it and does not wait.
    trial_edge = 0;
    polls.delete();
    if (runs > 0) begin
      wait_phase(PHASE_WAIT, 80000.0, what, status);
      check_value({what, ": lane waiting"}, status[4:2], lane);
      if (phase == PHASE_WAIT)
        clear_in_phase(8'(1 << lane), lane, PHASE_WAIT, 1, what);
      if (next_lane == CLEAR_START_LANE && phase != PHASE_ALLOCATE && delay[window] > 0 && !start_found()
          && !(pending_start && start_converged())) begin
        // The write's last byte goes on a settled ring edge well ahead, and the
        // release is placed so that the offer comes `lead` cycles after it.
        lead         = next_lead();
        trial        = 1;
        trial_edge   = settled_ring_edge(ring.cycle + 40 + delay[window] / 4);
        trial_core   = core_edge_of(trial_edge);
        release_edge = trial_core + lead - delay[window];
      end else begin
        release_edge = core.cycle + 40;
      end
      if (release_edge <= core.cycle + 10)
        fail($sformatf("%s: release edge %0d has passed", what, release_edge));
      tap.release_edge = release_edge;

      // DETECTION AND ALLOCATION
      if (phase == PHASE_DETECT) begin
        while (core.cycle < release_edge + 1200)
          @(posedge clk_core);
        clear_in_phase(8'(1 << lane), lane, PHASE_DETECT, 1, what);
      end
      if (phase == PHASE_ALLOCATE) begin
        // About forty cycles ahead of the start cycle, by the lead that lands
        // in it. Any ring edge will do, as a cycle more or less is of no account.
        check(start_found(), {what, ": the start cycle is not known for the write in allocation"});
        write_edge = ring.cycle + (release_edge + delay[window] - start_late - 40 - core.cycle) * 4 / 18;
        while (core_edge_of(write_edge) + start_late + 40 > release_edge + delay[window])
          write_edge--;
        while (core_edge_of(write_edge + 1) + start_late + 40 <= release_edge + delay[window])
          write_edge++;
        post_clear_write(lane, write_edge, {what, ", in allocation"});
      end
      if (trial_edge > 0)
        post_clear_write(CLEAR_START_LANE, trial_edge, {what, ", ahead of the offer"});
      // Polls of the runs known to apply a clear start 22 cycles later each
      // time, so that over five of them the reads of STATUS cover every
      // place against the store.
      if (trial_edge == 0 && phase != PHASE_ALLOCATE && delay[window] > 0) begin
        if ((lane == CLEAR_PHASE_LANE && round >= 2 && round % 2 == 0) || (lane == CLEAR_START_LANE && pending_start
                                                                            && !trial_run)) begin
          poll_shift = 22 * (spread % 5);
          spread++;
        end else begin
          poll_shift = 11;
        end
        write(REG_GROUP_SELECT, lane);
        poll_edge = ring.cycle + (release_edge + delay[window] - 400 + poll_shift - core.cycle) * 4 / 18;
        post_polls(poll_edge, 14, 0);
      end
    end

    // OFFER
    wait_offers(runs + 1, 80000.0, what);
    offer_edge = tap.offer_edges[runs];
    if (runs > 0) begin
      if (delay[window] > 0 && offer_edge - release_edge != delay[window])
        $display("NOTE %s: offer %0d cycles after the release, %0d before", what, offer_edge - release_edge, delay[window]);
      delay[window] = int'(offer_edge - release_edge);
    end
    if (trial)
      lead = int'(offer_edge - trial_core);

    // RESULT OF THE RUN
    // STATUS is read in the next run. Lane 2's bit is its request, and lane
    // 5's shows whether a clear of lane 5 waits or was applied.
    read(REG_STATUS, status);
    groups_ahead = lane_groups(lane);
    late = 0;
    if (lane == CLEAR_PHASE_LANE) begin
      cleared = round >= 2 && round % 2 == 0;
      check_value({what, ": lane 2 pending after the store"}, status[18 + CLEAR_PHASE_LANE], phase >= 0);
      check_value({what, ": lane 5 pending"}, status[18 + CLEAR_START_LANE], trial || pending_start);
    end else begin
      late = status[18 + CLEAR_START_LANE];
      check_value({what, ": lane 2 pending as its run starts"}, status[18 + CLEAR_PHASE_LANE], rounds[0] % 2 == 0);
      if (!trial_run && late)
        fail({what, ": lane 5 pending with no clear written"});
      cleared = pending_start || (trial_run && !late);
      if (trial_run) begin
        if (late)
          $display("NOTE %s: a clear written %0d core cycles ahead of the offer waits for the next run", what, lead);
        else
          $display("NOTE %s: a clear written %0d core cycles ahead of the offer is applied by this run", what, lead);
        trial_fresh = !pending_start;
        if (late && start_early_known && lead >= start_early)
          fail($sformatf("%s: a clear %0d cycles ahead waits, one %0d ahead was applied", what, lead, start_early));
        if (!late && start_late_known && lead <= start_late)
          fail($sformatf("%s: a clear %0d cycles ahead was applied, one %0d ahead waits", what, lead, start_late));
        if (late && !start_early_known)
          start_step *= 2;
        if (!late && !start_late_known)
          start_step *= 2;
        if (late && (!start_late_known || lead >= start_late)) begin
          start_late_fresh = (start_late_known && lead == start_late && start_late_fresh) || trial_fresh;
          start_late_known = 1;
          start_late = lead;
        end
        if (!late && (!start_early_known || lead <= start_early)) begin
          start_early_fresh = (start_early_known && lead == start_early && start_early_fresh) || trial_fresh;
          start_early_known = 1;
          start_early = lead;
        end
      end
      pending_start = late;
    end
    evaluate(lane, window, CLEAR_MULTIPLE, CLEAR_HYSTERESIS, cleared, expected[runs], other);
    if (runs == 0)
      check_value({what, ": bench allocation against the workload case"}, expected[runs].tap, case_result(0, RESULT_TAP));
    if (lane == CLEAR_PHASE_LANE && round > 0)
      check(expected[runs].tap != other.tap || expected[runs].state != other.state,
            {what, ": the run does not tell a clear apart"});
    check_value({what, ": tap_assign offered"}, tap_assign, expected[runs].tap);
    check_value({what, ": tap_lane offered"}, tap_lane, lane);
    check_lane_groups(lane, expected[runs], what);
    if (polls.size() > 0) begin
      view.pending_before = cleared || late || phase >= 0;
      view.pending_after  = late || phase >= 0;
      view.groups_before  = groups_ahead;
      view.groups_after   = expected[runs];
      polled = check_polls(lane, view, what);
      if (cleared && !view.pending_after) begin
        check(polled, {what, ": the polls do not bracket the store"});
        keep_store_reads(lane, view, offer_edge);
        stores_polled++;
      end
    end
    rounds[lane == CLEAR_START_LANE]++;
    runs++;
    lane = next_lane;
  end

  // END
  tap.mode = READY_HIGH;
  wait_transfers(runs, 20000.0, "clear runs");
  wait_stopped(10000.0, "clear runs");
  for (int run = 0; run < runs; run++)
    check_transfer(run, lanes[run], expected[run], $sformatf("clear run %0d", run));
  expect_register(REG_RUN_COUNT, runs, "clear runs: RUN_COUNT");
  expect_field(REG_STATUS, pending_bits(8'(pending_start << CLEAR_START_LANE)), 32'h03FC_0000,
               "clear runs: pending clears at the end");
  check(start_found(), $sformatf("clear runs: start cycle not found (waits at %0d, applied at %0d)", start_late, start_early));
  $display("NOTE clear runs: %0d runs, a clear %0d cycles ahead of the offer lands in the start cycle, %0d stores polled",
           runs, start_late, stores_polled);
  check(stores_polled >= 3, "clear runs: fewer than three cleared stores polled");
  check_store_reads("clear runs");
endtask

// CLEAR AND RESETS
// A core reset drops every request and the run copy, whenever it meets the
// write. A ring reset leaves them, and a CONTROL write that it cuts is made
// whole or not at all. An rx reset leaves them, and the run that captures its
// window again keeps its run copy. Writes in the first cycle after the core
// and the ring reset end act as the interface specification says.
task automatic clear_write_at(input logic [31:0] value, input longint planned, output longint start);
  ring.post(CMD_WRITE, ring.node, 8'(REG_CONTROL), value, 1, planned, start);
endtask

task automatic test_clear_resets();
  answer_t answer;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] control;
  logic [7:0] returned[$];
  longint planned;
  longint start;
  longint exit_edge;
  realtime fall;
  groups_t expected;
  groups_t other;
  bit answered;
  int lane;
  int rises;
  int falls;
  int requests;
  longint word0;

  load_case("workload");
  void'(append_case("r1_tail"));
  power_up();
  ring.enumerate(8'd5);
  read_capability();

  // CORE RESET SWEPT OVER A CONTROL WRITE
  // The pin falls from two ring cycles before the write's last byte to about
  // ten ring cycles after it, two core cycles a step.
  for (int step = 0; step < 24; step++) begin
    value = clear_bits(8'($urandom) | 8'h01);
    ring_cycles(4);
    planned = ring.cycle + 6;
    fork
      clear_write_at(value, planned, start);
      begin
        ring_after(planned + 4);
        repeat (2 * step + 1) @(negedge clk_core);
        rst_core_n = 0;
        fall = $realtime;
      end
    join
    ring.collect(start, CMD_WRITE, ring.node, 8'(REG_CONTROL), value, answer, control);
    check(answer != ANSWER_NONE, $sformatf("CONTROL write with a core reset %0d core cycles in passed unanswered", 2 * step + 1));
    while ($realtime - fall < RESET_NS)
      @(negedge clk_core);
    rst_core_n = 1;
    ring_cycles(8);
    expect_register(REG_STATUS, 32'h0002_0000, $sformatf("STATUS after a core reset %0d core cycles into a clear", 2 * step + 1));
    expect_register(REG_CONTROL, 0, "CONTROL after a core reset in a clear");
  end

  // CORE RESET WITH A RUN COPY
  // The reset cuts the burst, so the DSP model may see cap_req fall early.
  lane = 4;
  dsp.strict = 0;
  program_run(8'(1 << lane), 1, 8'h40, 12'h218);
  write(REG_CONTROL, 32'h1 | clear_bits(8'h90));
  wait_requests(1, 20000.0, "run before a core reset");
  expect_field(REG_STATUS, pending_bits(8'h90) | 32'h0002_0021 | (lane << 2), 32'h03FF_00FF,
               "STATUS with a run copy before a core reset");
  pulse_reset(CORE, RESET_NS);
  ring_cycles(8);
  expect_register(REG_STATUS, 32'h0002_0000, "STATUS after a core reset with a run copy");
  dsp.strict = 1;

  // CONTROL WRITE AS THE CORE LEAVES RESET
  // The pin rises so that the core leaves reset within a few core cycles of
  // the write's address byte. The write is refused, or taken whole.
  for (int step = 0; step < 10; step++) begin
    value = clear_bits(8'(1 << (step % 8)));
    set_reset_pin(CORE, 0);
    ring_cycles(20);
    @(posedge clk_ring);
    planned = ring.cycle + 3;
    fork
      clear_write_at(value, planned, start);
      begin
        #(5.0 * RING_PERIOD_NS - real'(step) * core_period_ns);
        @(negedge clk_core);
        rst_core_n = 1;
      end
    join
    ring.collect(start, CMD_WRITE, ring.node, 8'(REG_CONTROL), value, answer, control);
    check(answer != ANSWER_NONE, "CONTROL write as the core leaves reset passed unanswered");
    ring_cycles(8);
    read(REG_STATUS, status);
    check_value($sformatf("pending clears after a write answered %s as the core leaves reset", answer.name()),
                status[25:18], answer == ANSWER_ACK ? value[15:8] : 8'h00);
    expect_register(REG_CONTROL, 0, "CONTROL after a clear as the core leaves reset");
  end
  pulse_reset(CORE, RESET_NS);
  ring_cycles(8);

  // RING RESET SWEPT OVER A CONTROL WRITE
  // A write whose acknowledge left the node was made, and one that was not
  // answered was made whole or not at all.
  for (int edge_offset = 0; edge_offset < 18; edge_offset++) begin
    value = clear_bits(8'($urandom) | 8'h01) | 32'($urandom % 2);
    ring_cycles(10);
    planned = ring.cycle + 4;
    fork
      clear_write_at(value, planned, start);
      begin
        ring_after(planned + edge_offset);
        rst_ring_n = 0;
        fall = $realtime;
      end
    join
    ring.receive(start, 7, returned);
    while ($realtime - fall < RESET_NS)
      @(negedge clk_ring);
    rst_ring_n = 1;
    answered = ring.out_frame_log[int'((start + 14) % ring.DEPTH)] === 1'b1 && returned[2][7];
    ring.numbered = 0;
    ring_cycles(4);
    ring.enumerate(8'd5);
    read(REG_STATUS, status);
    read(REG_CONTROL, control);
    if (answered || status[25:18] != 0)
      check_value($sformatf("CONTROL and pending clears after a write cut by a ring reset %0d edges in", edge_offset),
                  {control, 24'd0, status[25:18]}, {value[0] ? 32'h1 : 32'h0, 24'd0, value[15:8]});
    else
      check_value($sformatf("CONTROL after a write not made before a ring reset %0d edges in", edge_offset), control, 0);
    pulse_reset(CORE, RESET_NS);
    ring_cycles(8);
  end

  // CONTROL WRITE AT THE FIRST EDGE OUT OF A RING RESET
  // The node has no number, so the write passes unchanged. A request written
  // before the ring reset stays.
  write(REG_CONTROL, clear_bits(8'h04));
  ring_reset_now(exit_edge);
  ring.post(CMD_WRITE, 8'd5, 8'(REG_CONTROL), clear_bits(8'h40), 1, exit_edge, start);
  ring.collect(start, CMD_WRITE, 8'd5, 8'(REG_CONTROL), clear_bits(8'h40), answer, value);
  check(answer == ANSWER_NONE, "CONTROL write at the first edge after a ring reset was answered");
  ring.enumerate(8'd5);
  expect_field(REG_STATUS, pending_bits(8'h04), 32'h03FC_0000, "pending clears after a ring reset");
  write(REG_CONTROL, clear_bits(8'h40));
  expect_field(REG_STATUS, pending_bits(8'h44), 32'h03FC_0000, "pending clears written after a ring reset");
  pulse_reset(CORE, RESET_NS);
  ring_cycles(8);
  expect_register(REG_STATUS, 32'h0002_0000, "STATUS after the ring reset tests");

  // RX RESET IN A CLEARED RUN
  // Lane 4 places groups on the workload window. Its clear is written while
  // the sequencer is idle, and an rx reset cuts the burst of the next run,
  // which captures the r1_tail window again and still applies the clear.
  dsp.plans.push_back('{window: 0, start_delay: 3, gap_word: -1, gap_length: 0, extra_words: 0});
  dsp.plans.push_back('{window: 1, start_delay: 80, gap_word: -1, gap_length: 0, extra_words: 0});
  dsp.plans.push_back('{window: 1, start_delay: 3, gap_word: -1, gap_length: 0, extra_words: 0});
  tap.mode = READY_HIGH;
  rises = core.rises;
  falls = core.falls;
  program_run(8'(1 << lane), 1, 8'h40, 12'h218);
  write(REG_CONTROL, 1);
  wait_requests(rises + 1, 20000.0, "lane 4 before the clear");
  write(REG_CONTROL, 0);
  evaluate(lane, 0, 8'h40, 12'h218, 0, expected, other);
  wait_transfers(1, 80000.0, "lane 4 before the clear");
  wait_stopped(10000.0, "lane 4 before the clear");
  check_transfer(0, lane, expected, "lane 4 before the clear");

  write(REG_CONTROL, clear_bits(8'(1 << lane)));
  pulse_reset(RX, RESET_NS);
  ring_cycles(10);
  expect_field(REG_STATUS, 32'h0042_0000, 32'h03FE_0001, "STATUS with a clear pending after an rx reset");
  dsp.strict = 0;
  requests = dsp.requests;
  write(REG_CONTROL, 1);
  while (dsp.requests <= requests)
    @(negedge clk_rx);
  word0 = dsp.burst_start + 80;
  write(REG_CONTROL, 0);
  rx_after(word0 + 57);
  rst_rx_n = 0;
  fall = $realtime;
  while ($realtime - fall < RESET_NS)
    @(negedge clk_rx);
  rst_rx_n = 1;
  dsp.junk_edge  = rx_cycle + 3;
  dsp.junk_count = 1;
  wait_requests(rises + 3, 5000.0, "capture after an rx reset in a cleared run");
  expect_field(REG_STATUS, 32'h0042_0011, 32'h03FE_001D, "STATUS after an rx reset in a cleared run");
  evaluate(lane, 1, 8'h40, 12'h218, 1, expected, other);
  check(expected.tap != other.tap, "the run after the rx reset does not tell a clear apart");
  wait_transfers(2, 80000.0, "cleared run with an rx reset");
  wait_stopped(10000.0, "cleared run with an rx reset");
  check_transfer(1, lane, expected, "cleared run with an rx reset");
  check_lane_groups(lane, expected, "cleared run with an rx reset");
  expect_field(REG_STATUS, 32'h0, 32'h03FC_0000, "pending clears after the run with an rx reset");
  expect_register(REG_CAPTURE_FAILS, 1, "CAPTURE_FAILS after an rx reset in a cleared run");
endtask

// RESULT REGISTERS ACROSS AN OFFER
// Lanes 1 and 6 take turns on the workload and r1_tail windows with a floor
// multiple of 0, so that every evaluation keeps sixteen peaks and differs from
// the one before it in each result register. From late in the correlation of
// runs 1 to 3 until past their offers, RUN_COUNT and the result registers are
// read back to back at the minimum spacing. A result read ahead of the offer
// must show the last evaluation and one from the offer on the new one, and
// between two reads of RUN_COUNT that agree, every result read must show the
// evaluation that RUN_COUNT numbers. The reads start 21 ring cycles later in
// each run, so that they meet the offer at other places.
localparam int RESULT_RUNS        = 4;
localparam int RESULT_LANES [2]   = '{1, 6};
localparam int RESULT_ENTRIES [3] = '{15, 0, 8};       // PEAK_SELECT during the reads of runs 1 to 3
localparam int STREAM_READS       = 90;
localparam int STREAM_LEAD        = 6000;             // core cycles from the first read to the offer
localparam int STREAM_SHIFT       = 21;               // ring cycles
localparam int SAMPLE_DELAY       = 16;               // core cycles from a read's address byte to its sample, at most
localparam int STREAM_PATTERN [6] = '{REG_RUN_COUNT, REG_FLOOR_SUM_LO, REG_PEAK_COUNT,
                                      REG_RUN_COUNT, REG_PEAK_LAG, REG_PEAK_MAG};

typedef struct {
  logic [41:0]       floor;
  int                peaks;
  int                lane;
  logic [15:0][10:0] lags;
  logic [15:0][31:0] magnitudes;
} evaluation_t;

poll_read_t stream[$];

// The evaluation of the last detect_from_case on a lane
function automatic evaluation_t detected(input int lane);
  evaluation_t evaluation;
  evaluation.floor = bench_floor[41:0];
  evaluation.peaks = bench_peaks;
  evaluation.lane  = lane;
  for (int i = 0; i < 16; i++) begin
    evaluation.lags[i]       = i < bench_peaks ? 11'(bench_peak_lag[i]) : 11'd0;
    evaluation.magnitudes[i] = i < bench_peaks ? bench_peak_mag[i] : 32'd0;
  end
  return evaluation;
endfunction

function automatic logic [31:0] result_value(input evaluation_t evaluation, input int index, input int entry);
  case (index)
    REG_FLOOR_SUM_LO: return evaluation.floor[31:0];
    REG_PEAK_COUNT:   return 32'(evaluation.peaks) | 32'(evaluation.lane << 8);
    REG_PEAK_LAG:     return {21'd0, evaluation.lags[entry]};
    default:          return evaluation.magnitudes[entry];
  endcase
endfunction

function automatic string register_name(input int index);
  case (index)
    REG_RUN_COUNT:    return "RUN_COUNT";
    REG_FLOOR_SUM_LO: return "FLOOR_SUM_LO";
    REG_PEAK_COUNT:   return "PEAK_COUNT";
    REG_PEAK_LAG:     return "PEAK_LAG";
    REG_PEAK_MAG:     return "PEAK_MAG";
    default:          return $sformatf("register %0d", index);
  endcase
endfunction

function automatic string placement(input longint address_edge, input longint offer_edge);
  if (address_edge < offer_edge)
    return $sformatf("%0d core cycles ahead of the offer", offer_edge - address_edge);
  return $sformatf("%0d core cycles after the offer", address_edge - offer_edge);
endfunction

// Phase 5 means that an assignment waits for tap_ready.
function automatic void check_wait_phase(input logic [31:0] status, input string what);
  if (int'(status[7:5]) == PHASE_WAIT && !status[1])
    fail($sformatf("%s: STATUS 0x%08h shows phase 5 with no assignment pending", what, status));
endfunction

// Reads the registers in the order given, with their address bytes exactly
// 16 ring cycles apart from ring edge `first_edge` on.
task automatic read_stream(input longint first_edge, input int indices[$]);
  longint starts[$];
  logic [31:0] fillers[$];
  longint start;
  logic [31:0] filler;
  answer_t answer;
  logic [31:0] value;
  stream.delete();
  foreach (indices[i]) begin
    filler = $urandom;
    ring.post(CMD_READ, ring.node, 8'(indices[i]), filler, 1, first_edge - 2 + 16 * i, start);
    starts.push_back(start);
    fillers.push_back(filler);
  end
  foreach (starts[i]) begin
    ring.collect(starts[i], CMD_READ, ring.node, 8'(indices[i]), fillers[i], answer, value);
    stream.push_back('{index: indices[i], value: value, answered: answer == ANSWER_ACK,
                       address_edge: core_edge_of(starts[i] + 2)});
  end
endtask

// Judges the reads of run `run` against its offer. RUN_COUNT reads `run`
// before the offer and `run` + 1 after it, and the evaluation it numbers is
// `earlier` or `later`.
task automatic check_stream(input int run, input longint offer_edge, input evaluation_t earlier,
                            input evaluation_t later, input int entry, input string what);
  int between[$];
  logic [31:0] count;
  logic [31:0] expected;
  bit count_seen;
  int held [2];
  bit ahead;
  bit behind;
  longint last_ahead;
  longint first_behind;

  // DOCUMENTED CHECK
  count_seen = 0;
  held = '{0, 0};
  foreach (stream[i]) begin
    if (!stream[i].answered || stream[i].index == REG_STATUS)
      continue;
    if (stream[i].index != REG_RUN_COUNT) begin
      between.push_back(i);
      continue;
    end
    if (count_seen && stream[i].value == count && (count == run || count == run + 1)) begin
      held[count == run + 1]++;
      foreach (between[k]) begin
        if (count == run)
          expected = result_value(earlier, stream[between[k]].index, entry);
        else
          expected = result_value(later, stream[between[k]].index, entry);
        if (stream[between[k]].value !== expected)
          fail($sformatf("%s: RUN_COUNT reads %0d before and after, but %s between them, %s, is 0x%08h where evaluation %0d has 0x%08h",
                         what, count, register_name(stream[between[k]].index),
                         placement(stream[between[k]].address_edge, offer_edge), stream[between[k]].value, count, expected));
      end
    end
    count_seen = 1;
    count = stream[i].value;
    between.delete();
  end
  check(held[0] > 0 && held[1] > 0,
        $sformatf("%s: RUN_COUNT read the same across %0d checks before the offer and %0d after it", what, held[0], held[1]));

  // EACH READ AGAINST THE OFFER
  ahead  = 0;
  behind = 0;
  foreach (stream[i]) begin
    if (!stream[i].answered) begin
      fail($sformatf("%s: read %0d of %s at the minimum spacing was refused as busy", what, i, register_name(stream[i].index)));
      continue;
    end
    if (stream[i].index == REG_STATUS)
      continue;
    if (stream[i].address_edge + SAMPLE_DELAY < offer_edge) begin
      ahead = 1;
      expected = stream[i].index == REG_RUN_COUNT ? 32'(run) : result_value(earlier, stream[i].index, entry);
    end else if (stream[i].address_edge >= offer_edge) begin
      behind = 1;
      expected = stream[i].index == REG_RUN_COUNT ? 32'(run + 1) : result_value(later, stream[i].index, entry);
    end else begin
      continue;
    end
    if (stream[i].value !== expected)
      fail($sformatf("%s: %s read %s is 0x%08h, expected 0x%08h of evaluation %0d", what, register_name(stream[i].index),
                     placement(stream[i].address_edge, offer_edge), stream[i].value, expected,
                     stream[i].address_edge < offer_edge ? run : run + 1));
  end
  check(ahead && behind, $sformatf("%s: the reads do not reach from before the offer to after it", what));

  last_ahead   = -1;
  first_behind = -1;
  foreach (stream[i])
    if (stream[i].answered && stream[i].index == REG_RUN_COUNT) begin
      if (stream[i].address_edge < offer_edge)
        last_ahead = offer_edge - stream[i].address_edge;
      else if (first_behind < 0)
        first_behind = stream[i].address_edge - offer_edge;
    end
  $display("NOTE %s: RUN_COUNT read the same across %0d checks before the offer and %0d after, and was read %0d core cycles before the offer and %0d after",
           what, held[0], held[1], last_ahead, first_behind);
endtask

task automatic test_result_reads();
  evaluation_t evaluations [RESULT_RUNS];
  int indices[$];
  longint predicted;
  longint first_edge;
  longint offer_edge;
  int offer_delay;
  int lane;
  string what;

  load_case("workload");
  void'(append_case("r1_tail"));
  for (int run = 0; run < RESULT_RUNS; run++) begin
    detect_from_case(run % 2, 1, 8'h00);
    check_value($sformatf("result reads: peaks of window %0d with a floor multiple of 0", run % 2), bench_peaks, 16);
    evaluations[run] = detected(RESULT_LANES[run % 2]);
    dsp.plans.push_back('{window: run % 2, start_delay: 3, gap_word: -1, gap_length: 0, extra_words: 0});
  end
  check(evaluations[0].floor != evaluations[1].floor, "result reads: the two windows have the same floor sum");

  power_up();
  ring.enumerate(8'd15);
  read_capability();
  tap.mode = READY_HIGH;
  program_run(8'((1 << RESULT_LANES[0]) | (1 << RESULT_LANES[1])), 1, 8'h00, 12'h218);
  write(REG_CONTROL, 1);

  // RUN 0
  // Its offer's distance from cap_req falling places the reads of later runs.
  wait_offers(1, 80000.0, "result reads run 0");
  offer_delay = int'(tap.offer_edges[0] - core.fall_edges[0]);
  check_value("result reads: lane of run 0", core.rise_lanes[0], RESULT_LANES[0]);
  check_detection(0, RESULT_LANES[0], 1, 0, "result reads run 0");

  // RUNS 1 TO 3
  for (int run = 1; run < RESULT_RUNS; run++) begin
    what = $sformatf("result reads run %0d", run);
    lane = RESULT_LANES[run % 2];
    wait_requests(run + 1, 80000.0, what);
    check_value({what, ": cap_lane"}, core.rise_lanes[run], lane);
    if (run == RESULT_RUNS - 1)
      write(REG_CONTROL, 0);
    write(REG_PEAK_SELECT, RESULT_ENTRIES[run - 1]);
    wait_falls(run + 1, 20000.0, what);

    predicted  = core.fall_edges[run] + offer_delay;
    first_edge = ring.cycle + longint'(real'(predicted - STREAM_LEAD - core.cycle) * core_edge_period / RING_PERIOD_NS)
                 + STREAM_SHIFT * (run - 1);
    indices.delete();
    indices.push_back(REG_STATUS);
    while (indices.size() < STREAM_READS)
      indices.push_back(STREAM_PATTERN[(indices.size() - 1) % 6]);
    read_stream(first_edge, indices);

    wait_offers(run + 1, 20000.0, what);
    offer_edge = tap.offer_edges[run];
    if (offer_edge != predicted)
      $display("NOTE %s: offer %0d core cycles after cap_req fell, %0d in run 0", what,
               offer_edge - core.fall_edges[run], offer_delay);

    // The first read shows that the reads start before detection.
    if (stream[0].answered) begin
      check_wait_phase(stream[0].value, what);
      check_value({what, ": phase at the first read"}, stream[0].value[7:5], PHASE_CORRELATE);
      check_value({what, ": lane at the first read"}, stream[0].value[4:2], lane);
    end
    check_stream(run, offer_edge, evaluations[run - 1], evaluations[run], RESULT_ENTRIES[run - 1], what);
  end

  wait_stopped(20000.0, "result reads");
  expect_register(REG_RUN_COUNT, RESULT_RUNS, "result reads: RUN_COUNT");
  check_detection((RESULT_RUNS - 1) % 2, RESULT_LANES[(RESULT_RUNS - 1) % 2], 1, 0, "result reads after the last run");
  $display("NOTE result reads: offer %0d core cycles after cap_req fell", offer_delay);
endtask

// STATUS IN THE CYCLE AFTER A TRANSFER
// Lane 5 runs alone with tap_ready low, so that each run after the first
// waits in phase 5 for the assignment of the run before it, which the bench
// takes at an edge of its choice. From that edge on no assignment waits, and
// STATUS must not show phase 5. A read of STATUS goes on a settled ring edge,
// and the transfer a chosen number of core cycles after its address byte. A
// search over that lead, one run at a time, finds the last transfer that the
// read sees and the first that it misses. The read then falls on the first
// cycle without the assignment, and it must show detection.
localparam int WAIT_LANE     = 5;
localparam int WAIT_GUESS    = 8;       // first lead tried, in core cycles after the address byte
localparam int WAIT_MAX_RUNS = 10;

// Polls STATUS until it shows phase 5, checking the meaning of phase 5 on every read.
task automatic wait_for_wait(input string what);
  logic [31:0] status;
  realtime limit;
  limit = $realtime + 80000.0;
  read(REG_STATUS, status);
  check_wait_phase(status, what);
  while (int'(status[7:5]) != PHASE_WAIT && $realtime < limit) begin
    #(200.0);
    read(REG_STATUS, status);
    check_wait_phase(status, what);
  end
  if (int'(status[7:5]) != PHASE_WAIT)
    fail($sformatf("%s: STATUS 0x%08h never showed phase 5", what, status));
endtask

task automatic test_status_phase();
  answer_t answer;
  logic [31:0] status;
  logic [31:0] filler;
  longint read_edge;
  longint address_edge;
  longint release_edge;
  longint start;
  bit seen_known;                     // a lead whose transfer the read sees
  bit missed_known;                   // a lead whose transfer the read misses
  int seen;
  int missed;
  int step;
  int lead;
  int run;
  string what;

  load_case("workload");
  power_up();
  ring.enumerate(8'd19);
  read_capability();
  tap.mode = READY_LOW;
  program_run(8'(1 << WAIT_LANE), 1, 8'h40, 12'h218);
  write(REG_CONTROL, 1);
  wait_offers(1, 80000.0, "status phase run 0");

  seen_known   = 0;
  missed_known = 0;
  seen   = 0;
  missed = 0;
  step   = 1;
  run    = 1;
  while (!(seen_known && missed_known && missed - seen == 1)) begin
    if (run == WAIT_MAX_RUNS) begin
      fail($sformatf("status phase: lead not found in %0d runs (seen at %0d, missed at %0d)", run, seen, missed));
      break;
    end
    what = $sformatf("status phase run %0d", run);
    wait_for_wait(what);

    // TRANSFER AGAINST THE READ
    if (!seen_known && !missed_known) begin
      lead = WAIT_GUESS;
    end else if (!missed_known) begin
      lead = seen + step;
      step *= 2;
    end else if (!seen_known) begin
      lead = missed - step;
      step *= 2;
    end else begin
      lead = (seen + missed) / 2;
    end
    read_edge    = settled_ring_edge(ring.cycle + 20);
    address_edge = core_edge_of(read_edge);
    release_edge = address_edge + lead;
    if (release_edge <= core.cycle + 4)
      fail($sformatf("%s: release edge %0d has passed", what, release_edge));
    tap.release_edge = release_edge;
    filler = $urandom;
    ring.post(CMD_READ, ring.node, 8'(REG_STATUS), filler, 1, read_edge - 2, start);
    ring.collect(start, CMD_READ, ring.node, 8'(REG_STATUS), filler, answer, status);
    check(answer == ANSWER_ACK, $sformatf("%s: STATUS read answered %s", what, answer.name()));
    wait_transfers(run, 2000.0, what);
    check_value({what, ": edge of the transfer"}, tap.transfers[run - 1].cycle, release_edge);

    // PHASE SEEN
    check_value({what, ": STATUS without phase and pending bit"}, status & 32'h0003_FF1D, 32'h0002_0101 | (WAIT_LANE << 2));
    if (status[1]) begin
      check_value($sformatf("%s: phase with the transfer %0d core cycles after the address byte still pending", what, lead),
                  status[7:5], PHASE_WAIT);
      if (seen_known && lead <= seen)
        fail($sformatf("%s: the read misses a transfer %0d core cycles after its address byte but saw one %0d after", what,
                       lead, seen));
      if (!missed_known || lead < missed)
        missed = lead;
      missed_known = 1;
    end else begin
      if (int'(status[7:5]) != PHASE_DETECT)
        fail($sformatf("%s: STATUS 0x%08h with the transfer %0d core cycles after its address byte shows phase %0d and no assignment pending, expected phase 3",
                       what, status, lead, status[7:5]));
      if (missed_known && lead >= missed)
        fail($sformatf("%s: the read sees a transfer %0d core cycles after its address byte but missed one %0d after", what,
                       lead, missed));
      if (!seen_known || lead > seen)
        seen = lead;
      seen_known = 1;
    end
    if (seen_known && missed_known && missed - seen == 1)
      write(REG_CONTROL, 0);
    run++;
  end

  tap.mode = READY_HIGH;
  wait_transfers(run, 80000.0, "status phase last run");
  wait_stopped(10000.0, "status phase");
  expect_register(REG_RUN_COUNT, run, "status phase: RUN_COUNT");
  $display("NOTE status phase: the last transfer that a STATUS read sees is %0d core cycles after its address byte, found in %0d runs",
           seen, run);
endtask

// DISPATCH
function automatic real watchdog_limit(input string name);
  case (name)
    "idle":        return 40000.0;
    "registers":   return 100000.0;
    "ring_reset":  return 100000.0;
    "r1":          return 300000.0;
    "extreme":     return 300000.0;
    "r4":          return 600000.0;
    "allocation":  return 900000.0;
    "clear_lane":      return 400000.0;
    "clear_two_lanes": return 600000.0;
    "clear_all_lanes": return 1100000.0;
    "clear_runs":      return 1400000.0;
    "clear_resets":    return 300000.0;
    "result_reads":    return 400000.0;
    "status_phase":    return 700000.0;
    default:       return 200000.0;
  endcase
endfunction

task automatic run_test(input string name);
  case (name)
    "workload":    test_workload();
    "idle":        test_idle();
    "r1":          test_r1();
    "extreme":     test_extreme();
    "registers":   test_registers();
    "r3":          test_r3();
    "r4":          test_r4();
    "allocation":  test_allocation();
    "ring_reset":  test_ring_reset();
    "core_reset":  test_core_reset();
    "rx_reset":    test_rx_reset();
    "resets":      test_resets();
    "clear_lane":      test_clear_lane();
    "clear_two_lanes": test_clear_two_lanes();
    "clear_all_lanes": test_clear_all_lanes();
    "clear_runs":      test_clear_runs();
    "clear_resets":    test_clear_resets();
    "result_reads":    test_result_reads();
    "status_phase":    test_status_phase();
    default:       fail({"unknown test ", name});
  endcase
endtask
