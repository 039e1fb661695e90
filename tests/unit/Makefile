ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
THREADS ?= 4
COLUMNS := 6 7 8
SPACINGS := 0 1 2

UNITS := prp_capture prp_aligner prp_correlator prp_accumulator prp_regfile_128x64 prp_ram_256x32 prp_clock_gate prp_clock_mux prp_sync prp_reset_sync
RTL := $(addprefix $(ROOT)/rtl/,prp_csa_row.sv prp_correlator_slice.sv prp_correlator_column.sv prp_correlator.sv prp_aligner.sv prp_capture.sv prp_accumulator.sv prp_regfile_128x64.sv prp_ram_256x32.sv prp_clock_gate.sv prp_clock_mux.sv prp_sync.sv prp_reset_sync.sv)
MODELS := $(ROOT)/rtl/models/fakeregfile_128x64.sv $(ROOT)/rtl/models/fakeram7_256x32.sv
CELLS := $(wildcard $(ROOT)/tests/unit/cells/*.sv)
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VERILATOR_BENCH := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint elaborate datapath column capture reset clean

all: lint elaborate datapath column capture reset

# LINT
lint:
	@for columns in $(COLUMNS); do \
	  for unit in prp_aligner prp_correlator prp_accumulator; do \
	    verilator --lint-only -Wall -GLAG_COLUMNS=$$columns $(RTL) $(MODELS) -y $(ROOT)/tests/unit/cells --top-module $$unit || exit 1; \
	  done; \
	done
	@for unit in prp_capture prp_regfile_128x64 prp_ram_256x32 prp_clock_gate prp_clock_mux prp_sync prp_reset_sync; do \
	  verilator --lint-only -Wall $(RTL) $(MODELS) -y $(ROOT)/tests/unit/cells --top-module $$unit || exit 1; \
	done
	@echo "lint passed"

# ELABORATION IN YOSYS
# Kit cells and macros are black boxes read from the Liberty files.
elaborate:
	@mkdir -p $(BUILD)/lib
	@test -f $(BUILD)/lib/fakeram7_256x32.lib || cp $(LIBERTY)/fakeram7_256x32.lib $(LIBERTY)/fakeregfile_128x64.lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BUILD)/lib/
	@test -f $(BUILD)/lib/invbuf.lib || gunzip -c $(LIBERTY)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $(BUILD)/lib/invbuf.lib
	@test -f $(BUILD)/lib/ao.lib || gunzip -c $(LIBERTY)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz > $(BUILD)/lib/ao.lib
	@for unit in $(UNITS); do \
	  TMPDIR=/tmp yosys -q -l $(BUILD)/elaborate_$$unit.log -p "read_liberty -lib $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BUILD)/lib/invbuf.lib $(BUILD)/lib/ao.lib $(BUILD)/lib/fakeram7_256x32.lib $(BUILD)/lib/fakeregfile_128x64.lib; read_slang $(RTL) --top $$unit; hierarchy -check -top $$unit; proc; check -assert" > /dev/null || { echo "elaboration of $$unit failed"; exit 1; }; \
	done
	@echo "elaboration passed"

# DATAPATH BENCH
datapath:
	@for columns in $(COLUMNS); do \
	  mkdir -p $(BUILD)/datapath_$$columns; \
	  $(VERILATOR_BENCH) -GLAG_COLUMNS=$$columns --top-module datapath_tb -o datapath_tb -Mdir $(BUILD)/datapath_$$columns \
	    $(ROOT)/tests/unit/datapath_tb.sv $(RTL) $(MODELS) $(CELLS) > $(BUILD)/datapath_$$columns/build.log 2>&1 || { echo "datapath bench at $$columns columns does not build"; exit 1; }; \
	  for spacing in $(SPACINGS); do \
	    timeout 600 $(BUILD)/datapath_$$columns/datapath_tb +spacing=$$spacing > $(BUILD)/datapath_$$columns/spacing_$$spacing.log 2>&1; \
	    grep -q "^TEST PASS" $(BUILD)/datapath_$$columns/spacing_$$spacing.log || { echo "datapath bench failed at $$columns columns, spacing mode $$spacing"; exit 1; }; \
	    grep "^TEST PASS" $(BUILD)/datapath_$$columns/spacing_$$spacing.log; \
	  done; \
	done

# COLUMN BENCH, WITH SATURATION
column:
	@mkdir -p $(BUILD)/column
	@$(VERILATOR_BENCH) --top-module column_tb -o column_tb -Mdir $(BUILD)/column $(ROOT)/tests/unit/column_tb.sv $(RTL) > $(BUILD)/column/build.log 2>&1 || { echo "column bench does not build"; exit 1; }
	@timeout 300 $(BUILD)/column/column_tb > $(BUILD)/column/column.log 2>&1; grep -q "^TEST PASS" $(BUILD)/column/column.log || { echo "column bench failed"; exit 1; }
	@grep "^TEST PASS" $(BUILD)/column/column.log

# CAPTURE BENCH, TWO-STATE AND FOUR-STATE
capture:
	@mkdir -p $(BUILD)/capture
	@$(VERILATOR_BENCH) --top-module capture_tb -o capture_tb -Mdir $(BUILD)/capture $(ROOT)/tests/unit/capture_tb.sv $(RTL) $(MODELS) $(CELLS) > $(BUILD)/capture/build.log 2>&1 || { echo "capture bench does not build"; exit 1; }
	@timeout 300 $(BUILD)/capture/capture_tb > $(BUILD)/capture/verilator.log 2>&1; grep -q "^TEST PASS" $(BUILD)/capture/verilator.log || { echo "capture bench failed in Verilator"; exit 1; }
	@iverilog -g2012 -o $(BUILD)/capture/capture_tb.vvp $(ROOT)/tests/unit/capture_tb.sv $(RTL) $(MODELS) $(CELLS) || { echo "capture bench does not build in Icarus"; exit 1; }
	@timeout 300 vvp -n $(BUILD)/capture/capture_tb.vvp > $(BUILD)/capture/icarus.log 2>&1; grep -q "^TEST PASS" $(BUILD)/capture/icarus.log || { echo "capture bench failed in Icarus"; exit 1; }
	@echo "capture bench passed in Verilator and Icarus"

# FOUR-STATE RESET CHECK
reset:
	@mkdir -p $(BUILD)/reset
	@for columns in $(COLUMNS); do \
	  iverilog -g2012 -P reset_tb.LAG_COLUMNS=$$columns -o $(BUILD)/reset/reset_tb_$$columns.vvp $(ROOT)/tests/unit/reset_tb.sv $(RTL) $(MODELS) $(CELLS) 2> $(BUILD)/reset/build_$$columns.log || { echo "reset bench does not build at $$columns columns"; exit 1; }; \
	  timeout 300 vvp -n $(BUILD)/reset/reset_tb_$$columns.vvp > $(BUILD)/reset/reset_$$columns.log 2>&1; \
	  grep -q "^TEST PASS" $(BUILD)/reset/reset_$$columns.log || { echo "reset check failed at $$columns columns"; exit 1; }; \
	done
	@echo "reset check passed"

clean:
	rm -rf $(BUILD)
