// Accumulator banks with the read-modify-write of each pass's totals and two read ports.
module prp_accumulator #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic                       core_clock,
  input  logic [3:0]                 bank_clock,        // channel i clocks banks 2i and 2i+1
  input  logic                       core_reset,
  input  logic                       scan_enable,

  // Pass totals, held by the correlator until its next pass_done
  input  logic                       pass_done,
  input  logic [10:0]                pass_base,
  input  logic [22*LAG_COLUMNS-1:0]  totals,
  input  logic                       first_window,

  // Detector read port
  input  logic                       detector_request,
  input  logic [10:0]                detector_lag,
  output logic [31:0]                detector_data,
  output logic                       detector_valid,

  // Register bridge read port
  input  logic                       bridge_request,
  input  logic [10:0]                bridge_lag,
  output logic [31:0]                bridge_data,
  output logic                       bridge_valid,

  output logic                       accumulator_idle
);

  logic [10:0]  base_used;
  logic         update_read_q;
  logic         update_capture_q;
  logic         update_add_q;
  logic         update_write_q;
  logic         update_first_q;
  logic [7:0]   update_mask_q;
  logic [7:0]   lag_active;
  logic         busy;
  logic         detector_take;
  logic         bridge_take;
  logic         detector_stage1_q;
  logic         detector_stage2_q;
  logic [2:0]   detector_bank1_q;
  logic [2:0]   detector_bank2_q;
  logic         detector_valid_q;
  logic [31:0]  detector_data_q;
  logic         bridge_stage1_q;
  logic         bridge_stage2_q;
  logic [2:0]   bridge_bank1_q;
  logic [2:0]   bridge_bank2_q;
  logic         bridge_valid_q;
  logic [31:0]  bridge_data_q;
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [63:0]  bank_address;
  logic [255:0] bank_write_data;
  logic [31:0]  bank_read_data [8];

  // At 8 columns every pass base is a multiple of 8, so column c always lands in bank c
  if (LAG_COLUMNS == 8) begin : g_base_eight
    assign base_used = {pass_base[10:3], 3'b000};

    always @(posedge core_clock) begin
      if (!core_reset && pass_done) begin
        assert (pass_base[2:0] == 3'b000);
      end
    end
  end else begin : g_base_any
    assign base_used = pass_base;
  end

  // PORT ARBITRATION
  // The update owns the bank pins from its read to its write. A read request met there gets no strobe.
  assign busy = pass_done | update_read_q | update_capture_q | update_add_q;
  assign detector_take = detector_request & ~busy;
  assign bridge_take = bridge_request & ~busy & ~detector_request;

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]  column;
    logic        row_wrap;
    logic [8:0]  lag_row;
    logic [21:0] total;
    logic        read_now;
    logic        write_now;
    logic        detector_hit;
    logic        bridge_hit;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [31:0] write_data_q;

    // Lag base + column of this pass, or none when the column does not exist or the lag is above 2047
    assign column = 3'(b) - base_used[2:0];
    if (b == 7) begin : g_last_bank
      assign row_wrap = 1'b0;
    end else begin : g_wrap
      assign row_wrap = base_used[2:0] > 3'(b);
    end
    assign lag_row = {1'b0, base_used[10:3]} + {8'd0, row_wrap};
    assign lag_active[b] = ({1'b0, column} < 4'(LAG_COLUMNS)) & ~lag_row[8];
    assign read_now = pass_done & lag_active[b] & ~first_window;
    assign write_now = update_add_q & update_mask_q[b];
    assign detector_hit = detector_take & (detector_lag[2:0] == 3'(b));
    assign bridge_hit = bridge_take & (bridge_lag[2:0] == 3'(b));

    // Below 8 columns the column of each bank is registered with pass_done, and the selected total is registered
    // while the bank word is captured, so the add starts from a flop beside the bank and not from a shared select
    if (LAG_COLUMNS == 8) begin : g_total_direct
      assign total = totals[22*b +: 22];
    end else begin : g_total_select
      logic [2:0]  column_q;
      logic [21:0] total_q;

      always_ff @(posedge core_clock) begin
        if (pass_done) begin
          column_q <= column;
        end
      end

      always_ff @(posedge bank_clock[b/2]) begin
        if (update_capture_q) begin
          total_q <= totals[22*column_q +: 22];
        end
      end

      assign total = total_q;
    end

    always_ff @(posedge bank_clock[b/2]) begin
      if (core_reset) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= read_now | write_now | detector_hit | bridge_hit;
        write_q <= write_now;
      end
      if (pass_done) begin
        address_q <= lag_row[7:0];
      end else if (detector_hit) begin
        address_q <= detector_lag[10:3];
      end else if (bridge_hit) begin
        address_q <= bridge_lag[10:3];
      end

      // The bank word is registered before the add, so that the add starts from a flop and not from the macro
      if (update_capture_q) begin
        write_data_q <= update_first_q ? 32'd0 : bank_read_data[b];
      end else begin
        write_data_q <= write_data_q + {{10{total[21]}}, total};
      end
    end

    assign bank_enable[b] = enable_q;

    // Macros take no write during scan shift
    assign bank_write[b] = write_q & ~scan_enable;
    assign bank_address[8*b +: 8] = address_q;
    assign bank_write_data[32*b +: 32] = write_data_q;
  end

  // BANK MACROS
  prp_ram_256x32 u_bank0 (
    .clk     (bank_clock[0]),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_address[7:0]),
    .wd_in   (bank_write_data[31:0]),
    .rd_out  (bank_read_data[0])
  );

  prp_ram_256x32 u_bank1 (
    .clk     (bank_clock[0]),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_address[15:8]),
    .wd_in   (bank_write_data[63:32]),
    .rd_out  (bank_read_data[1])
  );

  prp_ram_256x32 u_bank2 (
    .clk     (bank_clock[1]),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_address[23:16]),
    .wd_in   (bank_write_data[95:64]),
    .rd_out  (bank_read_data[2])
  );

  prp_ram_256x32 u_bank3 (
    .clk     (bank_clock[1]),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_address[31:24]),
    .wd_in   (bank_write_data[127:96]),
    .rd_out  (bank_read_data[3])
  );

  prp_ram_256x32 u_bank4 (
    .clk     (bank_clock[2]),
    .ce_in   (bank_enable[4]),
    .we_in   (bank_write[4]),
    .addr_in (bank_address[39:32]),
    .wd_in   (bank_write_data[159:128]),
    .rd_out  (bank_read_data[4])
  );

  prp_ram_256x32 u_bank5 (
    .clk     (bank_clock[2]),
    .ce_in   (bank_enable[5]),
    .we_in   (bank_write[5]),
    .addr_in (bank_address[47:40]),
    .wd_in   (bank_write_data[191:160]),
    .rd_out  (bank_read_data[5])
  );

  prp_ram_256x32 u_bank6 (
    .clk     (bank_clock[3]),
    .ce_in   (bank_enable[6]),
    .we_in   (bank_write[6]),
    .addr_in (bank_address[55:48]),
    .wd_in   (bank_write_data[223:192]),
    .rd_out  (bank_read_data[6])
  );

  prp_ram_256x32 u_bank7 (
    .clk     (bank_clock[3]),
    .ce_in   (bank_enable[7]),
    .we_in   (bank_write[7]),
    .addr_in (bank_address[63:56]),
    .wd_in   (bank_write_data[255:224]),
    .rd_out  (bank_read_data[7])
  );

  // UPDATE SEQUENCE
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      update_read_q <= 1'b0;
      update_capture_q <= 1'b0;
      update_add_q <= 1'b0;
      update_write_q <= 1'b0;
    end else begin
      update_read_q <= pass_done;
      update_capture_q <= update_read_q;
      update_add_q <= update_capture_q;
      update_write_q <= update_add_q;
    end
    if (pass_done) begin
      update_first_q <= first_window;
      update_mask_q <= lag_active;
    end
  end

  // READ PORTS
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      detector_stage1_q <= 1'b0;
      detector_stage2_q <= 1'b0;
      detector_valid_q <= 1'b0;
      bridge_stage1_q <= 1'b0;
      bridge_stage2_q <= 1'b0;
      bridge_valid_q <= 1'b0;
    end else begin
      detector_stage1_q <= detector_take;
      detector_stage2_q <= detector_stage1_q;
      detector_valid_q <= detector_stage2_q;
      bridge_stage1_q <= bridge_take;
      bridge_stage2_q <= bridge_stage1_q;
      bridge_valid_q <= bridge_stage2_q;
    end
    detector_bank1_q <= detector_lag[2:0];
    detector_bank2_q <= detector_bank1_q;
    bridge_bank1_q <= bridge_lag[2:0];
    bridge_bank2_q <= bridge_bank1_q;
    if (detector_stage2_q) begin
      detector_data_q <= bank_read_data[detector_bank2_q];
    end
    if (bridge_stage2_q) begin
      bridge_data_q <= bank_read_data[bridge_bank2_q];
    end
  end

  assign detector_data = detector_data_q;
  assign detector_valid = detector_valid_q;
  assign bridge_data = bridge_data_q;
  assign bridge_valid = bridge_valid_q;
  assign accumulator_idle = ~(pass_done | update_read_q | update_capture_q | update_add_q | update_write_q | detector_stage1_q | detector_stage2_q | bridge_stage1_q | bridge_stage2_q);

endmodule
