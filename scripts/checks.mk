# ============================================================================
# checks.mk
# Spare pool, spare assignment and GDS layer checks
# ============================================================================

# ---------------------------------------------------------------- settings
BUILD           ?= build
THREADS         ?= 8
PYTHON          ?= /usr/bin/python3
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECKS_DIR      ?= $(BUILD)/checks
POOL_BASE_DEF   ?= $(BUILD)/flow/final.def
POOL_LAYOUT_DEF ?= $(BUILD)/eco1/flow/final.def
GDS_BASE        ?= $(BUILD)/flow/final.gds
GDS_OTHER       ?= $(BUILD)/eco2/flow/final.gds
# layers that a metal-only ECO may change
GDS_MAY_DIFFER  ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: pool-check pool-check-selftest pool-check-fault gds-layers gds-layers-selftest gds-layers-fault \
        spare-assign-selftest gds-compare-selftest gds-compare-release netlist-compare-release

# ---------------------------------------------------------------- spare pool
# The layouts are not built from here, so a missing DEF fails the check.
pool-check:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_pool.py --base $(POOL_BASE_DEF) --layout $(POOL_LAYOUT_DEF) \
	    --report $(CHECKS_DIR)/pool_check.txt

pool-check-selftest:
	$(PYTHON) scripts/test_check_pool.py

# The same check on a copy of the layout with its first spare moved one site
# to the right must fail.
pool-check-fault:
	mkdir -p $(CHECKS_DIR)
	awk '!moved && /^ *- spare_/ { match($$0, /\( [0-9-]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 480; \
	    $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1); moved = 1 } { print }' \
	    $(POOL_LAYOUT_DEF) > $(CHECKS_DIR)/pool_moved.def
	! cmp -s $(POOL_LAYOUT_DEF) $(CHECKS_DIR)/pool_moved.def
	$(PYTHON) scripts/check_pool.py --base $(POOL_BASE_DEF) --layout $(CHECKS_DIR)/pool_moved.def \
	    --report $(CHECKS_DIR)/pool_check_fault.txt; status=$$?; \
	    echo "pool check on a layout with one spare moved: exit $$status"; test $$status -eq 1

# ---------------------------------------------------------------- GDS layers
gds-layers:
	mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(GDS_BASE) --other $(GDS_OTHER) \
	    --may-differ $(GDS_MAY_DIFFER) --jobs $(THREADS) --report $(CHECKS_DIR)/gds_layers.txt

gds-layers-selftest:
	$(KLAYOUT_PYTHON) scripts/test_compare_gds_layers.py

# The same comparison against a copy of the base with one Activ shape of one
# placed cell moved must fail.
gds-layers-fault:
	mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/move_gds_shape.py --gds $(GDS_BASE) --out $(CHECKS_DIR)/activ_moved.gds --layer 1/0
	$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(GDS_BASE) --other $(CHECKS_DIR)/activ_moved.gds \
	    --may-differ $(GDS_MAY_DIFFER) --jobs $(THREADS) --report $(CHECKS_DIR)/gds_layers_fault.txt; status=$$?; \
	    echo "layer comparison with one Activ shape moved: exit $$status"; test $$status -eq 1

# ---------------------------------------------------------------- spare assignment
spare-assign-selftest:
	$(PYTHON) scripts/test_spare_assign.py

# ---------------------------------------------------------------- GDS against a release
# Each 8k revision's GDS against that of an earlier release, record by record.
# The ring macro's instances gained the generate scope g_macro with the 16k
# part, so their names are mapped back before the property records are
# compared. GDS_RELEASE names the release's build folder.
GDS_RELEASE     ?=
GDS_RENAMES     := --rename .g_macro.u_macro .u_macro --rename _g_macro_u_macro _u_macro

gds-compare-selftest:
	$(KLAYOUT_PYTHON) scripts/test_compare_gds.py

gds-compare-release:
	@test -n "$(GDS_RELEASE)" || { echo "gds-compare-release: set GDS_RELEASE to a release's build folder"; exit 1; }
	@failed=0; for revision in flow eco1/flow eco2/flow; do \
	    echo "---- $$revision"; \
	    $(KLAYOUT_PYTHON) scripts/compare_gds.py $(GDS_RENAMES) $(GDS_RELEASE)/$$revision/final.gds \
	        $(BUILD)/$$revision/final.gds || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------- netlists against a release
# Each 8k revision's synthesized netlist against that of an earlier release,
# byte for byte once the six ring macro instances of the release are given
# their generate scope g_macro. Any other difference fails.
NETLIST_RENAME  := s/\(u_ring\.g_bank\[[0-5]\]\)\.u_sram\.u_macro /\1.u_sram.g_macro.u_macro /

netlist-compare-release:
	@test -n "$(GDS_RELEASE)" || { echo "netlist-compare-release: set GDS_RELEASE to a release's build folder"; exit 1; }
	@failed=0; for synth in synth eco1/synth eco2/synth; do \
	    old=$(GDS_RELEASE)/$$synth/acqmem.v; new=$(BUILD)/$$synth/acqmem.v; \
	    if [ ! -s $$old ] || [ ! -s $$new ]; then echo "$$synth: missing $$old or $$new"; failed=1; continue; fi; \
	    renamed=$$(grep -c 'u_ring\.g_bank\[[0-5]\]\.u_sram\.u_macro ' $$old); \
	    if sed '$(NETLIST_RENAME)' $$old | cmp -s - $$new; then \
	        echo "$$synth: equal, $$renamed ring instance names mapped, $$(wc -l < $$new) lines"; \
	    else \
	        echo "$$synth: DIFFERENT after mapping $$renamed ring instance names:"; \
	        sed '$(NETLIST_RENAME)' $$old | diff - $$new | head -n 10; failed=1; \
	    fi; \
	done; exit $$failed

# ---------------------------------------------------------------- timing models of two revisions
LIBERTY_BASE    ?= $(BUILD)/flow/views/$(TOP)_slow.lib
LIBERTY_OTHER   ?= $(BUILD)/eco1/flow/views/$(TOP)_slow.lib

.PHONY: liberty-compare liberty-compare-selftest

liberty-compare:
	$(PYTHON) scripts/compare_liberty.py $(LIBERTY_BASE) $(LIBERTY_OTHER)

liberty-compare-selftest:
	$(PYTHON) scripts/test_compare_liberty.py
