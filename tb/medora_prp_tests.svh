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
    default:       fail({"unknown test ", name});
  endcase
endtask
