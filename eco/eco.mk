# ============================================================================
# eco.mk
# Patched source copies of the ECO revisions
# ============================================================================

# ---------------------------------------------------------------- sources
# make eco1 copies the base sources to build/eco1/src and applies the patches
# of eco/eco1 in name order. build/eco1/design.json and build/eco1/files.f name
# the patched files.
ECO_NAMES      := eco1 eco2
ECO_COPIED     := rtl tb model tests formal scripts constraints design.json
ECO_BASE_FILES := $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f 2>/dev/null) design.json

.PHONY: $(ECO_NAMES)
.SECONDEXPANSION:

$(ECO_NAMES): %: $(BUILD)/%/design.json

$(BUILD)/%/design.json: $(ECO_BASE_FILES) $$(wildcard eco/$$*/*.patch) eco/eco_design.py
	rm -rf $(BUILD)/$*/src
	mkdir -p $(BUILD)/$*/src
	cp -r $(ECO_COPIED) $(BUILD)/$*/src/
	set -e; for patch in $(sort $(wildcard eco/$*/*.patch)); do \
	    echo "eco: $* applies $$patch"; \
	    patch -d $(BUILD)/$*/src -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cd $(BUILD)/$*/src && $(PYTHON) model/make_cases.py
	$(PYTHON) eco/eco_design.py --design $(BUILD)/$*/src/design.json --prefix $(BUILD)/$*/src --out $@ \
	    --list $(BUILD)/$*/files.f
include eco/eco_flow.mk
