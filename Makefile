FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/flow
RESULTS   := $(WORK_HOME)/results/asap7/medora_prp/base
REPORTS   := $(WORK_HOME)/reports/asap7/medora_prp/base
STAMPS    := $(WORK_HOME)/stamps

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := sdc/medora_prp_func.sdc sdc/medora_prp_shift.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One flow at a time in a work area, so that two targets never build the same stage together
ORFS = mkdir -p $(WORK_HOME) && flock $(WORK_HOME)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(RTL_FILES)' DONT_USE_CELLS='$(DONT_USE)'

# STAGE KEYS
# Each stage reruns when the content of its inputs changes, whatever their dates. A key hashes the inputs
# with the key of the stage before. Synthesis depends on the synthesis settings alone, so that a change of
# floorplan or placement settings starts from the floorplan.
include flow/config.mk

key = $(shell (echo '$(1)'; cat $(2)) | sha1sum | cut -c1-16)

SYNTH_SETTINGS := $(DONT_USE) $(RTL_FILES) $(SYNTH_HDL_FRONTEND) $(CORNER) $(ASAP7_USE_VT) $(SYNTH_ARGS) \
                  $(ABC_AREA) $(ADDER_MAP_FILE) $(SYNTH_MEMORY_MAX_BITS) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
SYNTH_KEY     := $(call key,$(SYNTH_SETTINGS),$(RTL_FILES) $(SDC_FILE) sdc/medora_prp_func.sdc \
                   flow/scripts/synth_keep.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/config.mk flow/pin_order.cfg flow/scripts/floorplan.tcl \
                   flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl)
GLOBAL_KEY    := $(call key,$(FLOORPLAN_KEY),flow/scripts/scan_stitch.tcl)
PLACE_KEY     := $(call key,$(GLOBAL_KEY),flow/scripts/test_port_buffers.tcl flow/scripts/supply_connect.tcl)

.PHONY: synth floorplan global-place place flow-place ci-checks check-floorplan clean-flow

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
global-place: $(STAMPS)/global-place.$(GLOBAL_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
flow-place: place ci-checks check-floorplan

$(STAMPS)/synth.$(SYNTH_KEY):
	@test -n "$(RTL_FILES)" || { echo "No RTL in rtl/"; exit 1; }
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/global-place.* $(STAMPS)/place.*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/global-place.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global-place.$(GLOBAL_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/global-place.* $(STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/global-place.$(GLOBAL_KEY)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# CHECKS
ci-checks: global-place
	for sdc in $(SDC_FILES); do \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$(basename $$sdc .sdc) CI_SDC=$$sdc \
	    || exit 1; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

clean-flow:
	rm -rf $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports $(WORK_HOME)/results $(STAMPS)

# TESTS
# The test command of the README is 'make ci'. Each step fails the target on its own failure.
SIGNOFF_CONFIG := signoff/medora_prp.toml
PLACED_ODB     := $(RESULTS)/3_place.odb

.PHONY: test-model test-unit bench early ci

test-model:
	python3 -m unittest discover -s model -p 'test_*.py'

test-unit:
	$(MAKE) -C tests/unit all THREADS=4
	tests/unit_control/run.sh
	python3 -m unittest discover -s tests/flow -p 'test_*.py'

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

CI_STEPS := test-model test-unit bench release-test-model release-bench release-flow-place release-early

# Every step runs, so that one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "FAILED: make $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PICTURES
PICTURE_DIR := build/picture

.PHONY: picture
picture: place
	mkdir -p $(PICTURE_DIR)
	openroad -python -exit -no_splash scripts/layout_picture.py $(RESULTS)/3_place.odb $(PICTURE_DIR)/placed.png

# STAGE REPORT
# Cell counts, SLVT share and slack of a placed database (REPORT_ODB, default the placed one)
REPORT_ODB ?= $(RESULTS)/3_place.odb

.PHONY: report-stage
report-stage:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_stage REPORT_ODB=$(abspath $(REPORT_ODB))

# LATER STAGES AND OWN CHECKS
-include flow/stages.mk
-include scripts/checks.mk
-include release/release.mk
