`timescale 1ns/1ps

module prp_tap_controller
  import prp_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_in_reset,
  input  logic        core_settled,
  input  logic [47:0] tap_assign,
  input  logic [2:0]  tap_lane,
  input  logic        tap_valid,
  output logic        tap_ready
);

  typedef struct {
    logic [47:0] assign_value;
    logic [2:0]  lane;
    longint      cycle;
    realtime     time_ns;
  } transfer_t;

  // SETTINGS
  ready_t mode     = READY_HIGH;
  int    pulse_gap = 5;          // most low cycles between pulses

  // RECORD
  transfer_t transfers[$];
  int        offers      = 0;    // rises of tap_valid
  longint    cycle       = 0;

  bit          valid_before = 0;
  logic [50:0] data_before  = 0;
  bit          ready_at_edge = 0;
  int          pulse_wait   = 0;

  initial tap_ready = 0;

  function automatic bit next_ready();
    case (mode)
      READY_LOW:       return 0;
      READY_HIGH:      return 1;
      READY_RANDOM:    return 1'($urandom);
      READY_ALTERNATE: return !tap_ready;
      READY_PULSE: begin
        if (tap_ready) begin
          pulse_wait = 1 + int'($urandom % pulse_gap);
          return 0;
        end
        if (pulse_wait > 1) begin
          pulse_wait--;
          return 0;
        end
        return 1;
      end
      default:         return 0;
    endcase
  endfunction

  // VALID AND READY
  // A transfer happens at a rising edge with tap_valid and tap_ready both high,
  // outside core reset. The falling edge after it sees what that edge drove.
  always @(negedge clk_core) begin
    logic [50:0] data_now;
    cycle++;
    data_now = {tap_assign, tap_lane};
    if (core_in_reset || !core_settled) begin
      valid_before = 0;
    end else begin
      if (valid_before && ready_at_edge) begin
        transfers.push_back('{assign_value: data_before[50:3], lane: data_before[2:0],
                              cycle: cycle, time_ns: $realtime});
        if (tap_valid !== 1'b0)
          fail("tap_valid stayed high after the edge that transferred the assignment");
      end else if (valid_before) begin
        if (tap_valid !== 1'b1)
          fail("tap_valid fell without a transfer");
        else if (data_now !== data_before)
          fail($sformatf("tap_assign or tap_lane changed while waiting: 0x%0h/%0d became 0x%0h/%0d",
                         data_before[50:3], data_before[2:0], tap_assign, tap_lane));
      end
      if (tap_valid === 1'b1 && !valid_before)
        offers++;
      valid_before = tap_valid === 1'b1;
    end
    data_before   = data_now;
    tap_ready     = next_ready();
    ready_at_edge = tap_ready;
  end

endmodule
