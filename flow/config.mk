export DESIGN_NAME     = medora_prp
export DESIGN_NICKNAME = medora_prp
export PLATFORM        = asap7

# SOURCES
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = flow/medora_prp_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# Mapped at the slow corner. The first threshold voltage named gives the flops and clock buffers.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ADDER_MAP_FILE  =
export SYNTH_MEMORY_MAX_BITS = 4096
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl

# TIMING CORNERS
# Repair sees the slow and the fast corner. The macro views exist at one corner only and join both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core outline on the site (0.054 um) and row (0.27 um) grid, fixed at RTL freeze from the first full pass.
export CORE_WIDTH_UM   ?= 255.80
export CORE_HEIGHT_UM  ?= 127.98
export DIE_MARGIN_UM   ?= 1.08
export CORE_AREA = $(DIE_MARGIN_UM) $(DIE_MARGIN_UM) \
                   $(shell awk 'BEGIN { print $(DIE_MARGIN_UM) + $(CORE_WIDTH_UM), $(DIE_MARGIN_UM) + $(CORE_HEIGHT_UM) }')
export DIE_AREA  = 0 0 \
                   $(shell awk 'BEGIN { print 2 * $(DIE_MARGIN_UM) + $(CORE_WIDTH_UM), 2 * $(DIE_MARGIN_UM) + $(CORE_HEIGHT_UM) }')

export FOOTPRINT_TCL     = flow/scripts/floorplan.tcl
export PIN_ORDER_FILE    = flow/pin_order.cfg
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# Keep-out around every macro, for the placer (halo) and for the rows (tapcell)
export MACRO_HALO_UM      = 1.5
export MACRO_ROWS_HALO_X  = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO_UM)
export MACRO_CHANNEL_UM   = 12.0
export CAPTURE_BAND_Y_UM  = 12.0
export BANK_WEST_X_UM     = 70.0

# Cells, taps and macros over the core after detailed placement. Repair, the clock tree and hold buffers add
# about five points on the way to the planned 46%.
export UTILIZATION_RANGE_PCT = 36 48

# POWER GRID
# The grid reaches M9, where the chip's bumps land. Signals stay on M2 to M7.
export PDN_TCL = flow/scripts/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = flow/scripts/test_port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = flow/scripts/supply_connect.tcl

# SCAN CHAINS
# Chains by domain, numbered in the order listed: core 0 to 15, rx 16, ring 17. No chain ends on a flop that
# takes one of the asynchronous inputs or a signal of another domain.
export SCAN_CHAINS            = core 16 rx 1 ring 1
export ASYNC_INPUTS           = rst_core_n rst_rx_n rst_ring_n

# ROUTING LAYERS
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# CLOCK TREE
# The root muxes are fixed at their clock pins and the gates at their sinks' centroid with the enable flop beside
# them. A gate whose sinks exceed the count or the span below is split into copies of equal sink counts with the
# same enables. clk_core runs from its mux through trunk repeaters to a distribution buffer at the core centre,
# which feeds four H taps, and each tap feeds the gates and the free-branch roots of its quadrant. The free branch
# is split like a gate, at its own span. Below every clk_core gate and free-branch root the clock scripts build a
# local tree of two levels, drivers beside the gate and leaf buffers at the centroids of sink clusters. The tree
# builder works only below the clk_rx and clk_ring gates and roots. Repair runs in the finish hook, after the flow
# SDC is read again with the tree built, so that port budgets follow the tree.
export PRE_CTS_TCL               = flow/scripts/clock_prepare.tcl
export POST_CTS_TCL              = flow/scripts/clock_finish.tcl
export CLOCK_TREE_SDC            = $(SDC_FILE)
export CLOCK_WIRE_LAYER          = M5
export CTS_BUF_LIST              = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE          = 20
export CTS_CLUSTER_DIAMETER      = 22
export CTS_BUF_DISTANCE          = 40
export CLOCK_DISTRIBUTION_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER        = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_SPAN_UM       = 95
export CLOCK_TAP_BUFFER          = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_SIZES           = BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_MUX_CELL            = AO22x2_ASAP7_75t_SL
export CLOCK_GATE_CELL           = ICGx3_ASAP7_75t_SL
export CLOCK_GATE_MAX_SINKS      = 400
export CLOCK_GATE_MAX_SPAN_UM    = 100
export CLOCK_FREE_MAX_SPAN_UM    = 70
export CLOCK_GATE_LATE_CELL      = ICGx5_ASAP7_75t_SL
export CLOCK_SCAN_BUFFER         = BUFx12_ASAP7_75t_SL
export CLOCK_SHIFT_HOLD_UNCERTAINTY_PS = 8
export CLOCK_TRUNK_LAYERS        = M6-M7
export CLOCK_LEAF_SLEW_PS        = 40
export CLOCK_LEAF_UPSIZE         = BUFx24_ASAP7_75t_SL
export CLOCK_SINK_MOVE_UM        = 40
export CLOCK_MACRO_BUFFER        = BUFx12_ASAP7_75t_SL
export CLOCK_LEAF_SINKS          = 20
export CLOCK_LEAF_SPAN_UM        = 20
export CLOCK_LEAF_BUFFER         = BUFx8_ASAP7_75t_SL
export CLOCK_LEAF_SIZES          = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                                   BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
# Local drivers keep one input capacitance (2.3 fF) at every size, so that sizing them does not move the gate outputs
export CLOCK_LOCAL_DRIVER        = BUFx24_ASAP7_75t_SL
export CLOCK_LOCAL_DRIVER_SIZES  = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_LOCAL_LEAVES        = 10
export CLOCK_LOCAL_SPAN_UM       = 60
export CLOCK_DELAY_BUFFER        = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS     = 25
export CLOCK_BALANCE_ROUNDS      = 8
export SKIP_CTS_REPAIR_TIMING    = 1

# cap_valid gates g_capture ahead of the reference pin of its own input delay, and a report from such an input
# can run without end, so the stage metrics are skipped.
export SKIP_REPORT_METRICS    = 1

# TIMING REPAIR
# Hold is repaired 10 ps beyond zero, because a block's hold can read 4 to 6 ps worse in the chip's flat timing.
# Setup is repaired 30 ps beyond zero before routing. On run r05 the endpoints that failed after detailed routing
# had lost 8 to 44 ps (median 22 ps) against their global-route slack.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 30

# The routed-database repair sets hold 3 ps beyond the block's margin in both modes, because it routes every
# signal net again afterwards (run r11 lost 0.5 ps in functional mode at FF there).
export ROUTE_HOLD_MARGIN      = 13

# FINISH
# The fakeregfile views have no layout.
export GDS_ALLOW_EMPTY        = fake.*

# Resistance of the M8 and M9 straps for the final report's drop analysis
export PRE_FINAL_REPORT_TCL   = flow/scripts/power_layer_rc.tcl
