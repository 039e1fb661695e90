`timescale 1ns/1ps

module prp_core_monitor
  import prp_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cap_req,
  input  logic [2:0]  cap_lane,
  input  logic [47:0] tap_assign,
  input  logic [2:0]  tap_lane,
  input  logic        tap_valid,
  output logic        in_reset,
  output logic        settled              // the core reset has acted once
);

  localparam int DRAIN_CYCLES = 64;

  // EDGE COUNT AND RESET VIEW
  longint cycle       = 0;
  longint reset_exit  = 0;      // first edge out of the last core reset
  bit     sync_first  = 0;
  bit     sync_second = 0;
  bit     reset_acted = 0;

  // CAPTURE REQUEST RECORD
  logic [7:0] lane_mask  = 8'h00;   // lanes that may be requested, 0 for any
  longint     last_fall  = -1000;
  int         rises      = 0;
  int         falls      = 0;
  longint     rise_edges[$];
  int         rise_lanes[$];
  longint     fall_edges[$];
  realtime    rise_times[$];
  realtime    fall_times[$];
  bit         request    = 0;
  logic [2:0] lane       = 0;

  initial begin
    in_reset = 0;
    settled  = 0;
  end

  always @(posedge clk_core) begin
    cycle++;
    in_reset    = sync_second;
    sync_second = sync_first;
    sync_first  = !rst_core_n;
    if (in_reset) begin
      reset_acted = 1;
      settled     = 1;
      reset_exit  = cycle + 1;
    end
  end

  // Outputs are judged at the falling edge, as driven from the last rising edge.
  always @(negedge clk_core) begin
    if (reset_acted) begin
      if (in_reset) begin
        if (cap_req !== 1'b0 || cap_lane !== 3'd0 || tap_valid !== 1'b0 || tap_lane !== 3'd0 || tap_assign !== 48'd0)
          fail($sformatf("core outputs not low in core reset: cap_req %b cap_lane %0d tap_valid %b tap_lane %0d tap_assign 0x%0h",
                         cap_req, cap_lane, tap_valid, tap_lane, tap_assign));
        request = 0;
      end else begin
        if ($isunknown({cap_req, cap_lane, tap_valid, tap_lane, tap_assign}))
          fail("a core output is unknown after reset");
        if (cap_req && !request) begin
          if (cycle - last_fall < DRAIN_CYCLES)
            fail($sformatf("cap_req rose %0d core cycles after it fell", cycle - last_fall));
          if (cycle - reset_exit < DRAIN_CYCLES)
            fail($sformatf("cap_req rose %0d core cycles after the core reset ended", cycle - reset_exit));
          if (lane_mask != 0 && !lane_mask[cap_lane])
            fail($sformatf("capture requested for lane %0d, which is not enabled", cap_lane));
          rises++;
          rise_edges.push_back(cycle);
          rise_lanes.push_back(int'(cap_lane));
          rise_times.push_back($realtime);
        end
        if (!cap_req && request) begin
          falls++;
          last_fall = cycle;
          fall_edges.push_back(cycle);
          fall_times.push_back($realtime);
        end
        if (cap_req && request && cap_lane !== lane)
          fail($sformatf("cap_lane changed from %0d to %0d while cap_req is high", lane, cap_lane));
        request = cap_req;
        lane    = cap_lane;
      end
    end
  end

  // The drain rule also holds across a core reset, so a fall is taken at the
  // edge at which the reset clears the request.
  always @(negedge clk_core)
    if (reset_acted && in_reset)
      last_fall = cycle;

endmodule
