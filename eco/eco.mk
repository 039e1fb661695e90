# This file is not part of the build: the Makefile includes it only at commit 953339a, where it built release 1.1
# as functional ECO 1 on release 1.0's routed database. Release 1.2 applies the same patches, and its own from
# release/patches, to a copy that the flow lays out anew (release/release.mk), so the ECO stage is not run. Its
# scripts in eco/scripts and its configuration (eco/medora_prp_eco1.toml) stay as they ran there.
# FUNCTIONAL ECO 1: LANE GROUP CLEAR
# Release 1.0's RTL, bench, model and cases are copied to build/eco1/src, and the patches of eco/patches are applied
# there in name order. The copy is made again whenever a patch or a copied file changes.
ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.py tests/cases/*/*.hex \
                 tests/cases/*.rst))
ECO_SRC_KEY := $(call key,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_PATCHES) $(ECO_COPIED))
ECO_STAMPS  := $(ECO_DIR)/stamps

.PHONY: eco-source eco-synth eco-stage eco-gds eco-views eco-own-checks eco-bench eco-test-model eco-router-check

eco-source: $(ECO_STAMPS)/source.$(ECO_SRC_KEY)

$(ECO_STAMPS)/source.$(ECO_SRC_KEY):
	rm -rf $(ECO_SRC) $(ECO_STAMPS)/source.*
	mkdir -p $(ECO_SRC)/tests $(ECO_STAMPS)
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The patched RTL with release 1.0's synthesis settings, in a work area of its own. Its netlist is the ECO
# configuration's files.synth and the source of the netlist patch.
ECO_FLOW    := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_FLOW)/results/asap7/medora_prp/base/1_2_yosys.v

eco-synth: eco-source
	$(MAKE) --no-print-directory synth WORK_HOME=$(ECO_FLOW) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

# THE ECO STAGE
# Release 1.0's final database with the netlist patch, placed, stitched, clocked and routed incrementally
# (eco/scripts/eco_stage.py). The flow's final report and GDS steps then run in the ECO's work area, as after a
# route stage.
ECO_PNR      := $(ECO_DIR)/pnr
ECO_RESULTS  := $(ECO_PNR)/results/asap7/medora_prp/base
ECO_REPORTS  := $(ECO_PNR)/reports/asap7/medora_prp/base
ECO_ODB      := $(ECO_RESULTS)/6_final.odb
ECO_CHAINS   := $(ECO_REPORTS)/scan_chains.txt
ECO_VIEWS    := $(ECO_DIR)/views
ECO_ANCHOR   := u_csr.run_enable
# Setup slack the timing step aims at on the ECO's own timing at the slow corner, in ps
ECO_TIMING_TARGET_PS := 10
ECO_LIBERTY  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2* \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
# The stage follows the RTL patch and release 1.0's RTL, not the bench, model or cases patches
ECO_RTL_INPUTS := $(sort $(wildcard eco/patches/*-rtl.patch rtl/*.sv rtl/models/*.sv))
ECO_STAGE_KEY := $(call key,$(ECO_RTL_INPUTS) $(SYNTH_KEY) $(FINAL_KEY) $(ECO_ANCHOR) $(ECO_TIMING_TARGET_PS),$(ECO_RTL_INPUTS) $(addprefix eco/scripts/,eco_netlist.py \
                 eco_stage.py eco_route.py eco_route.tcl eco_extract.tcl eco_repair.py eco_timing.py eco_corner.py \
                 eco_finish.tcl))
ECO_VIEWS_KEY := $(call key,$(ECO_STAGE_KEY) $(VIEWS_KEY),/dev/null)

ORFS_ECO = mkdir -p $(ECO_PNR) && flock $(ECO_PNR)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_PNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# $(1) is the placed database, $(2) the routed one, $(3) the list of nets to route and $(4) the pass. Every other
# net is held with its wires (eco/scripts/eco_route.py).
eco-route-step = $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_route.$(if $(filter route,$(1)),tcl,py) \
                 RUN_LOG_NAME_STEM=eco_route$(5)_$(1) ECO_ROUTE_STEP=$(1) ECO_PLACED=$(2) ECO_ROUTED=$(3) \
                 ECO_START=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_NETS=$(abspath $(ECO_REPORTS)/$(4)) \
                 ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) ECO_DRC_BASELINE=$(abspath $(ECO_REPORTS)/eco_check_start.rpt) \
                 ECO_SCRATCH_DEF=$(abspath $(ECO_RESULTS)/eco_scratch$(5).def) ECO_SCRATCH_ROUTED=eco_scratch$(5)_routed.odb
eco-route = for round in 1 2 3; do \
              $(call eco-route-step,prepare,$(1),$(2),$(3),$(4)) || exit 1; \
              if $(call eco-route-step,route,$(1),$(2),$(3),$(4)); then break; fi; \
              test $$round -lt 3 || exit 1; \
              echo "ECO route: violations left beside held nets, routing again with them"; \
            done && $(call eco-route-step,splice,$(1),$(2),$(3),$(4))

# The repair pass: extraction of the routed database $(1) in a session of its own, repair of the new cells into
# $(2) with the list $(3) of nets to route again, and their routing into $(4) (round tag $(5)). A second pass on
# the wires of the first (trial e11) found no move that mended anything: what fails lies on start cells.
eco-repair-pass = $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract$(5) \
                    ECO_ROUTED=$(1) ECO_START_SDC=eco_start.sdc ECO_SPEF=$(abspath $(ECO_RESULTS)/$(1:.odb=.spef)) && \
                  $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_repair.py RUN_LOG_NAME_STEM=eco_repair$(5) ECO_REPAIR_PASS=$(5) \
                    ECO_ROUTED=$(1) ECO_SPEF=$(abspath $(ECO_RESULTS)/$(1:.odb=.spef)) ECO_REPAIRED=$(2) \
                    ECO_START_SDC=eco_start.sdc ECO_CELLS=$(abspath $(ECO_REPORTS)/eco_cells.txt) \
                    ECO_NETS=$(abspath $(ECO_REPORTS)/$(3)) ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) && \
                  if [ -s $(ECO_REPORTS)/$(3) ]; then \
                    $(call eco-route,$(2),$(4),$(3),$(5)); \
                  else \
                    cp $(ECO_RESULTS)/$(2) $(ECO_RESULTS)/$(4); \
                  fi

# The timing step (eco/scripts/eco_timing.py): start cells on the paths that fail at the slow corner after the
# repair pass, given a faster threshold voltage in the same footprint. Its parasitics come from a session of its
# own, as for the repair. It writes no wire, so the stage's wire comparison holds it to an empty list.
eco-timing-step = $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_timing \
                    ECO_ROUTED=eco_repair_routed.odb ECO_START_SDC=eco_start.sdc \
                    ECO_SPEF=$(abspath $(ECO_RESULTS)/eco_repair_routed.spef) && \
                  $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_timing.py RUN_LOG_NAME_STEM=eco_timing \
                    ECO_ROUTED=eco_repair_routed.odb ECO_SPEF=$(abspath $(ECO_RESULTS)/eco_repair_routed.spef) \
                    ECO_TIMED=eco_timed.odb ECO_START_SDC=eco_start.sdc ECO_TIMING_TARGET_PS=$(ECO_TIMING_TARGET_PS) \
                    ECO_CELLS=$(abspath $(ECO_REPORTS)/eco_cells.txt) ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) \
                    ECO_TIMING_CELLS=$(abspath $(ECO_REPORTS)/eco_timing_cells.tsv) \
                    ECO_TIMING_PATHS=$(abspath $(ECO_REPORTS)/eco_timing_paths.txt) && \
                  : > $(ECO_REPORTS)/eco_timing_nets.txt

# Corner spacing against held wires, which the routing sessions cannot see (eco/scripts/eco_corner.py): rounds of
# line-end extensions on the ECO's nets, each checked by the router in a session of its own
ECO_CORNER_ROUNDS := 1 2
eco-corner-step = $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_corner.py RUN_LOG_NAME_STEM=eco_corner_$(1)$(2) \
                  ECO_CORNER_STEP=$(1) ECO_CORNER_ROUND=$(2) ECO_ROUTED=eco_timed.odb ECO_CORNERED=eco_cornered.odb \
                  ECO_NETS="$(abspath $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_repair_nets.txt)" \
                  ECO_CORNER_NETS=$(abspath $(ECO_REPORTS)/eco_corner_nets.txt) ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) \
                  ECO_CORNER_MARKERS=$(abspath $(ECO_REPORTS)/eco_corner_markers.tsv) \
                  ECO_CORNER_PLAN=$(abspath $(ECO_REPORTS)/eco_corner_plan.tsv) \
                  ECO_CORNER_REFUSED=$(abspath $(ECO_REPORTS)/eco_corner_refused.tsv)

# Each step may change only the wires of its own list
ECO_COMPARE_PAIRS := eco_start.odb eco_routed.odb eco_routed.odb eco_repaired.odb eco_repaired.odb eco_repair_routed.odb \
                     eco_repair_routed.odb eco_timed.odb eco_timed.odb 6_final.odb
ECO_COMPARE_LISTS := eco_nets.txt eco_repair_nets.txt eco_repair_nets.txt eco_timing_nets.txt eco_corner_nets.txt

# The router's own check of the ECO's final database, where every net is regular, against release 1.0's: in the
# routing session the held nets are special, and the router checks no corner spacing against special shapes. A
# diagnosis, not a step of the stage: over the whole die it takes 40 GB and 2 min a database.
eco-router-check: eco-stage
	$(call eco-route-step,baseline,,,eco_repair_nets.txt,0)
	$(call eco-route-step,check,,6_final.odb,eco_repair_nets.txt,final) ECO_ROUND_TAG=_final

eco-stage: $(ECO_STAMPS)/stage.$(ECO_STAGE_KEY)
eco-gds: eco-stage
eco-views: $(ECO_STAMPS)/views.$(ECO_VIEWS_KEY)

$(ECO_STAMPS)/stage.$(ECO_STAGE_KEY): $(STAMPS)/final.$(FINAL_KEY) $(STAMPS)/gds.$(GDS_KEY) \
                                      | $(ECO_STAMPS)/source.$(ECO_SRC_KEY)
	rm -f $(ECO_STAMPS)/stage.* $(ECO_STAMPS)/views.*
	$(MAKE) --no-print-directory synth WORK_HOME=$(ECO_FLOW) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"
	rm -rf $(ECO_PNR) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	$(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_stage.py RUN_LOG_NAME_STEM=eco_stage \
	  ECO_START=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_START_SPEF=eco_start.spef ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	  ECO_ANCHOR=$(ECO_ANCHOR) ECO_CHAINS_IN=$(abspath $(SCAN_CHAIN_LIST)) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS)) \
	  ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) ECO_NETS=$(abspath $(ECO_REPORTS)/eco_nets.txt) \
	  ECO_PLACED=eco_placed.odb ECO_CELLS=$(abspath $(ECO_REPORTS)/eco_cells.txt) ECO_LIBERTY="$(ECO_LIBERTY)"
	$(call eco-route,eco_placed.odb,eco_routed.odb,eco_nets.txt,1)
	$(call eco-repair-pass,eco_routed.odb,eco_repaired.odb,eco_repair_nets.txt,eco_repair_routed.odb,2)
	$(eco-timing-step)
	$(foreach round,$(ECO_CORNER_ROUNDS),$(call eco-corner-step,mend,$(round)) && $(call eco-corner-step,verify,$(round)) && ) true
	$(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=eco_finish \
	  ECO_ROUTED=eco_cornered.odb ECO_START_SDC=eco_start.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_route.py RUN_LOG_NAME_STEM=eco_compare ECO_ROUTE_STEP=compare \
	  ECO_PAIRS="$(ECO_COMPARE_PAIRS)" ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_stage.txt) \
	  ECO_NETS="$(addprefix $(abspath $(ECO_REPORTS))/,$(ECO_COMPARE_LISTS))"
	touch $@

$(ECO_STAMPS)/views.$(ECO_VIEWS_KEY): $(ECO_STAMPS)/stage.$(ECO_STAGE_KEY)
	rm -f $(ECO_STAMPS)/views.*
	$(call write-views,$(ORFS_ECO),$(ECO_VIEWS),$(ECO_RESULTS)/6_final.gds)
	touch $@

# CHECKS OF THE ECO
# The project's own checks, as on release 1.0, on the ECO's database, chains, views and patched bench. The plan
# stitches the nine new flops into one chain, so that chain may be nine flops longer than the others.
ECO_CHECKS = $(MAKE) --no-print-directory own-checks CHECK_ODB=$(ECO_ODB) SCAN_CHAIN_LIST=$(ECO_CHAINS) \
             VIEWS_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_DIR)/checks BENCH_DIR=$(ECO_SRC)/tb \
             FLOORPLAN_LOG=check_floorplan_eco1 SCAN_BALANCE_FLOPS=9

ECO_SIGNOFF_CONFIG := signoff/medora_prp_eco1.toml
ECO_SIGNOFF_OUT    := build/signoff/eco1

eco-own-checks: eco-views
	$(ECO_CHECKS)

eco-test-model: eco-source
	cd $(ECO_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# CI runs the lock, design and bench of the ECO configuration. Its coverage and mutants took 26 min on their own
# beside other work, past CI's 20, so they run in make signoff with the rest of the ECO's sign-off.
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# BAD INPUTS
# The ECO's own checks must each fail once: the wire comparison on a copy with one held net unrouted and one
# empty patch, the floorplan check's chain balance at release 1.0's bar of one flop on the ECO database, and the
# corner step's verification on a copy with one extension laid over a held wire, which it must take back, and the
# timing step's footprint comparison on a copy of the kit's SL views with one pin rectangle moved, which it must
# refuse as a twin.
ECO_FAULTS_DIR := $(ECO_DIR)/checks/faults

eco-checks-faults: eco-stage
	mkdir -p $(ECO_FAULTS_DIR)
	openroad -python -exit -no_splash eco/scripts/bad_wire.py $(ECO_ODB) $(ECO_RESULTS)/eco_bad_wire.odb \
	  $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_repair_nets.txt
	! ( $(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_route.py RUN_LOG_NAME_STEM=eco_compare_bad ECO_ROUTE_STEP=compare \
	  ECO_PAIRS="eco_start.odb eco_routed.odb eco_repair_routed.odb eco_bad_wire.odb" \
	  ECO_REPORT=$(abspath $(ECO_FAULTS_DIR)/compare.txt) \
	  ECO_NETS="$(abspath $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_corner_nets.txt)" ) > $(ECO_FAULTS_DIR)/compare.log 2>&1
	grep 'nets outside the list changed their wires' $(ECO_FAULTS_DIR)/compare.log
	grep 'wire boxes empty or outside the die, on nets .*eco_bad_patch' $(ECO_FAULTS_DIR)/compare.log
	! $(MAKE) --no-print-directory floorplan-check CHECK_ODB=$(ECO_ODB) FLOORPLAN_LOG=check_floorplan_eco1_bad \
	  > $(ECO_FAULTS_DIR)/floorplan.log 2>&1
	grep 'are not balanced within 1:' $(ECO_FAULTS_DIR)/floorplan.log
	$(ORFS_ECO) run RUN_SCRIPT=eco/scripts/bad_corner.py RUN_LOG_NAME_STEM=eco_corner_bad ECO_CORNER_ROUND=9 \
	  ECO_ROUTED=eco_timed.odb ECO_CORNER_SOURCE=eco_cornered.odb ECO_CORNERED=eco_bad_corner.odb \
	  ECO_NETS="$(abspath $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_repair_nets.txt)" \
	  ECO_CORNER_SOURCE_PLAN=$(abspath $(ECO_REPORTS)/eco_corner_plan.tsv) \
	  ECO_CORNER_SOURCE_MARKERS=$(abspath $(ECO_REPORTS)/eco_corner_markers.tsv) \
	  ECO_CORNER_PLAN=$(abspath $(ECO_FAULTS_DIR)/corner_plan.tsv) ECO_CORNER_MARKERS=$(abspath $(ECO_FAULTS_DIR)/corner_markers.tsv) \
	  > $(ECO_FAULTS_DIR)/corner_bad.log 2>&1
	rm -f $(ECO_FAULTS_DIR)/corner.txt $(ECO_FAULTS_DIR)/corner_refused.tsv
	$(ORFS_ECO) run RUN_SCRIPT=eco/scripts/eco_corner.py RUN_LOG_NAME_STEM=eco_corner_verify_bad ECO_CORNER_STEP=verify \
	  ECO_CORNER_ROUND=9 ECO_ROUTED=eco_timed.odb ECO_CORNERED=eco_bad_corner.odb \
	  ECO_NETS="$(abspath $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_repair_nets.txt)" \
	  ECO_CORNER_NETS=$(abspath $(ECO_FAULTS_DIR)/corner_nets.txt) ECO_REPORT=$(abspath $(ECO_FAULTS_DIR)/corner.txt) \
	  ECO_CORNER_PLAN=$(abspath $(ECO_FAULTS_DIR)/corner_plan.tsv) ECO_CORNER_MARKERS=$(abspath $(ECO_FAULTS_DIR)/corner_markers.tsv) \
	  ECO_CORNER_REFUSED=$(abspath $(ECO_FAULTS_DIR)/corner_refused.tsv) > $(ECO_FAULTS_DIR)/corner_verify.log 2>&1
	grep 'markers not on the round.s start (and [0-9]* end-of-line keep-out, not judged), 1 extensions beside them taken back' \
	  $(ECO_FAULTS_DIR)/corner.txt
	! openroad -python -exit -no_splash eco/scripts/bad_footprint.py $(ECO_FAULTS_DIR) > $(ECO_FAULTS_DIR)/footprint.log 2>&1
	grep "twins of NAND2x2_ASAP7_75t_R: \['NAND2x2_ASAP7_75t_SL'\]" $(ECO_FAULTS_DIR)/footprint.log
	grep 'not a twin: NAND2x1_ASAP7_75t_SL, footprint differs from NAND2x1_ASAP7_75t_R' $(ECO_FAULTS_DIR)/footprint.log
	@echo "eco-checks-faults: every ECO check failed on its bad input"
