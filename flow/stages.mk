# STAGES AFTER PLACEMENT
# Keyed like the stages before: each key hashes its own scripts with the key of the stage before it.
CTS_KEY    := $(call key,$(PLACE_KEY),$(wildcard flow/scripts/clock_*.tcl) flow/scripts/scan_reorder.tcl $(SDC_FILE) \
                $(SDC_FILES))
GROUTE_KEY := $(call key,$(CTS_KEY),/dev/null)
ROUTE_KEY  := $(call key,$(GROUTE_KEY),/dev/null)
REPAIR_KEY := $(call key,$(ROUTE_KEY),$(wildcard flow/scripts/route_*.tcl))
HOLD_KEY   := $(call key,$(REPAIR_KEY),flow/scripts/hold_eco.tcl flow/scripts/hold_eco_apply.tcl)
FINAL_KEY  := $(call key,$(HOLD_KEY),flow/scripts/power_layer_rc.tcl)
GDS_KEY    := $(call key,$(FINAL_KEY),flow/scripts/def_path_ends.py)
VIEWS_KEY  := $(call key,$(FINAL_KEY),$(wildcard flow/scripts/write_views.tcl flow/scripts/port_timing.tcl \
              flow/scripts/merge_liberty.py) $(SDC_FILES))

LATER_STAMPS = $(STAMPS)/cts.* $(STAMPS)/global-route.* $(STAMPS)/route.* $(STAMPS)/route-repair.* $(STAMPS)/hold-eco.* \
               $(STAMPS)/final.* $(STAMPS)/gds.* $(STAMPS)/views.*

.PHONY: cts global-route route route-repair hold-eco final gds views signoff

cts: $(STAMPS)/cts.$(CTS_KEY)
global-route: $(STAMPS)/global-route.$(GROUTE_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
route-repair: $(STAMPS)/route-repair.$(REPAIR_KEY)
hold-eco: $(STAMPS)/hold-eco.$(HOLD_KEY)
final: $(STAMPS)/final.$(FINAL_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)
views: $(STAMPS)/views.$(VIEWS_KEY)

$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(LATER_STAMPS)
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/global-route.$(GROUTE_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/global-route.* $(STAMPS)/route.* $(STAMPS)/route-repair.* $(STAMPS)/hold-eco.* $(STAMPS)/final.* \
	  $(STAMPS)/gds.* $(STAMPS)/views.*
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/global-route.$(GROUTE_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/route-repair.* $(STAMPS)/hold-eco.* $(STAMPS)/final.* $(STAMPS)/gds.* $(STAMPS)/views.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_unrepaired.odb
	touch $@

# TIMING REPAIR ON THE ROUTED DATABASE
# The route stage keeps its database as 5_route_unrepaired.odb. The repair reads that copy, and its result is kept
# as 5_route_repaired.odb for the hold ECO, so that a repeated repair or ECO always starts from its own input.
$(STAMPS)/route-repair.$(REPAIR_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/route-repair.* $(STAMPS)/hold-eco.* $(STAMPS)/final.* $(STAMPS)/gds.* $(STAMPS)/views.*
	$(ORFS) run RUN_SCRIPT=flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	mv $(RESULTS)/5_route.odb $(RESULTS)/5_route_repaired.odb
	touch $@

# HOLD ECO
# The repair's re-route moves hold. This stage balances the core clock's gate outputs and repairs hold again on
# the extracted parasitics of 5_route_repaired.odb by threshold-voltage swaps, and a second session with no
# extraction sets the swaps on the database and writes 5_route.odb.
$(STAMPS)/hold-eco.$(HOLD_KEY): $(STAMPS)/route-repair.$(REPAIR_KEY)
	rm -f $(STAMPS)/hold-eco.* $(STAMPS)/final.* $(STAMPS)/gds.* $(STAMPS)/views.*
	$(ORFS) run RUN_SCRIPT=flow/scripts/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco
	$(ORFS) run RUN_SCRIPT=flow/scripts/hold_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_hold_eco_apply
	touch $@

$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/hold-eco.$(HOLD_KEY)
	rm -f $(STAMPS)/final.* $(STAMPS)/gds.* $(STAMPS)/views.* $(RESULTS)/6_final.def.unaligned
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# The final DEF's path ends are aligned with the database's wire shapes first (flow/scripts/def_path_ends.py),
# since the GDS stream reads a short first or last step of a wire differently from the database. The final
# stage's own DEF is kept as 6_final.def.unaligned, and a repeated GDS stage starts from it.
$(STAMPS)/gds.$(GDS_KEY): $(STAMPS)/final.$(FINAL_KEY)
	rm -f $(STAMPS)/gds.*
	if [ -f $(RESULTS)/6_final.def.unaligned ]; then cp $(RESULTS)/6_final.def.unaligned $(RESULTS)/6_final.def; fi
	python3 flow/scripts/def_path_ends.py $(RESULTS)/6_final.def
	$(ORFS) do-gds
	touch $@

# HAND-OFF VIEWS
# One openroad session for each corner and mode, so that no view takes another corner's delays. The corner's func
# session extracts its SPEF and the shift session reads it. The two timing models of a corner, with the figures
# measured beside them, are joined into its Liberty. The abstract and netlist come from the slow func session,
# and each mode's SDC from a session of its own.
VIEWS_DIR := build/views
VIEWS     := medora_prp.gds medora_prp.lef medora_prp.v medora_prp_func.sdc medora_prp_shift.sdc \
             $(foreach label,SS TT FF,medora_prp_$(label).lib medora_prp_$(label).spef)

# $(1) is the flow command of a work area, $(2) the views folder and $(3) the work area's final GDS
define write-views
rm -rf $(2) && mkdir -p $(2)
for corner in WC:SS TC:TT BC:FF; do \
  for mode in func shift; do \
    $(1) run RUN_SCRIPT=flow/scripts/write_views.tcl VIEWS_DIR=$(abspath $(2)) \
      RUN_LOG_NAME_STEM=views_$${corner#*:}_$$mode VIEW_CORNER=$${corner%:*} VIEW_MODE=$$mode || exit 1; \
  done; \
  label=$${corner#*:}; \
  python3 flow/scripts/merge_liberty.py $(2)/modes/medora_prp_func_$$label.lib \
    $(2)/modes/medora_prp_func_$$label.arcs $(2)/modes/medora_prp_shift_$$label.lib \
    $(2)/modes/medora_prp_shift_$$label.arcs $(2)/medora_prp_$$label.lib || exit 1; \
done
for mode in func shift; do \
  $(1) run RUN_SCRIPT=flow/scripts/write_views.tcl VIEWS_DIR=$(abspath $(2)) \
    RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_CORNER=WC VIEW_MODE=$$mode VIEW_SDC=1 || exit 1; \
done
cp $(3) $(2)/medora_prp.gds
for view in $(VIEWS); do \
  test -s $(2)/$$view || { echo "View $$view was not written"; exit 1; }; \
done
endef

$(STAMPS)/views.$(VIEWS_KEY): $(STAMPS)/final.$(FINAL_KEY) $(STAMPS)/gds.$(GDS_KEY)
	rm -f $(STAMPS)/views.*
	$(call write-views,$(ORFS),$(VIEWS_DIR),$(RESULTS)/6_final.gds)
	touch $@

# SIGN-OFF
# From a clean checkout this builds every stage of release 1.0 to GDS and its views, then release 1.2 from its
# patched copy in its own work area (release/release.mk), and runs every check of the command and the project's
# own checks on both. Release 1.2 is built while release 1.0 is judged, and each database's own checks run beside
# its sign-off, so that a failure of one does not hide the other.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_OUT  := build/signoff/full
SIGNOFF_ARGS ?=

signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory release-views > build/release_build.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(WORK_HOME) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	if wait $$release; then \
	  $(REL_CHECKS) > $(REL_DIR)/own_checks.log 2>&1 & checks=$$!; \
	  signoff run $(REL_SIGNOFF_CONFIG) --out $(REL_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  wait $$checks || status=1; \
	else \
	  status=1; echo "FAILED: release 1.2 did not build, see build/release_build.log"; tail -20 build/release_build.log; \
	fi; \
	echo "=== own checks of release 1.0"; cat build/own_checks.log; \
	echo "=== own checks of release 1.2"; cat $(REL_DIR)/own_checks.log 2>/dev/null; \
	exit $$status
