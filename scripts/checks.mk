# OWN CHECKS
# Every check judges the final database unless CHECK_ODB names another
CHECK_ODB       ?= $(RESULTS)/6_final.odb
CHECKS_DIR      := build/checks
SCAN_CHAIN_LIST ?= $(REPORTS)/scan_chains.txt
OPENROAD_PYTHON := openroad -python -exit -no_splash
OWN_CHECKS      := scan-shift-sim four-state-sim slvt-share utilization clock-report idle-ratio floorplan-check \
                   views-readback

.PHONY: own-checks own-checks-faults views-readback-faults $(OWN_CHECKS)

scan-shift-sim:
	python3 scripts/scan_shift_sim.py $(CHECK_ODB) --chains $(SCAN_CHAIN_LIST) --work $(CHECKS_DIR)/scan_shift

four-state-sim:
	python3 scripts/four_state_sim.py $(CHECK_ODB) --work $(CHECKS_DIR)/four_state

slvt-share:
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(CHECK_ODB)

# The outline is fixed, so the figure moves only with the cells that closure adds or removes. The band is wide
# enough for hold buffers to come or go, and nothing is added to bring the figure back to 46%.
utilization:
	$(OPENROAD_PYTHON) scripts/utilization.py $(CHECK_ODB) --target-pct 46 --band-pct 40 52

clock-report:
	CLOCK_ODB=$(CHECK_ODB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_report.tcl

BENCH_DIR ?= tb

idle-ratio:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/idle_ratio.py $(CHECK_ODB) --work $(CHECKS_DIR)/idle_ratio --threads 4 \
	  --bench $(BENCH_DIR)

# The placement band of the flow settings does not apply to the final database, which holds the clock tree
# and the repairs.
FLOORPLAN_LOG      ?= check_floorplan_final
SCAN_BALANCE_FLOPS ?= 1

floorplan-check:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=$(FLOORPLAN_LOG) \
	  FLOORPLAN_ODB=$(abspath $(CHECK_ODB)) UTILIZATION_RANGE_PCT='40 52' SCAN_BALANCE_FLOPS=$(SCAN_BALANCE_FLOPS)

# Hand-off views read back beside the kit, one session for each corner and mode
VIEW_CHECK = VIEWS_DIR=$(VIEWS_DIR) CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECKS_DIR)/views FLOW_HOME=$(FLOW_HOME) \
             openroad -no_init -exit -threads 4 scripts/check_views.tcl

views-readback:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for label in SS TT FF; do \
	  for mode in func shift; do \
	    log=$(CHECKS_DIR)/views_$${label}_$$mode.log; \
	    VIEW_LABEL=$$label VIEW_MODE=$$mode $(VIEW_CHECK) > $$log 2>&1; \
	    status=$$?; grep -E '^(  |views |VIEWS|Error)' $$log | head -40; \
	    test $$status -eq 0 || failed=$$((failed + 1)); \
	  done; \
	done; \
	test $$failed -eq 0

# Every check runs, so that one failure does not hide the next
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: make $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each check must fail on its bad input, with exit status 1 for a figure over its target and 2 for a design
# that it cannot judge. The inputs are made from the placed database.
FAULTS_DIR := $(CHECKS_DIR)/faults

own-checks-faults:
	mkdir -p $(FAULTS_DIR)
	$(OPENROAD_PYTHON) scripts/write_netlist.py $(PLACED_ODB) $(FAULTS_DIR)/placed.v

	# Chains 0 and 1 swapped at their scan inputs
	sed -e 's/(scan_in\[0\])/(scan_in_swap)/' -e 's/(scan_in\[1\])/(scan_in[0])/' -e 's/(scan_in_swap)/(scan_in[1])/' \
	  $(FAULTS_DIR)/placed.v > $(FAULTS_DIR)/swapped_chains.v
	python3 scripts/scan_shift_sim.py $(FAULTS_DIR)/swapped_chains.v --chains $(SCAN_CHAIN_LIST) \
	  --work $(FAULTS_DIR)/scan_shift; test $$? -eq 1

	# Core reset pin tied inactive
	sed -e "s/\.A(rst_core_n)/.A(1'b1)/" $(FAULTS_DIR)/placed.v > $(FAULTS_DIR)/no_core_reset.v
	! grep -q '(rst_core_n)' $(FAULTS_DIR)/no_core_reset.v
	python3 scripts/four_state_sim.py $(FAULTS_DIR)/no_core_reset.v --work $(FAULTS_DIR)/four_state; test $$? -eq 1

	# Two in five standard cells swapped to SLVT, and a core 40% wider
	$(OPENROAD_PYTHON) tests/checks/bad_database.py $(PLACED_ODB) $(FAULTS_DIR)/slvt.odb --slvt-pct 40
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(FAULTS_DIR)/slvt.odb; test $$? -eq 1
	$(OPENROAD_PYTHON) tests/checks/bad_database.py $(PLACED_ODB) $(FAULTS_DIR)/wide_core.odb --core-scale 1.4
	$(OPENROAD_PYTHON) scripts/utilization.py $(FAULTS_DIR)/wide_core.odb; test $$? -eq 1

	# No clock tree, and a stock tree without the trunk
	CLOCK_ODB=$(PLACED_ODB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_report.tcl; test $$? -eq 2
	TRIAL_PLACED_ODB=$(PLACED_ODB) TRIAL_CTS_ODB=$(FAULTS_DIR)/trial_cts.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 4 tests/checks/clock_tree_trial.tcl > $(FAULTS_DIR)/trial_cts.log
	CLOCK_ODB=$(FAULTS_DIR)/trial_cts.odb FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_report.tcl; \
	  test $$? -eq 1

	# Idle and workload activity exchanged
	FLOW_HOME=$(FLOW_HOME) python3 scripts/idle_ratio.py $(PLACED_ODB) --work $(FAULTS_DIR)/idle_ratio --threads 4; \
	  test $$? -le 1
	FLOW_HOME=$(FLOW_HOME) python3 scripts/idle_ratio.py $(PLACED_ODB) --work $(FAULTS_DIR)/idle_ratio_exchanged \
	  --idle-saif $(FAULTS_DIR)/idle_ratio/workload_window.saif \
	  --workload-saif $(FAULTS_DIR)/idle_ratio/idle_window.saif; test $$? -eq 1
	@echo "own-checks-faults: every check failed on its bad input"

# DAMAGED VIEWS
# The read-back must fail on each damaged copy of the views, with its own message, so that a crash of the check
# is not taken for a catch. The copies are made from the built views.
VIEW_FAULTS_DIR := $(CHECKS_DIR)/view_faults

views-readback-faults:
	mkdir -p $(VIEW_FAULTS_DIR)

	# tap_ready moved from the east edge to the south edge, and from M4 to M5
	sed '/^  PIN tap_ready$$/,/^  END tap_ready$$/{s/LAYER M4/LAYER M5/;s/RECT .*/RECT  100 0 100.024 0.6 ;/}' \
	  $(VIEWS_DIR)/medora_prp.lef > $(VIEW_FAULTS_DIR)/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/medora_prp.lef $(VIEW_FAULTS_DIR)/moved_pin.lef
	VIEW_LABEL=SS VIEW_MODE=func CHECK_LEF=$(VIEW_FAULTS_DIR)/moved_pin.lef $(VIEW_CHECK) > $(VIEW_FAULTS_DIR)/moved_pin.log; \
	  test $$? -eq 1
	grep 'tap_ready is on the south edge in the abstract' $(VIEW_FAULTS_DIR)/moved_pin.log

	# cap_valid left out of the Liberty cell
	sed '/^    pin("cap_valid") {$$/,/^    }$$/d' $(VIEWS_DIR)/medora_prp_SS.lib > $(VIEW_FAULTS_DIR)/no_cap_valid.lib
	! grep -q 'pin("cap_valid")' $(VIEW_FAULTS_DIR)/no_cap_valid.lib
	VIEW_LABEL=SS VIEW_MODE=func CHECK_LIB=$(VIEW_FAULTS_DIR)/no_cap_valid.lib $(VIEW_CHECK) > $(VIEW_FAULTS_DIR)/no_cap_valid.log; \
	  test $$? -eq 1
	grep 'cap_valid is missing from the Liberty cell' $(VIEW_FAULTS_DIR)/no_cap_valid.log

	# The hold arcs of tap_ready turned into setup arcs
	sed '/^    pin("tap_ready") {$$/,/^    }$$/s/timing_type : hold_rising/timing_type : setup_rising/' \
	  $(VIEWS_DIR)/medora_prp_SS.lib > $(VIEW_FAULTS_DIR)/no_tap_ready_hold.lib
	VIEW_LABEL=SS VIEW_MODE=func CHECK_LIB=$(VIEW_FAULTS_DIR)/no_tap_ready_hold.lib $(VIEW_CHECK) \
	  > $(VIEW_FAULTS_DIR)/no_tap_ready_hold.log; test $$? -eq 1
	grep 'tap_ready/clk_core/hold_rising/rise_constraint is missing' $(VIEW_FAULTS_DIR)/no_tap_ready_hold.log

	# Every functional arc of the slow view read against the fast corner, as a view from a session with both
	sed 's/library (medora_prp_SS)/library (medora_prp_FF)/' $(VIEWS_DIR)/medora_prp_SS.lib \
	  > $(VIEW_FAULTS_DIR)/slow_as_fast.lib
	VIEW_LABEL=FF VIEW_MODE=func CHECK_LIB=$(VIEW_FAULTS_DIR)/slow_as_fast.lib $(VIEW_CHECK) > $(VIEW_FAULTS_DIR)/slow_as_fast.log; \
	  test $$? -eq 1
	grep '^views FF func: .* [1-9][0-9]* errors' $(VIEW_FAULTS_DIR)/slow_as_fast.log

	# A view that cannot be read
	head -c 100000 $(VIEWS_DIR)/medora_prp_SS.lib > $(VIEW_FAULTS_DIR)/cut.lib
	VIEW_LABEL=SS VIEW_MODE=func CHECK_LIB=$(VIEW_FAULTS_DIR)/cut.lib $(VIEW_CHECK) > $(VIEW_FAULTS_DIR)/cut.log; \
	  test $$? -eq 2
	grep 'VIEWS FAIL: .*cut.lib' $(VIEW_FAULTS_DIR)/cut.log
	@echo "views-readback-faults: the read-back failed on every damaged view"
