// Control and status registers with the core side of the ring register bridge.
module prp_csr #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic               clock,
  input  logic               core_reset,

  // Register bridge, core side
  input  logic               bridge_request,        // synchronized
  input  logic [4:0]         bridge_address,
  input  logic [31:0]        bridge_write_data,
  input  logic               bridge_write,
  output logic               bridge_acknowledge,
  output logic [31:0]        bridge_read_data,
  output logic               bridge_read_error,
  output logic               core_ready,

  // Configuration
  output logic               run_enable,
  output logic [7:0]         lane_enable,
  output logic [7:0]         windows,
  output logic [7:0]         floor_multiple,
  output logic [11:0]        hysteresis,
  output logic [2:0]         group_select,

  // Sequencer status and events
  input  logic               run_active,
  input  logic               assignment_pending,
  input  logic [2:0]         run_lane,
  input  logic [2:0]         phase,
  input  logic [8:0]         windows_done,
  input  logic               rx_ready,
  input  logic               run_done,
  input  logic               capture_failed,
  input  logic               saturated,

  // Detector results
  input  logic [41:0]        floor_sum,
  input  logic [4:0]         peak_count,
  input  logic [2:0]         peak_lane,
  input  logic [15:0][10:0]  peak_lag,
  input  logic [15:0][31:0]  peak_magnitude,

  // Allocator state of the selected lane
  input  logic [3:0]         view_enable,
  input  logic [3:0][10:0]   view_start,
  input  logic [3:0][3:0]    view_count,

  // Bank reads, opened by the sequencer
  output logic               bank_request,
  input  logic               bank_grant,
  input  logic               bank_deny,
  output logic               bank_read_request,
  output logic [10:0]        bank_read_lag,
  input  logic [31:0]        bank_read_data,
  input  logic               bank_read_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h5052_0001;
  localparam logic [3:0]  LANES = 4'd8;
  localparam logic [3:0]  GROUPS = 4'd4;
  localparam logic [11:0] LAGS = 12'd2048;
  localparam logic [3:0]  COLUMNS = LAG_COLUMNS[3:0];

  localparam logic [4:0] ADDRESS_ID = 5'd0;
  localparam logic [4:0] ADDRESS_CAPABILITY = 5'd1;
  localparam logic [4:0] ADDRESS_CONTROL = 5'd2;
  localparam logic [4:0] ADDRESS_LANE_ENABLE = 5'd3;
  localparam logic [4:0] ADDRESS_WINDOWS = 5'd4;
  localparam logic [4:0] ADDRESS_FLOOR_MULTIPLE = 5'd5;
  localparam logic [4:0] ADDRESS_HYSTERESIS = 5'd6;
  localparam logic [4:0] ADDRESS_STATUS = 5'd7;
  localparam logic [4:0] ADDRESS_RUN_COUNT = 5'd8;
  localparam logic [4:0] ADDRESS_CAPTURE_FAILS = 5'd9;
  localparam logic [4:0] ADDRESS_EVENTS = 5'd10;
  localparam logic [4:0] ADDRESS_FLOOR_SUM_LO = 5'd11;
  localparam logic [4:0] ADDRESS_FLOOR_SUM_HI = 5'd12;
  localparam logic [4:0] ADDRESS_PEAK_COUNT = 5'd13;
  localparam logic [4:0] ADDRESS_PEAK_SELECT = 5'd14;
  localparam logic [4:0] ADDRESS_PEAK_LAG = 5'd15;
  localparam logic [4:0] ADDRESS_PEAK_MAG = 5'd16;
  localparam logic [4:0] ADDRESS_BANK_ADDR = 5'd17;
  localparam logic [4:0] ADDRESS_BANK_DATA = 5'd18;
  localparam logic [4:0] ADDRESS_GROUP_SELECT = 5'd19;
  localparam logic [4:0] ADDRESS_GROUP_LAGS_LO = 5'd20;
  localparam logic [4:0] ADDRESS_GROUP_LAGS_HI = 5'd21;
  localparam logic [4:0] ADDRESS_GROUP_STATE = 5'd22;
  localparam logic [4:0] ADDRESS_SCRATCH = 5'd23;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SELECT,
    ACCESS_BANK_OPEN,
    ACCESS_BANK_WAIT,
    ACCESS_DONE
  } access_state_t;

  // BRIDGE ACCESS CONTROL
  access_state_t access_state_q;
  logic [4:0]    access_address_q;
  logic [31:0]   access_data_q;
  logic          access_write_q;
  logic          acknowledge_q;
  logic          core_ready_q;
  logic          bank_request_q;
  logic          bank_read_request_q;
  logic          register_write;
  logic          read_load;

  // Held read data and its error flag have no reset. A core reset during a
  // read leaves them as they were, and no acknowledge goes out without a load.
  logic [31:0]   read_data_q;
  logic          read_error_q;
  logic [31:0]   read_value;

  assign register_write = (access_state_q == ACCESS_DECODE) && access_write_q;
  assign read_load = (access_state_q == ACCESS_SELECT);

  always_ff @(posedge clock) begin
    if (core_reset) begin
      access_state_q <= ACCESS_IDLE;
      access_address_q <= 5'd0;
      access_data_q <= 32'h0;
      access_write_q <= 1'b0;
      acknowledge_q <= 1'b0;
      bank_request_q <= 1'b0;
      bank_read_request_q <= 1'b0;
    end else begin
      bank_read_request_q <= 1'b0;
      case (access_state_q)
        ACCESS_IDLE: begin
          if (bridge_request) begin
            access_address_q <= bridge_address;
            access_data_q <= bridge_write_data;
            access_write_q <= bridge_write;
            access_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (access_write_q) begin
            acknowledge_q <= 1'b1;
            access_state_q <= ACCESS_DONE;
          end else if (access_address_q == ADDRESS_BANK_DATA) begin
            bank_request_q <= 1'b1;
            access_state_q <= ACCESS_BANK_OPEN;
          end else begin
            access_state_q <= ACCESS_SELECT;
          end
        end
        ACCESS_SELECT: begin
          acknowledge_q <= 1'b1;
          access_state_q <= ACCESS_DONE;
        end
        ACCESS_BANK_OPEN: begin
          if (bank_deny) begin
            bank_request_q <= 1'b0;
            acknowledge_q <= 1'b1;
            access_state_q <= ACCESS_DONE;
          end else if (bank_grant) begin
            bank_read_request_q <= 1'b1;
            access_state_q <= ACCESS_BANK_WAIT;
          end
        end
        ACCESS_BANK_WAIT: begin
          if (bank_read_valid) begin
            bank_request_q <= 1'b0;
            acknowledge_q <= 1'b1;
            access_state_q <= ACCESS_DONE;
          end
        end
        default: begin
          if (!bridge_request) begin
            acknowledge_q <= 1'b0;
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset) begin
      if (read_load) begin
        read_data_q <= read_value;
        read_error_q <= 1'b0;
      end else if (access_state_q == ACCESS_BANK_OPEN && bank_deny) begin
        read_error_q <= 1'b1;
      end else if (access_state_q == ACCESS_BANK_WAIT && bank_read_valid) begin
        read_data_q <= bank_read_data;
        read_error_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  assign bridge_acknowledge = acknowledge_q;
  assign bridge_read_data = read_data_q;
  assign bridge_read_error = read_error_q;
  assign core_ready = core_ready_q;
  assign bank_request = bank_request_q;
  assign bank_read_request = bank_read_request_q;

  // REGISTERS
  logic        control_q;
  logic [7:0]  lane_enable_q;
  logic [7:0]  windows_q;
  logic [7:0]  floor_multiple_q;
  logic [11:0] hysteresis_q;
  logic [31:0] run_count_q;
  logic [31:0] capture_fails_q;
  logic [1:0]  events_q;
  logic [3:0]  peak_select_q;
  logic [10:0] bank_address_q;
  logic [2:0]  group_select_q;
  logic [31:0] scratch_q;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      control_q <= 1'b0;
      lane_enable_q <= 8'h00;
      windows_q <= 8'h00;
      floor_multiple_q <= 8'h40;
      hysteresis_q <= 12'h218;
      peak_select_q <= 4'h0;
      bank_address_q <= 11'h000;
      group_select_q <= 3'h0;
      scratch_q <= 32'h0;
    end else if (register_write) begin
      case (access_address_q)
        ADDRESS_CONTROL: control_q <= access_data_q[0];
        ADDRESS_LANE_ENABLE: lane_enable_q <= access_data_q[7:0];
        ADDRESS_WINDOWS: windows_q <= access_data_q[7:0];
        ADDRESS_FLOOR_MULTIPLE: floor_multiple_q <= access_data_q[7:0];
        ADDRESS_HYSTERESIS: hysteresis_q <= access_data_q[11:0];
        ADDRESS_PEAK_SELECT: peak_select_q <= access_data_q[3:0];
        ADDRESS_BANK_ADDR: bank_address_q <= access_data_q[10:0];
        ADDRESS_GROUP_SELECT: group_select_q <= access_data_q[2:0];
        ADDRESS_SCRATCH: scratch_q <= access_data_q;
        default: begin
        end
      endcase
    end
  end

  // Counters and events
  // A new event wins over a clear written in the same cycle.
  logic [1:0] events_clear;

  assign events_clear = (register_write && access_address_q == ADDRESS_EVENTS) ? access_data_q[1:0] : 2'b00;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      run_count_q <= 32'h0;
      capture_fails_q <= 32'h0;
      events_q <= 2'b00;
    end else begin
      if (run_done) begin
        run_count_q <= run_count_q + 32'd1;
      end
      if (capture_failed) begin
        capture_fails_q <= capture_fails_q + 32'd1;
      end
      events_q[0] <= (events_q[0] && !events_clear[0]) || saturated;
      events_q[1] <= (events_q[1] && !events_clear[1]) || capture_failed;
    end
  end

  assign run_enable = control_q;
  assign lane_enable = lane_enable_q;
  assign windows = windows_q;
  assign floor_multiple = floor_multiple_q;
  assign hysteresis = hysteresis_q;
  assign group_select = group_select_q;
  assign bank_read_lag = bank_address_q;

  // READ SELECT
  // The peak and group views are taken one cycle ahead of the read mux, so
  // the wide selects from the detector and the allocator end in a register.
  logic [10:0] selected_lag_q;
  logic [31:0] selected_magnitude_q;
  logic [3:0]  selected_enable_q;
  logic [3:0][10:0] selected_start_q;
  logic [3:0][3:0]  selected_count_q;
  logic [41:0] selected_floor_q;
  logic [7:0]  selected_peak_count_q;
  logic        peak_present;

  assign peak_present = {1'b0, peak_select_q} < peak_count;

  always_ff @(posedge clock) begin
    if (access_state_q == ACCESS_DECODE) begin
      selected_lag_q <= peak_present ? peak_lag[peak_select_q] : 11'h000;
      selected_magnitude_q <= peak_present ? peak_magnitude[peak_select_q] : 32'h0;
      selected_enable_q <= view_enable;
      selected_start_q <= view_start;
      selected_count_q <= view_count;
      selected_floor_q <= floor_sum;
      selected_peak_count_q <= {peak_lane, peak_count};
    end
  end

  always_comb begin
    case (access_address_q)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CAPABILITY: read_value = {8'h00, LAGS, GROUPS, LANES, COLUMNS};
      ADDRESS_CONTROL: read_value = {31'h0, control_q};
      ADDRESS_LANE_ENABLE: read_value = {24'h0, lane_enable_q};
      ADDRESS_WINDOWS: read_value = {24'h0, windows_q};
      ADDRESS_FLOOR_MULTIPLE: read_value = {24'h0, floor_multiple_q};
      ADDRESS_HYSTERESIS: read_value = {20'h0, hysteresis_q};
      ADDRESS_STATUS: read_value = {14'h0, rx_ready, windows_done, phase, run_lane, assignment_pending, run_active};
      ADDRESS_RUN_COUNT: read_value = run_count_q;
      ADDRESS_CAPTURE_FAILS: read_value = capture_fails_q;
      ADDRESS_EVENTS: read_value = {30'h0, events_q};
      ADDRESS_FLOOR_SUM_LO: read_value = selected_floor_q[31:0];
      ADDRESS_FLOOR_SUM_HI: read_value = {22'h0, selected_floor_q[41:32]};
      ADDRESS_PEAK_COUNT: read_value = {21'h0, selected_peak_count_q[7:5], 3'h0, selected_peak_count_q[4:0]};
      ADDRESS_PEAK_SELECT: read_value = {28'h0, peak_select_q};
      ADDRESS_PEAK_LAG: read_value = {21'h0, selected_lag_q};
      ADDRESS_PEAK_MAG: read_value = selected_magnitude_q;
      ADDRESS_BANK_ADDR: read_value = {21'h0, bank_address_q};
      ADDRESS_GROUP_SELECT: read_value = {29'h0, group_select_q};
      ADDRESS_GROUP_LAGS_LO: read_value = {5'h0, selected_start_q[1], 5'h0, selected_start_q[0]};
      ADDRESS_GROUP_LAGS_HI: read_value = {5'h0, selected_start_q[3], 5'h0, selected_start_q[2]};
      ADDRESS_GROUP_STATE: read_value = {12'h0, selected_count_q, selected_enable_q};
      ADDRESS_SCRATCH: read_value = scratch_q;
      default: read_value = 32'h0;
    endcase
  end

endmodule
