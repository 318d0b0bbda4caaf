# ============================================================================
# eco.mk
# Patched source copies of the ECO revisions
# ============================================================================

# ---------------------------------------------------------------- sources
# make eco1 copies the base sources to build/eco1/src and applies the patches
# of eco/eco1 in name order. build/eco1/design.json and build/eco1/files.f name
# the patched files.
ECO_NAMES      := eco1 eco2
# ECO_DESIGN is the part's design description, which names the copy's files.
ECO_DESIGN     ?= design.json
ECO_COPIED     := rtl tb model tests formal scripts constraints $(ECO_DESIGN)
ECO_BASE_FILES := $(shell find $(filter-out $(ECO_DESIGN),$(ECO_COPIED)) -type f 2>/dev/null) $(ECO_DESIGN)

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
	$(PYTHON) eco/eco_design.py --design $(BUILD)/$*/src/$(ECO_DESIGN) --prefix $(BUILD)/$*/src --out $@ \
	    --list $(BUILD)/$*/files.f
include eco/eco_flow.mk
