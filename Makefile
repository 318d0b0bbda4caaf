# ============================================================================
# Makefile
# Build, check and sign-off targets of acqmem
# ============================================================================

# ---------------------------------------------------------------- design
TOP            := acqmem
RTL_LIST       ?= rtl/files.f
RTL_FILES       = $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(RTL_LIST) 2>/dev/null)
SDC_FUNC       := constraints/acqmem_func.sdc
SDC_SHIFT      := constraints/acqmem_shift.sdc
SDC_FILES      := $(SDC_FUNC) $(SDC_SHIFT) constraints/acqmem_common.sdc

# ---------------------------------------------------------------- build
BUILD          := build
THREADS        ?= 8
PYTHON         ?= /usr/bin/python3
SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
RESULTS        ?= $(BUILD)/flow
PLACED_DEF     := $(RESULTS)/4_gpl.def
PLACED_NETLIST := $(RESULTS)/4_gpl.v
MODEL_DIR      := $(BUILD)/model

# ---------------------------------------------------------------- sign-off
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT    := $(BUILD)/signoff

.PHONY: all synth equivalence model bench mutants coverage cases early floorplan-check check

all: synth

include tools/tools.mk
FLOW_MK        ?= flow/flow.mk
include $(FLOW_MK)
include eco/eco.mk

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

# ---------------------------------------------------------------- equivalence
NETLIST        ?= $(SYNTH_NETLIST)

equivalence: $(NETLIST) $(SYNTH_NETLIST)
	$(call prove_equal,$(NETLIST),$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(notdir $(basename $(NETLIST))))

# ---------------------------------------------------------------- protocol models
# Each model is checked outside CI. A model that runs past five minutes fails.
MODELS         := $(wildcard formal/*.m)

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@test -n "$(MODELS)" || { echo "model: no formal/*.m to check"; exit 1; }
	mkdir -p $(MODEL_DIR)
	@failed=0; for model in $(MODELS); do \
	    name=$$(basename $$model .m); \
	    echo "---- $$name"; \
	    rumur --threads 8 --output $(MODEL_DIR)/$$name.c $$model \
	    && cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread \
	    && timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	    status=$$?; tail -8 $(MODEL_DIR)/$$name.log 2>/dev/null; \
	    if [ $$status -ne 0 ]; then echo "$$name: FAILED (exit $$status)"; failed=1; else echo "$$name: passed"; fi; \
	done; exit $$failed

# ---------------------------------------------------------------- sign-off runs
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(THREADS)

# ---------------------------------------------------------------- ECO revisions
# The design and bench checks of each ECO revision run on its patched copy.
.PHONY: $(addsuffix -bench,$(ECO_NAMES))

$(addsuffix -bench,$(ECO_NAMES)): %-bench: %
	signoff run signoff/$(TOP)_$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*_bench

# ---------------------------------------------------------------- reference model cases
cases:
	$(PYTHON) model/make_cases.py --check

$(PLACED_DEF): $(RESULTS)/4_gpl.odb

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# ---------------------------------------------------------------- reset domains
# Sign-off does not judge reset-domain crossings, so this check reads the
# netlist for flops reset from the other domain or sampling such a reset.
RESET_NETLIST  ?= $(SYNTH_NETLIST)

.PHONY: reset-check

reset-check: $(RESET_NETLIST)
	$(PYTHON) scripts/check_reset_domains.py $(RESET_NETLIST)

# ---------------------------------------------------------------- floorplan targets
# The legalized placement is held to the targets, since global placement and
# its repair may still leave cells over blockages.
LEGAL_DEF      := $(RESULTS)/5_dpl.def

$(LEGAL_DEF): $(RESULTS)/5_dpl.odb

floorplan-check: $(LEGAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(LEGAL_DEF) --chains $(RESULTS)/scan_chains.txt

# ---------------------------------------------------------------- continuous integration
# Every step runs, also after a failure, and a step that cannot run fails.
CHECK_STEPS    := cases bench coverage mutants reset-check place equivalence-placed early dpl floorplan-check \
                  pin-order-check $(addsuffix -bench,$(ECO_NAMES))

.PHONY: equivalence-placed
equivalence-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equal,$(PLACED_NETLIST),$(notdir $(patsubst %/,%,$(dir $(PLACED_NETLIST))))_$(notdir $(basename $(PLACED_NETLIST))))

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step: passed"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step: FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- scan and reset simulation
# Both run on any netlist of the top: make scan-sim GATE_NETLIST=PATH.
GATE_NETLIST   ?= $(RESULTS)/5_dpl.v
SCAN_CHAINS    ?= $(RESULTS)/scan_chains.txt
GATE_SIM_DIR   := $(BUILD)/gate_sim

.PHONY: scan-sim reset-sim

scan-sim: $(GATE_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(GATE_SIM_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) \
	    --log $(GATE_SIM_DIR)/scan_shift.log -- $(call simulate_netlist,scan_shift_tb) scripts/scan_shift_tb.sv

reset-sim: $(GATE_NETLIST)
	mkdir -p $(GATE_SIM_DIR)
	@start=$$(date +%s.%N); \
	$(call simulate_netlist,reset_sim_tb) $(GATE_NETLIST) scripts/reset_sim_tb.sv > $(GATE_SIM_DIR)/reset_sim.log 2>&1; \
	status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	grep -i -e '^reset sim' -e error $(GATE_SIM_DIR)/reset_sim.log; \
	if [ $$status -eq 0 ] && grep -q '^reset sim: control outputs known' $(GATE_SIM_DIR)/reset_sim.log; then \
	    echo "reset sim: passed on $(GATE_NETLIST) in $$seconds s"; \
	else \
	    echo "reset sim: FAILED on $(GATE_NETLIST) (exit $$status, $$seconds s), see $(GATE_SIM_DIR)/reset_sim.log"; exit 1; \
	fi

# ---------------------------------------------------------------- whole sign-off
# make signoff rebuilds every stage of the base to GDS and views, runs the
# sign-off command on it with the release bars and then the project's own
# checks on the final netlist and layout, and does the same for each ECO
# revision on the base's routed database. Each step runs, also after a
# failure, and the last line counts them.
FINAL_DEF      := $(RESULTS)/final.def
FINAL_NETLIST  := $(RESULTS)/final.v
ECO_SIGNOFF    := $(foreach eco,$(ECO_NAMES),$(addprefix $(eco)-,gds views signoff-run equivalence scan-sim \
                  reset-sim reset-check floorplan-check))
SIGNOFF_STEPS  := gds views signoff-run scan-sim-final reset-sim-final reset-check-final floorplan-check-final \
                  $(ECO_SIGNOFF)
SIGNOFF_FLAGS  ?= --release

.PHONY: signoff signoff-run scan-sim-final reset-sim-final reset-check-final floorplan-check-final \
        $(addsuffix -signoff-run,$(ECO_NAMES)) $(addsuffix -views,$(ECO_NAMES))

signoff-run: $(RESULTS)/final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP) -j $(THREADS) $(SIGNOFF_FLAGS)

# Each ECO revision is signed off on its own layout with its own configuration.
$(addsuffix -signoff-run,$(ECO_NAMES)): %-signoff-run: %-gds
	signoff run signoff/$(TOP)_$*.toml --out $(SIGNOFF_OUT)/$(TOP)_$* -j $(THREADS) $(SIGNOFF_FLAGS)

$(addsuffix -views,$(ECO_NAMES)): %-views: %-gds
	$(MAKE) --no-print-directory views RESULTS=$(BUILD)/$*/flow REPORTS=$(BUILD)/$*/flow/reports VIEW_INPUTS=

scan-sim-final: $(RESULTS)/final.gds
	$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(FINAL_NETLIST)

reset-sim-final: $(RESULTS)/final.gds
	$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(FINAL_NETLIST)

reset-check-final: $(RESULTS)/final.gds
	$(PYTHON) scripts/check_reset_domains.py $(FINAL_NETLIST)

floorplan-check-final: $(RESULTS)/final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --chains $(RESULTS)/scan_chains.txt

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step: passed"; \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step: FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
