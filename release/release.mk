# RELEASE 1.2
# Release 1.0's RTL, bench, model and cases are frozen. Release 1.2 is a copy of them under build/release/src with
# the lane group clear (eco/patches) and release 1.2's own mends (release/patches) applied in that order, laid out
# anew by the same flow in a work area of its own. The copy is made again whenever a patch or a copied file changes.
REL_DIR     := build/release
REL_SRC     := $(REL_DIR)/src
REL_PATCHES := $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard release/patches/*.patch))
REL_COPIED  := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.py tests/cases/*/*.hex \
                 tests/cases/*.rst))
REL_SRC_KEY := $(call key,$(REL_PATCHES) $(REL_COPIED),$(REL_PATCHES) $(REL_COPIED))
REL_STAMPS  := $(REL_DIR)/stamps
REL_FLOW    := $(REL_DIR)/flow
REL_RESULTS := $(REL_FLOW)/results/asap7/medora_prp/base
REL_REPORTS := $(REL_FLOW)/reports/asap7/medora_prp/base
REL_VIEWS   := $(REL_DIR)/views
REL_SIGNOFF_CONFIG := signoff/medora_prp_release.toml
REL_SIGNOFF_OUT    := build/signoff/release

.PHONY: release-source release-flow-place release-early release-views release-own-checks release-test-model \
        release-bench

release-source: $(REL_STAMPS)/source.$(REL_SRC_KEY)

$(REL_STAMPS)/source.$(REL_SRC_KEY):
	rm -rf $(REL_SRC) $(REL_STAMPS)/source.*
	mkdir -p $(REL_SRC)/tests $(REL_STAMPS)
	cp -r rtl tb model $(REL_SRC)/
	cp -r tests/cases $(REL_SRC)/tests/
	for patch in $(REL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(REL_SRC) -p1 --forward --batch --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# LAYOUT
# The flow's own targets, with the copy's RTL and the release's work area. The copy is made first, because the
# stage keys read its files.
REL_MAKE = $(MAKE) --no-print-directory WORK_HOME=$(REL_FLOW) RTL_FILES="$(sort $(wildcard $(REL_SRC)/rtl/*.sv))" \
           VIEWS_DIR=$(REL_VIEWS)

release-flow-place: release-source
	$(REL_MAKE) flow-place

release-early: release-flow-place
	signoff run $(REL_SIGNOFF_CONFIG) --early $(REL_RESULTS)/3_place.odb --out build/signoff/release_early

release-views: release-source
	$(REL_MAKE) gds views

REL_CHECKS = $(MAKE) --no-print-directory own-checks WORK_HOME=$(REL_FLOW) CHECK_ODB=$(REL_RESULTS)/6_final.odb \
             SCAN_CHAIN_LIST=$(REL_REPORTS)/scan_chains.txt VIEWS_DIR=$(REL_VIEWS) CHECKS_DIR=$(REL_DIR)/checks \
             BENCH_DIR=$(REL_SRC)/tb FLOORPLAN_LOG=check_floorplan_release

release-own-checks: release-views
	$(REL_CHECKS)

# TESTS
release-test-model: release-source
	cd $(REL_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# CI runs the lock, design and bench of the release configuration. Coverage, mutants and faults run with the
# rest of its sign-off in make signoff.
release-bench: release-source
	signoff run $(REL_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/release_bench
