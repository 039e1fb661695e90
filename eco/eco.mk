# FUNCTIONAL ECO 1: LANE GROUP CLEAR
# Release 1.0's RTL, bench, model and cases are copied to build/eco1/src, and the patches of eco/patches are applied
# there in name order. The copy is made again whenever a patch or a copied file changes.
ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.py tests/cases/*/*.hex))
ECO_SRC_KEY := $(call key,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_PATCHES) $(ECO_COPIED))

.PHONY: eco-source

eco-source: $(ECO_DIR)/stamps/source.$(ECO_SRC_KEY)

$(ECO_DIR)/stamps/source.$(ECO_SRC_KEY):
	rm -rf $(ECO_SRC) $(ECO_DIR)/stamps/source.*
	mkdir -p $(ECO_SRC)/tests $(ECO_DIR)/stamps
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
