// Ring node with fixed-latency forwarding, packet decode and the ring side of the register bridge.
module prp_ring_node (
  input  logic        ring_clock,
  input  logic        ring_gated_clock,
  input  logic        ring_reset,

  // Ring pins
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Enable of g_ring
  output logic        gate_enable,

  // Register bridge, ring side
  output logic        bridge_request,
  output logic [4:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  output logic        bridge_write,
  input  logic        bridge_acknowledge,   // synchronized
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_read_error,
  input  logic        core_ready            // synchronized
);

  localparam int          DELAY_STAGES = 11;
  localparam logic [7:0]  COMMAND_ENUMERATE = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE = 8'h02;
  localparam logic [7:0]  COMMAND_READ = 8'h03;
  localparam logic [4:0]  REGISTER_COUNT = 5'd24;

  typedef enum logic [1:0] {
    KIND_ENUMERATE,
    KIND_READ,
    KIND_WRITE
  } packet_kind_t;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_RELEASE
  } bridge_state_t;

  // INPUT PORT REGISTERS
  // The input register samples in reset as well, so that a packet whose first
  // byte arrives at the first edge out of reset is taken.
  logic [7:0] in_data_q;
  logic       in_frame_q;
  logic       frame_low_seen_q;

  always_ff @(posedge ring_clock) begin
    in_data_q <= ring_in_data;
    in_frame_q <= ring_in_frame;
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      frame_low_seen_q <= 1'b0;
    end else begin
      frame_low_seen_q <= !in_frame_q;
    end
  end

  // FRAME TRACKING AT THE INPUT
  logic       in_packet_q;                  // frame whose start was seen
  logic [2:0] in_position_q;                // position of the last byte taken
  logic [3:0] in_sequence_q;                // number of the current frame, modulo 16
  logic [7:0] command_q;
  logic [7:0] number_q;
  logic       matched_q;
  logic [5:0] address_q;
  logic [31:0] write_data_q;

  logic       frame_start;
  logic       frame_continue;
  logic       byte_taken;
  logic [2:0] in_position;
  logic       frame_end;
  logic       packet_complete;

  assign frame_start = in_frame_q && frame_low_seen_q;
  assign frame_continue = in_frame_q && !frame_low_seen_q && in_packet_q;
  assign byte_taken = frame_start || frame_continue;
  assign frame_end = !in_frame_q && in_packet_q;
  assign packet_complete = frame_end && (in_position_q == 3'd6);

  always_comb begin
    if (frame_start) begin
      in_position = 3'd0;
    end else if (in_position_q == 3'd7) begin
      in_position = 3'd7;
    end else begin
      in_position = in_position_q + 3'd1;
    end
  end

  // NODE NUMBER
  logic [7:0] node_number_q;
  logic       enumerated_q;

  // BRIDGE STATE
  bridge_state_t bridge_state_q;
  logic          access_live_q;
  logic          bridge_idle;
  logic          read_launch;
  logic          write_launch;
  logic          address_mapped;
  logic          written_address_mapped;

  // The bridge stays busy until a read's address byte has left with its answer.
  // A stale acknowledge from an access cut short by a ring reset also counts as busy.
  assign bridge_idle = (bridge_state_q == BRIDGE_IDLE) && !bridge_acknowledge && !access_live_q;
  assign address_mapped = !in_data_q[5] && (in_data_q[4:0] < REGISTER_COUNT);
  assign written_address_mapped = !address_q[5] && (address_q[4:0] < REGISTER_COUNT);

  assign read_launch = byte_taken && (in_position == 3'd2) && (command_q == COMMAND_READ) && matched_q
                       && address_mapped && core_ready && bridge_idle;
  assign write_launch = packet_complete && (command_q == COMMAND_WRITE) && matched_q
                        && written_address_mapped && core_ready && bridge_idle;

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      in_packet_q <= 1'b0;
      in_position_q <= 3'd0;
      in_sequence_q <= 4'hF;
      command_q <= 8'h00;
      number_q <= 8'h00;
      matched_q <= 1'b0;
      address_q <= 6'h00;
      write_data_q <= 32'h0;
    end else begin
      in_packet_q <= byte_taken;
      if (byte_taken) begin
        in_position_q <= in_position;
      end
      if (frame_start) begin
        in_sequence_q <= in_sequence_q + 4'd1;
        command_q <= in_data_q;
      end
      if (byte_taken && in_position == 3'd1) begin
        number_q <= in_data_q;
        matched_q <= enumerated_q && (in_data_q == node_number_q);
      end
      if (byte_taken && in_position == 3'd2) begin
        address_q <= in_data_q[5:0];
      end
      if (byte_taken && in_position >= 3'd3 && in_position <= 3'd6) begin
        write_data_q <= {in_data_q, write_data_q[31:8]};
      end
    end
  end

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      node_number_q <= 8'h00;
      enumerated_q <= 1'b0;
    end else if (packet_complete && command_q == COMMAND_ENUMERATE) begin
      node_number_q <= number_q;
      enumerated_q <= 1'b1;
    end
  end

  // DELAY LINE
  // Eleven stages between the two port registers give 12 cycles pin to pin.
  logic [DELAY_STAGES-1:0]      stage_frame_q;
  logic [DELAY_STAGES-1:0][7:0] stage_data_q;

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      stage_frame_q <= '0;
      stage_data_q <= '0;
    end else begin
      stage_frame_q <= {stage_frame_q[DELAY_STAGES-2:0], byte_taken};
      stage_data_q <= {stage_data_q[DELAY_STAGES-2:0], in_data_q};
    end
  end

  // PACKET CONTEXT
  // One complete packet at a time waits for its address byte to leave. The
  // next complete packet ends at least eight cycles later, after that byte left.
  logic         context_valid_q;
  logic [3:0]   context_sequence_q;
  packet_kind_t context_kind_q;
  logic         context_write_taken_q;
  logic         context_push;

  assign context_push = packet_complete
                        && ((command_q == COMMAND_ENUMERATE)
                            || (matched_q && (command_q == COMMAND_READ || command_q == COMMAND_WRITE)));

  // OUTPUT SIDE
  logic [7:0] exit_data;
  logic       exit_frame;
  logic       exit_start;
  logic [2:0] exit_position;
  logic [3:0] exit_sequence;
  logic       context_hit;
  logic       read_answered;
  logic [7:0] exit_byte;

  logic [7:0] out_data_q;
  logic       out_frame_q;
  logic [2:0] out_position_q;
  logic [3:0] out_sequence_q;
  logic       reply_replace_q;
  logic [31:0] reply_data_q;

  // Read access in flight
  logic [3:0]  access_sequence_q;
  logic        response_valid_q;
  logic        response_error_q;
  logic [31:0] response_data_q;

  assign exit_data = stage_data_q[DELAY_STAGES-1];
  assign exit_frame = stage_frame_q[DELAY_STAGES-1];
  assign exit_start = exit_frame && !out_frame_q;

  always_comb begin
    if (exit_start || !exit_frame) begin
      exit_position = 3'd0;
    end else if (out_position_q == 3'd7) begin
      exit_position = 3'd7;
    end else begin
      exit_position = out_position_q + 3'd1;
    end
  end

  assign exit_sequence = exit_start ? out_sequence_q + 4'd1 : out_sequence_q;
  assign context_hit = exit_frame && context_valid_q && (context_sequence_q == exit_sequence);
  assign read_answered = access_live_q && (access_sequence_q == exit_sequence) && response_valid_q
                         && !response_error_q;

  always_comb begin
    exit_byte = exit_data;
    if (context_hit && exit_position == 3'd1 && context_kind_q == KIND_ENUMERATE) begin
      exit_byte = exit_data + 8'd1;
    end
    if (context_hit && exit_position == 3'd2 && context_kind_q == KIND_READ) begin
      exit_byte = exit_data | (read_answered ? 8'h80 : 8'h40);
    end
    if (context_hit && exit_position == 3'd2 && context_kind_q == KIND_WRITE) begin
      exit_byte = exit_data | (context_write_taken_q ? 8'h80 : 8'h40);
    end
    if (reply_replace_q && exit_frame && exit_position >= 3'd3 && exit_position <= 3'd6) begin
      exit_byte = reply_data_q[7:0];
    end
    if (!exit_frame) begin
      exit_byte = 8'h00;
    end
  end

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      out_position_q <= 3'd0;
      out_sequence_q <= 4'hF;
      reply_replace_q <= 1'b0;
      reply_data_q <= 32'h0;
    end else begin
      out_position_q <= exit_position;
      out_sequence_q <= exit_sequence;
      if (context_hit && exit_position == 3'd2) begin
        reply_replace_q <= (context_kind_q == KIND_READ) && read_answered;
        reply_data_q <= response_data_q;
      end else if (reply_replace_q && exit_frame && exit_position >= 3'd3) begin
        reply_data_q <= {8'h00, reply_data_q[31:8]};
      end
      if (!exit_frame || exit_start) begin
        reply_replace_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      context_valid_q <= 1'b0;
      context_sequence_q <= 4'h0;
      context_kind_q <= KIND_ENUMERATE;
      context_write_taken_q <= 1'b0;
    end else if (context_push) begin
      context_valid_q <= 1'b1;
      context_sequence_q <= in_sequence_q;
      context_write_taken_q <= write_launch;
      if (command_q == COMMAND_ENUMERATE) begin
        context_kind_q <= KIND_ENUMERATE;
      end else if (command_q == COMMAND_READ) begin
        context_kind_q <= KIND_READ;
      end else begin
        context_kind_q <= KIND_WRITE;
      end
    end else if (context_hit && exit_position == 3'd2) begin
      context_valid_q <= 1'b0;
    end
  end

  // OUTPUT PORT REGISTERS
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      out_data_q <= 8'h00;
      out_frame_q <= 1'b0;
    end else begin
      out_data_q <= exit_byte;
      out_frame_q <= exit_frame;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  // BRIDGE
  // The held address and data are not reset. They change only when an access
  // starts, so the core never samples them while they move.
  logic        request_q;
  logic [4:0]  held_address_q;
  logic [31:0] held_write_data_q;
  logic        held_write_q;

  always_ff @(posedge ring_gated_clock) begin
    if (read_launch) begin
      held_address_q <= in_data_q[4:0];
      held_write_q <= 1'b0;
    end else if (write_launch) begin
      held_address_q <= address_q[4:0];
      held_write_data_q <= write_data_q;
      held_write_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      bridge_state_q <= BRIDGE_IDLE;
      request_q <= 1'b0;
    end else begin
      case (bridge_state_q)
        BRIDGE_IDLE: begin
          if (read_launch || write_launch) begin
            request_q <= 1'b1;
            bridge_state_q <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (bridge_acknowledge || !core_ready) begin
            request_q <= 1'b0;
            bridge_state_q <= BRIDGE_RELEASE;
          end
        end
        default: begin
          if (!bridge_acknowledge) begin
            bridge_state_q <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // A response is kept only for the read that is still waiting for its
  // address byte to leave. A later response is dropped.
  always_ff @(posedge ring_gated_clock) begin
    if (ring_reset) begin
      access_live_q <= 1'b0;
      access_sequence_q <= 4'h0;
      response_valid_q <= 1'b0;
      response_error_q <= 1'b0;
      response_data_q <= 32'h0;
    end else begin
      if (read_launch) begin
        access_live_q <= 1'b1;
        access_sequence_q <= in_sequence_q;
        response_valid_q <= 1'b0;
      end else if (exit_frame && exit_position == 3'd2 && access_sequence_q == exit_sequence) begin
        access_live_q <= 1'b0;
        response_valid_q <= 1'b0;
      end else if (bridge_state_q == BRIDGE_WAIT && bridge_acknowledge && access_live_q) begin
        response_valid_q <= 1'b1;
        response_error_q <= bridge_read_error;
        response_data_q <= bridge_read_data;
      end
    end
  end

  assign bridge_request = request_q;
  assign bridge_address = held_address_q;
  assign bridge_write_data = held_write_data_q;
  assign bridge_write = held_write_q;

  // GATE ENABLE
  assign gate_enable = ring_reset || in_frame_q || (|stage_frame_q) || (bridge_state_q != BRIDGE_IDLE);

endmodule
