`timescale 1ns/1ps

module prp_ring_driver
  import prp_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int LATENCY = 12;
  localparam int DEPTH   = 4096;

  // EDGE COUNT AND RESET VIEW
  longint cycle        = 0;      // last rising edge
  longint logged       = 0;      // last edge whose output is recorded
  longint last_clear   = -100;   // last edge at which the ring logic was in reset
  bit     sync_first   = 0;
  bit     sync_second  = 0;
  bit     in_reset     = 0;
  bit     reset_acted  = 0;

  // INPUT FRAME TRACKING
  bit         previous_frame = 0;
  bit         frame_ok       = 0;
  int         position       = 0;
  logic [7:0] command        = 0;

  logic [7:0] in_data_log     [DEPTH];
  bit         in_ok_log       [DEPTH];
  int         in_position_log [DEPTH];
  logic [7:0] in_command_log  [DEPTH];
  logic       out_frame_log   [DEPTH];
  logic [7:0] out_data_log    [DEPTH];

  // SENDER STATE
  longint last_frame_cycle = -100;
  int     gap              = 9;
  bit     idle_random      = 0;

  // NODE AS THE BENCH SEES IT
  logic [7:0] node     = 0;
  bit         numbered = 0;

  initial begin
    ring_in_frame = 0;
    ring_in_data  = 0;
    for (int i = 0; i < DEPTH; i++) begin
      in_data_log[i]     = 0;
      in_ok_log[i]       = 0;
      in_position_log[i] = 0;
      in_command_log[i]  = 0;
      out_frame_log[i]   = 0;
      out_data_log[i]    = 0;
    end
  end

  // The node's reset is modelled as a two-flop synchronizer, so the logic is
  // in reset from the third edge after the pin falls to the third edge after it rises.
  always @(posedge clk_ring) begin
    int slot;
    cycle++;
    in_reset    = sync_second;
    sync_second = sync_first;
    sync_first  = !rst_ring_n;
    if (in_reset) begin
      last_clear  = cycle;
      reset_acted = 1;
      frame_ok    = 0;
    end

    if (ring_in_frame) begin
      if (!previous_frame) begin
        frame_ok = !in_reset;
        position = 0;
        command  = ring_in_data;
      end else begin
        position++;
      end
    end
    previous_frame = ring_in_frame;

    slot = int'(cycle % DEPTH);
    in_data_log[slot]     = ring_in_data;
    in_ok_log[slot]       = ring_in_frame && frame_ok && !in_reset;
    in_position_log[slot] = position;
    in_command_log[slot]  = command;
  end

  // FORWARDING CHECK
  // Every output byte is compared with the input byte of 12 edges before. Only
  // the bytes that a node may answer in are left to the packet checks.
  always @(negedge clk_ring) begin
    longint sent;
    int slot;
    int old;
    bit expect_frame;
    bit may_change;
    bit low_bits_only;

    slot = int'(cycle % DEPTH);
    out_frame_log[slot] = ring_out_frame;
    out_data_log[slot]  = ring_out_data;
    logged = cycle;

    if (reset_acted) begin
      sent = cycle - LATENCY;
      old  = int'(sent % DEPTH);
      expect_frame = sent > 0 && in_ok_log[old] && last_clear < sent;
      if (in_reset) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
          fail($sformatf("ring output is frame %b data 0x%0h in ring reset", ring_out_frame, ring_out_data));
      end else if (ring_out_frame !== expect_frame) begin
        fail($sformatf("ring_out_frame is %b at ring edge %0d, expected %b (input edge %0d)",
                       ring_out_frame, cycle, expect_frame, sent));
      end else if (expect_frame) begin
        may_change    = (in_command_log[old] == CMD_ENUMERATE && in_position_log[old] == 1) ||
                        (in_command_log[old] == CMD_READ && in_position_log[old] >= 3 && in_position_log[old] <= 6);
        low_bits_only = (in_command_log[old] == CMD_WRITE || in_command_log[old] == CMD_READ) && in_position_log[old] == 2;
        if (low_bits_only && ring_out_data[5:0] !== in_data_log[old][5:0])
          fail($sformatf("address byte 0x%0h left as 0x%0h", in_data_log[old], ring_out_data));
        if (!may_change && !low_bits_only && ring_out_data !== in_data_log[old])
          fail($sformatf("byte %0d of a packet entered as 0x%0h and left as 0x%0h at ring edge %0d",
                         in_position_log[old], in_data_log[old], ring_out_data, cycle));
      end
    end
  end

  // SENDING
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk_ring);
      ring_in_frame = 0;
      ring_in_data  = idle_random ? 8'($urandom) : 8'h00;
    end
  endtask

  // Sends the bytes on consecutive edges, after at least `spacing` idle edges,
  // or with byte 0 at edge `at` when that is given.
  task automatic send(input logic [7:0] bytes[$], input int spacing, input longint at, output longint start);
    @(negedge clk_ring);
    while ((at > 0) ? (cycle + 1 < at) : (cycle - last_frame_cycle < spacing)) begin
      ring_in_frame = 0;
      ring_in_data  = idle_random ? 8'($urandom) : 8'h00;
      @(negedge clk_ring);
    end
    if (at > 0 && cycle + 1 != at)
      fail($sformatf("ring packet planned for edge %0d is late", at));
    start = cycle + 1;
    foreach (bytes[i]) begin
      if (i > 0)
        @(negedge clk_ring);
      ring_in_frame = 1;
      ring_in_data  = bytes[i];
    end
    last_frame_cycle = start + bytes.size() - 1;
    @(negedge clk_ring);
    ring_in_frame = 0;
    ring_in_data  = idle_random ? 8'($urandom) : 8'h00;
  endtask

  task automatic receive(input longint start, input int length, output logic [7:0] bytes[$]);
    bytes.delete();
    while (logged < start + LATENCY + length)
      @(negedge clk_ring);
    for (int i = 0; i < length; i++)
      bytes.push_back(out_data_log[int'((start + LATENCY + i) % DEPTH)]);
  endtask

  function automatic bit output_framed(input longint start, input int length);
    for (int i = 0; i < length; i++)
      if (out_frame_log[int'((start + LATENCY + i) % DEPTH)] !== 1'b1)
        return 0;
    return 1;
  endfunction

  // PACKETS
  function automatic void packet_bytes(input logic [7:0] command_code, input logic [7:0] number,
                                       input logic [7:0] address, input logic [31:0] data,
                                       output logic [7:0] bytes[$]);
    bytes = {command_code, number, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  task automatic post(input logic [7:0] command_code, input logic [7:0] number, input logic [7:0] address,
                      input logic [31:0] data, input int spacing, input longint at, output longint start);
    logic [7:0] bytes[$];
    packet_bytes(command_code, number, address, data, bytes);
    send(bytes, spacing, at, start);
  endtask

  // Reads back a packet sent with post() and classifies the answer. Bytes that
  // the node may not change are checked here as well as by the forwarding check.
  task automatic collect(input longint start, input logic [7:0] command_code, input logic [7:0] number,
                         input logic [7:0] address, input logic [31:0] data,
                         output answer_t answer, output logic [31:0] value);
    logic [7:0] bytes[$];
    logic [31:0] returned;
    receive(start, 7, bytes);
    returned = {bytes[6], bytes[5], bytes[4], bytes[3]};
    value    = returned;
    answer   = ANSWER_NONE;
    if (!output_framed(start, 7)) begin
      fail($sformatf("packet sent at ring edge %0d did not leave as seven framed bytes", start));
      return;
    end
    check(bytes[0] === command_code, $sformatf("command byte 0x%0h left as 0x%0h", command_code, bytes[0]));

    if (command_code == CMD_ENUMERATE) begin
      if (bytes[1] === number + 8'd1)
        answer = ANSWER_ACK;
      else
        check(bytes[1] === number, $sformatf("enumerate number 0x%0h left as 0x%0h", number, bytes[1]));
      check(bytes[2] === address && returned === data, "enumerate packet changed beyond byte 1");
      return;
    end

    check(bytes[1] === number, $sformatf("node byte 0x%0h left as 0x%0h", number, bytes[1]));
    if (command_code != CMD_READ && command_code != CMD_WRITE) begin
      check(bytes[2] === address && returned === data,
            $sformatf("packet with command 0x%0h was changed", command_code));
      return;
    end

    check(bytes[2][5:0] === address[5:0], $sformatf("address 0x%0h left as 0x%0h", address, bytes[2]));
    case (bytes[2][7:6] ^ address[7:6])
      2'b00: answer = ANSWER_NONE;
      2'b10: answer = ANSWER_ACK;
      2'b01: answer = ANSWER_ERROR;
      default: fail($sformatf("address byte 0x%0h has both answer bits", bytes[2]));
    endcase
    if (!(command_code == CMD_READ && answer == ANSWER_ACK))
      check(returned === data,
            $sformatf("data 0x%08h of a %s answered %s left as 0x%08h (address 0x%0h)",
                      data, command_code == CMD_READ ? "read" : "write", answer.name(), returned, address));
  endtask

  task automatic access(input logic [7:0] command_code, input logic [7:0] number, input logic [7:0] address,
                        input logic [31:0] data, output answer_t answer, output logic [31:0] value);
    longint start;
    post(command_code, number, address, data, gap, 0, start);
    collect(start, command_code, number, address, data, answer, value);
  endtask

  // REGISTER ACCESS
  task automatic read(input int index, output logic [31:0] value);
    answer_t answer;
    check(numbered, "register read before the node was enumerated");
    access(CMD_READ, node, 8'(index), $urandom, answer, value);
    if (answer != ANSWER_ACK)
      fail($sformatf("read of register %0d answered %s", index, answer.name()));
  endtask

  task automatic write(input int index, input logic [31:0] value);
    answer_t answer;
    logic [31:0] unused;
    check(numbered, "register write before the node was enumerated");
    access(CMD_WRITE, node, 8'(index), value, answer, unused);
    if (answer != ANSWER_ACK)
      fail($sformatf("write of register %0d answered %s", index, answer.name()));
  endtask

  task automatic expect_register(input int index, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read(index, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, index, value, expected, mask));
  endtask

  task automatic enumerate(input logic [7:0] number);
    answer_t answer;
    logic [31:0] unused;
    access(CMD_ENUMERATE, number, 8'h00, $urandom, answer, unused);
    if (answer != ANSWER_ACK)
      fail($sformatf("enumerate with number %0d left without the increment", number));
    node     = number;
    numbered = 1;
  endtask

endmodule
