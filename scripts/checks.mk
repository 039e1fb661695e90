# OWN CHECKS
# Every check judges the final database unless CHECK_ODB names another
CHECK_ODB       ?= $(RESULTS)/6_final.odb
CHECKS_DIR      := build/checks
SCAN_CHAIN_LIST ?= $(REPORTS)/scan_chains.txt
OPENROAD_PYTHON := openroad -python -exit -no_splash
OWN_CHECKS      := scan-shift-sim four-state-sim slvt-share utilization clock-report idle-ratio floorplan-check

.PHONY: own-checks own-checks-faults $(OWN_CHECKS)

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

idle-ratio:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/idle_ratio.py $(CHECK_ODB) --work $(CHECKS_DIR)/idle_ratio --threads 4

# The placement band of the flow settings does not apply to the final database, which holds the clock tree
# and the repairs.
floorplan-check:
	FLOORPLAN_ODB=$(abspath $(CHECK_ODB)) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan_final UTILIZATION_RANGE_PCT='40 52'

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
