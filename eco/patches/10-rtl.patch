diff -ruN a/rtl/medora_prp.sv b/rtl/medora_prp.sv
--- a/rtl/medora_prp.sv	2026-12-26 05:05:24.000015261 +0000
+++ b/rtl/medora_prp.sv	2026-12-26 05:06:05.692220899 +0000
@@ -91,6 +91,8 @@
   logic [7:0]   run_floor_multiple;
   logic [7:0]   run_margin;
   logic [3:0]   run_count_limit;
+  logic         run_clear;
+  logic [7:0]   group_clear_taken;
   logic         arm;
   logic         capture_request;
   logic [2:0]   capture_lane;
@@ -170,6 +172,7 @@
   logic [15:0][31:0] peak_magnitude;
   logic [3:0][31:0]  group_strength;
   logic         allocate_busy;
+  logic         allocate_store;
   logic [3:0]   lane_group_enable;
   logic [3:0][10:0] lane_group_start;
   logic [2:0]   group_select;
@@ -183,6 +186,7 @@
   logic [7:0]   windows;
   logic [7:0]   floor_multiple;
   logic [11:0]  hysteresis;
+  logic [7:0]   group_clear;
 
   // Register bridge
   logic         bridge_request_ring;
@@ -635,10 +639,13 @@
     .windows                 (windows),
     .floor_multiple          (floor_multiple),
     .hysteresis              (hysteresis),
+    .group_clear             (group_clear),
     .run_lane                (run_lane),
     .run_floor_multiple      (run_floor_multiple),
     .run_margin              (run_margin),
     .run_count_limit         (run_count_limit),
+    .run_clear               (run_clear),
+    .group_clear_taken       (group_clear_taken),
     .arm                     (arm),
     .armed                   (armed),
     .capture_done            (capture_done),
@@ -656,6 +663,7 @@
     .detect_busy             (detect_busy),
     .allocate_start          (allocate_start),
     .allocate_busy           (allocate_busy),
+    .allocate_store          (allocate_store),
     .offer                   (offer),
     .assignment_pending      (tap_valid),
     .bank_request            (bank_request),
@@ -717,9 +725,11 @@
     .core_reset        (core_reset),
     .start             (allocate_start),
     .busy              (allocate_busy),
+    .store             (allocate_store),
     .lane              (run_lane),
     .margin            (run_margin),
     .count_limit       (run_count_limit),
+    .clear             (run_clear),
     .peak_count        (peak_count),
     .peak_lag          (peak_lag),
     .peak_magnitude    (peak_magnitude),
@@ -757,15 +767,18 @@
     .floor_multiple     (floor_multiple),
     .hysteresis         (hysteresis),
     .group_select       (group_select),
+    .group_clear        (group_clear),
     .run_active         (run_active),
     .assignment_pending (tap_valid),
     .run_lane           (run_lane),
+    .run_clear          (run_clear),
     .phase              (phase),
     .windows_done       (windows_done),
     .rx_ready           (rx_ready),
     .run_done           (run_done),
     .capture_failed     (capture_failed),
     .saturated          (pass_saturated),
+    .group_clear_taken  (group_clear_taken),
     .floor_sum          (floor_sum),
     .peak_count         (peak_count),
     .peak_lane          (peak_lane),
diff -ruN a/rtl/prp_allocator.sv b/rtl/prp_allocator.sv
--- a/rtl/prp_allocator.sv	2026-12-26 05:05:24.000118245 +0000
+++ b/rtl/prp_allocator.sv	2026-12-26 05:06:05.692029361 +0000
@@ -7,9 +7,11 @@
   // Evaluation request
   input  logic              start,
   output logic              busy,
+  output logic              store,
   input  logic [2:0]        lane,
   input  logic [7:0]        margin,
   input  logic [3:0]        count_limit,
+  input  logic              clear,
 
   // Detector results
   input  logic [4:0]        peak_count,
@@ -265,10 +267,10 @@
         end
 
         STATE_LOAD: begin
-          work_enable_q <= state_enable_q[lane];
+          work_enable_q <= clear ? 4'd0 : state_enable_q[lane];
           work_start_q <= state_start_q[lane];
           work_pending_start_q <= state_pending_start_q[lane];
-          work_pending_count_q <= state_pending_count_q[lane];
+          work_pending_count_q <= clear ? '0 : state_pending_count_q[lane];
           touched_q <= 4'd0;
           peak_index_q <= 5'd0;
           required_count_q <= (count_limit == 4'd0) ? 4'd1 : count_limit;
@@ -344,6 +346,7 @@
   end
 
   assign busy = (state_q != STATE_IDLE);
+  assign store = (state_q == STATE_STORE);
 
   // Write back, with the pending count of every untouched group cleared
   logic [3:0][3:0] kept_count;
diff -ruN a/rtl/prp_csr.sv b/rtl/prp_csr.sv
--- a/rtl/prp_csr.sv	2026-12-26 05:05:24.000194740 +0000
+++ b/rtl/prp_csr.sv	2026-12-26 05:06:05.691722401 +0000
@@ -22,17 +22,20 @@
   output logic [7:0]         floor_multiple,
   output logic [11:0]        hysteresis,
   output logic [2:0]         group_select,
+  output logic [7:0]         group_clear,
 
   // Sequencer status and events
   input  logic               run_active,
   input  logic               assignment_pending,
   input  logic [2:0]         run_lane,
+  input  logic               run_clear,
   input  logic [2:0]         phase,
   input  logic [8:0]         windows_done,
   input  logic               rx_ready,
   input  logic               run_done,
   input  logic               capture_failed,
   input  logic               saturated,
+  input  logic [7:0]         group_clear_taken,
 
   // Detector results
   input  logic [41:0]        floor_sum,
@@ -273,12 +276,29 @@
     end
   end
 
+  // Group clear requests
+  // A request set by a write in the cycle that its lane's run starts stays
+  // set, so it waits for the next run of that lane.
+  logic [7:0] group_clear_q;
+  logic [7:0] group_clear_set;
+
+  assign group_clear_set = (register_write && access_address_q == ADDRESS_CONTROL) ? access_data_q[15:8] : 8'h00;
+
+  always_ff @(posedge clock) begin
+    if (core_reset) begin
+      group_clear_q <= 8'h00;
+    end else begin
+      group_clear_q <= (group_clear_q & ~group_clear_taken) | group_clear_set;
+    end
+  end
+
   assign run_enable = control_q;
   assign lane_enable = lane_enable_q;
   assign windows = windows_q;
   assign floor_multiple = floor_multiple_q;
   assign hysteresis = hysteresis_q;
   assign group_select = group_select_q;
+  assign group_clear = group_clear_q;
   assign bank_read_lag = bank_address_q;
 
   // READ SELECT
@@ -292,8 +312,10 @@
   logic [41:0] selected_floor_q;
   logic [7:0]  selected_peak_count_q;
   logic        peak_present;
+  logic [7:0]  clear_pending;
 
   assign peak_present = {1'b0, peak_select_q} < peak_count;
+  assign clear_pending = group_clear_q | ({7'h00, run_clear} << run_lane);
 
   always_ff @(posedge clock) begin
     if (access_state_q == ACCESS_DECODE) begin
@@ -316,7 +338,7 @@
       ADDRESS_WINDOWS: read_value = {24'h0, windows_q};
       ADDRESS_FLOOR_MULTIPLE: read_value = {24'h0, floor_multiple_q};
       ADDRESS_HYSTERESIS: read_value = {20'h0, hysteresis_q};
-      ADDRESS_STATUS: read_value = {14'h0, rx_ready, windows_done, phase, run_lane, assignment_pending, run_active};
+      ADDRESS_STATUS: read_value = {6'h0, clear_pending, rx_ready, windows_done, phase, run_lane, assignment_pending, run_active};
       ADDRESS_RUN_COUNT: read_value = run_count_q;
       ADDRESS_CAPTURE_FAILS: read_value = capture_fails_q;
       ADDRESS_EVENTS: read_value = {30'h0, events_q};
diff -ruN a/rtl/prp_sequencer.sv b/rtl/prp_sequencer.sv
--- a/rtl/prp_sequencer.sv	2026-12-26 05:05:24.000254920 +0000
+++ b/rtl/prp_sequencer.sv	2026-12-26 05:06:05.691937774 +0000
@@ -11,12 +11,15 @@
   input  logic [7:0]  windows,
   input  logic [7:0]  floor_multiple,
   input  logic [11:0] hysteresis,
+  input  logic [7:0]  group_clear,
 
   // Copies taken at run start
   output logic [2:0]  run_lane,
   output logic [7:0]  run_floor_multiple,
   output logic [7:0]  run_margin,
   output logic [3:0]  run_count_limit,
+  output logic        run_clear,
+  output logic [7:0]  group_clear_taken,
 
   // Capture handshake
   output logic        arm,
@@ -40,6 +43,7 @@
   input  logic        detect_busy,
   output logic        allocate_start,
   input  logic        allocate_busy,
+  input  logic        allocate_store,
   output logic        offer,
   input  logic        assignment_pending,
 
@@ -117,6 +121,7 @@
   logic [7:0]  run_floor_multiple_q;
   logic [7:0]  run_margin_q;
   logic [3:0]  run_count_limit_q;
+  logic        run_clear_q;
   logic        arm_q;
   logic        capture_request_q;
   logic        detect_start_q;
@@ -135,6 +140,7 @@
   logic [15:0] lane_enable_twice;
   logic [7:0]  lane_enable_rotated;
   logic [2:0]  lane_offset;
+  logic [2:0]  start_lane;
 
   assign lane_enable_twice = {lane_enable, lane_enable};
   assign lane_enable_rotated = lane_enable_twice[{1'b0, next_lane_q} +: 8];
@@ -148,6 +154,11 @@
     end
   end
 
+  assign start_lane = next_lane_q + lane_offset;
+
+  // The run start takes its lane's group clear request into the run copy
+  assign group_clear_taken = (state_q == STATE_START) ? (8'h01 << start_lane) : 8'h00;
+
   // CAPTURE CONDITIONS
   logic rx_idle;
   logic window_last;
@@ -172,6 +183,7 @@
       run_floor_multiple_q <= 8'd0;
       run_margin_q <= 8'd0;
       run_count_limit_q <= 4'd0;
+      run_clear_q <= 1'b0;
       arm_q <= 1'b0;
       capture_request_q <= 1'b0;
       detect_start_q <= 1'b0;
@@ -191,6 +203,11 @@
       capture_failed_q <= 1'b0;
       wait_count_q <= wait_count_q + 3'd1;
 
+      // The run copy falls with the allocator's store of the cleared groups
+      if (allocate_store) begin
+        run_clear_q <= 1'b0;
+      end
+
       case (state_q)
         STATE_IDLE: begin
           wait_count_q <= 3'd0;
@@ -224,6 +241,7 @@
           run_floor_multiple_q <= floor_multiple;
           run_margin_q <= hysteresis[7:0];
           run_count_limit_q <= hysteresis[11:8];
+          run_clear_q <= group_clear[start_lane];
           windows_done_q <= 9'd0;
           first_window_q <= 1'b1;
           state_q <= STATE_DRAIN;
@@ -412,6 +430,7 @@
   assign run_floor_multiple = run_floor_multiple_q;
   assign run_margin = run_margin_q;
   assign run_count_limit = run_count_limit_q;
+  assign run_clear = run_clear_q;
   assign arm = arm_q;
   assign capture_request = capture_request_q;
   assign capture_lane = capture_request_q ? run_lane_q : 3'd0;
