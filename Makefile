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

# ---------------------------------------------------------------- part
# PART=16k builds the 16,384-sample part in build/16k: its own top module,
# ring macro and layout settings, and the 140 MHz grade alone, for the base
# and both ECO revisions.
PART           ?= 8k
BUILD          := build
ifeq ($(PART),16k)
TOP            := acqmem_16k
RTL_LIST       := rtl/files_16k.f
RING_MACRO     := RM_IHPSG13_1P_512x64_c2_bm_bist
BUILD          := build/16k
export LANE_PERIOD   := 7.1428
export PART_SETTINGS := $(abspath flow/settings_16k.tcl)
VIEW_GRADES    := 140=7.1428
VIEW_CLOSED    := func_140
PIN_ORDER      := doc/pin_order_16k.csv
ECO_DESIGN     := design_16k.json
MTBF_LEVELS    := acqmem_16k acqmem_16k_eco1 acqmem_16k_eco2
else ifneq ($(PART),8k)
$(error PART is 8k or 16k, not $(PART))
endif

# ---------------------------------------------------------------- build
THREADS        ?= 8
PYTHON         ?= /usr/bin/python3
SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
RESULTS        ?= $(BUILD)/flow
PLACED_DEF     := $(RESULTS)/4_gpl.def
PLACED_NETLIST := $(RESULTS)/4_gpl.v
MODEL_DIR      := $(BUILD)/model

# ---------------------------------------------------------------- sign-off
# Each revision has one layout, closed at the 160 MHz grade and signed off at
# both grades. The early run takes the 160 MHz level, and the mutant and
# coverage runs of the test command the 140 MHz level. Sign-off runs both at
# each grade.
GRADES         := $(if $(filter 16k,$(PART)),140,140 160)
SIGNOFF_CONFIG ?= signoff/$(TOP)$(if $(filter 8k,$(PART)),_160).toml
BENCH_CONFIG   ?= signoff/$(TOP).toml
SIGNOFF_OUT    := $(BUILD)/signoff
# configuration of each grade: signoff/$(TOP)$(call grade_suffix,GRADE).toml
grade_suffix    = $(if $(filter 160,$(1)),_160)

.PHONY: all synth equivalence model bench mutants coverage cases early floorplan-check check

all: synth

include tools/tools.mk
FLOW_MK        ?= flow/flow.mk
include $(FLOW_MK)
include eco/eco.mk
include char/char.mk
include scripts/checks.mk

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

# ---------------------------------------------------------------- speed grades
# The 160 MHz levels read a copy of each revision's design description with
# the lane clock at 6.25 ns, so that their bench and workload power run at
# that period.
GRADE_PERIOD_160 := 6.25

$(BUILD)/grade160/design.json: design.json eco/eco_design.py
	mkdir -p $(@D)
	$(PYTHON) eco/eco_design.py --design $< --out $@ --period lane_clk=$(GRADE_PERIOD_160)

$(BUILD)/%/design_160.json: $(BUILD)/%/design.json eco/eco_design.py
	$(PYTHON) eco/eco_design.py --design $< --out $@ --period lane_clk=$(GRADE_PERIOD_160)

# The ECO revisions' own descriptions are kept, since the patched copy is made
# again whenever one is missing.
.SECONDARY: $(foreach eco,$(ECO_NAMES),$(BUILD)/$(eco)/design.json)

# ---------------------------------------------------------------- sign-off runs
# The bench runs at both lane periods.
.PHONY: bench-140 bench-160

bench: bench-140 bench-160

bench-140:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-160: $(BUILD)/grade160/design.json
	signoff run signoff/$(TOP)_160.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_160

mutants:
	signoff run $(BENCH_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

coverage:
	signoff run $(BENCH_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(THREADS)

# ---------------------------------------------------------------- ECO revisions
# The design and bench checks of each ECO revision run on its patched copy,
# at both lane periods.
.PHONY: $(addsuffix -bench,$(ECO_NAMES)) $(addsuffix -bench-140,$(ECO_NAMES)) $(addsuffix -bench-160,$(ECO_NAMES))

$(addsuffix -bench,$(ECO_NAMES)): %-bench: %-bench-140 %-bench-160

$(addsuffix -bench-140,$(ECO_NAMES)): %-bench-140: %
	signoff run signoff/$(TOP)_$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*_bench

$(addsuffix -bench-160,$(ECO_NAMES)): %-bench-160: % $(BUILD)/%/design_160.json
	signoff run signoff/$(TOP)_$*_160.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*_bench_160

# ---------------------------------------------------------------- lane period sweep
# Sign-off's bench check of every revision at three lane periods around each
# grade, on a design description written for each period
# The 16k part has the 140 MHz grade alone, so its sweep takes each revision
# at the three periods around 7.1428 ns.
ifeq ($(PART),16k)
SWEEP_PERIODS   := 7.13 7.1428 7.15
SWEEP_REVISIONS := base $(ECO_NAMES)
else
SWEEP_PERIODS   := 6.24 6.25 6.26 7.13 7.1428 7.15
SWEEP_REVISIONS := base $(ECO_NAMES)
endif
SWEEP_RUNS      := $(foreach rev,$(SWEEP_REVISIONS),$(foreach period,$(SWEEP_PERIODS),bench-period-$(rev)-$(period)))

sweep_field  = $(word $2,$(subst -, ,$1))
sweep_source = $(if $(filter base,$1),$(ECO_DESIGN),$(BUILD)/$1/design.json)
sweep_config = signoff/$(TOP)$(if $(filter 6.%,$1),_160,)_sweep.toml

.PHONY: bench-periods $(SWEEP_RUNS)

bench-periods: $(SWEEP_RUNS)
	@grep -h "^PASS  bench\|^FAIL  bench" $(addprefix $(BUILD)/sweep/,$(addsuffix .log,$(SWEEP_RUNS:bench-period-%=%)))

$(SWEEP_RUNS): bench-period-%: $(filter-out base,$(SWEEP_REVISIONS))
	@mkdir -p $(BUILD)/sweep
	$(PYTHON) eco/eco_design.py --design $(call sweep_source,$(call sweep_field,$*,1)) --out $(BUILD)/sweep/$*.json \
	    --period lane_clk=$(call sweep_field,$*,2)
	signoff run $(call sweep_config,$(call sweep_field,$*,2)) -D sweep_run=$* -D sweep_design=$(BUILD)/sweep/$*.json \
	    --only lock,design,bench --out $(SIGNOFF_OUT)/sweep/$* > $(BUILD)/sweep/$*.log 2>&1 \
	    || { tail -n 20 $(BUILD)/sweep/$*.log; exit 1; }

# ---------------------------------------------------------------- reference model cases
cases:
	$(PYTHON) model/make_cases.py --check

$(PLACED_DEF): $(RESULTS)/4_gpl.odb

early: $(PLACED_DEF) $(BUILD)/grade160/design.json
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# A level that CI does not place is held to its limits on its synthesized
# netlist, with no taps judged.
.PHONY: early-synth
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# ---------------------------------------------------------------- the 16k part's checks
PART_16K_CHECKS := bench-16k $(addprefix bench-16k-,$(ECO_NAMES)) coverage-16k mutants-16k early-16k pin-order-16k-check
.PHONY: $(PART_16K_CHECKS)

bench-16k:
	$(PART_MAKE) PART=16k bench-140

$(addprefix bench-16k-,$(ECO_NAMES)): bench-16k-%:
	$(PART_MAKE) PART=16k $*-bench-140

coverage-16k:
	$(PART_MAKE) PART=16k coverage

mutants-16k:
	$(PART_MAKE) PART=16k mutants

early-16k:
	$(PART_MAKE) PART=16k early-synth

pin-order-16k-check:
	$(PART_MAKE) PART=16k pin-order-check

# ---------------------------------------------------------------- reset domains
# Sign-off does not judge reset-domain crossings, so this check reads the
# netlist for flops reset from the other domain or sampling such a reset.
RESET_NETLIST  ?= $(SYNTH_NETLIST)

.PHONY: reset-check

reset-check: $(RESET_NETLIST)
	$(PYTHON) scripts/check_reset_domains.py $(RESET_NETLIST)

# ---------------------------------------------------------------- status handshake monitor
# The testbench's monitor of the status handshake reads the register file's
# own signals, which the sign-off bench may not, so it runs here in the runs
# with resets. A run passes only on its BENCH PASS line.
MONITOR_DIR    := $(BUILD)/monitor
MONITOR_TESTS  := reset_parity lane_reset link_reset
MONITOR_PART    = $(if $(filter 16k,$(PART)),ACQMEM_16K)

.PHONY: status-monitor status-monitor-16k

status-monitor:
	@mkdir -p $(MONITOR_DIR); failed=0; for test in $(MONITOR_TESTS); do \
	    $(call simulate_bench,ACQMEM_STATUS_MONITOR $(MONITOR_PART)) $(RTL_FILES) tb/acqmem_tb_pkg.sv tb/acqmem_tb.sv \
	        +test=$$test > $(MONITOR_DIR)/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS' $(MONITOR_DIR)/$$test.log; then \
	        echo "status monitor: $$test passed, $$(grep -o '[0-9]* captures checked' $(MONITOR_DIR)/$$test.log | tail -1)"; \
	    else \
	        failed=1; echo "status monitor: $$test FAILED, see $(MONITOR_DIR)/$$test.log"; \
	        grep -m 5 -i 'error\|fail' $(MONITOR_DIR)/$$test.log; \
	    fi; \
	done; exit $$failed

status-monitor-16k:
	$(PART_MAKE) PART=16k status-monitor

# ---------------------------------------------------------------- floorplan targets
# The legalized placement is held to the targets, since global placement and
# its repair may still leave cells over blockages.
LEGAL_DEF      := $(RESULTS)/5_dpl.def

$(LEGAL_DEF): $(RESULTS)/5_dpl.odb

floorplan-check: $(LEGAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(LEGAL_DEF) --chains $(RESULTS)/scan_chains.txt

# ---------------------------------------------------------------- continuous integration
# Every step runs, also after a failure, and a step that cannot run fails.
CHECK_STEPS    := cases mtbf-selftest pool-check-selftest gds-layers-selftest gds-compare-selftest spare-assign-selftest patched-slack-selftest grade-slack-selftest liberty-compare-selftest bench-140 bench-160 coverage mutants reset-check place equivalence-placed early dpl \
                  floorplan-check pin-order-check $(addsuffix -bench-140,$(ECO_NAMES)) $(addsuffix -bench-160,$(ECO_NAMES)) \
                  status-monitor $(PART_16K_CHECKS) status-monitor-16k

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
# the 16k part's benches take its top module
GATE_SIM_PART   = $(if $(filter 16k,$(PART)),$(call simulate_define,ACQMEM_16K))

.PHONY: scan-sim reset-sim

scan-sim: $(GATE_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(GATE_SIM_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) \
	    --log $(GATE_SIM_DIR)/scan_shift.log -- $(call simulate_netlist,scan_shift_tb) $(GATE_SIM_PART) scripts/scan_shift_tb.sv

reset-sim: $(GATE_NETLIST)
	mkdir -p $(GATE_SIM_DIR)
	@start=$$(date +%s.%N); \
	$(call simulate_netlist,reset_sim_tb) $(GATE_SIM_PART) $(GATE_NETLIST) scripts/reset_sim_tb.sv > $(GATE_SIM_DIR)/reset_sim.log 2>&1; \
	status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	grep -i -e '^reset sim' -e error $(GATE_SIM_DIR)/reset_sim.log; \
	if [ $$status -eq 0 ] && grep -q '^reset sim: control outputs known' $(GATE_SIM_DIR)/reset_sim.log; then \
	    echo "reset sim: passed on $(GATE_NETLIST) in $$seconds s"; \
	else \
	    echo "reset sim: FAILED on $(GATE_NETLIST) (exit $$status, $$seconds s), see $(GATE_SIM_DIR)/reset_sim.log"; exit 1; \
	fi

# ---------------------------------------------------------------- all rules of the kit
# Sign-off runs the kit's main DRC rules on every level. make rules runs them
# with the extra and the density rules on the GDS of each revision of the
# part, side by side, from the part's rules configuration.
RULES_CONFIG   := signoff/$(TOP)_rules.toml
# One core a run: the extra rules take about 2 GB a deck part, and at three
# parts a run the six runs beside the sign-off runs filled the 47 GB machine
# and stopped a sign-off run.
RULES_JOBS     ?= 1
RULES_LEVELS   := $(TOP) $(addprefix $(TOP)_,$(ECO_NAMES))

.PHONY: rules
rules:
	@mkdir -p $(SIGNOFF_OUT); status=0; pids=""; \
	for level in $(RULES_LEVELS); do \
	    case $$level in $(TOP)) dir=$(BUILD) ;; *) dir=$(BUILD)/$${level#$(TOP)_} ;; esac; \
	    test -f $$dir/flow/final.gds || { echo "rules: no GDS $$dir/flow/final.gds"; status=1; continue; }; \
	    signoff run $(RULES_CONFIG) --only drc -j $(RULES_JOBS) --out $(SIGNOFF_OUT)/$${level}_rules \
	        -D rules_level=$${level}_rules -D rules_synth=$$dir/synth/$(TOP).v \
	        -D rules_def=$$dir/flow/final.def -D rules_gds=$$dir/flow/final.gds \
	        > $(SIGNOFF_OUT)/$${level}_rules.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(RULES_LEVELS); do grep -E '^(PASS|FAIL|OPEN|ERROR) +drc|^SIGNOFF' $(SIGNOFF_OUT)/$${level}_rules.log; done; \
	exit $$status

# The whole sign-off starts make rules once every revision's GDS is written
# and collects its result at the end, since the extra rules take about an
# hour beside the sign-off runs.
RULES_STATUS   := $(SIGNOFF_OUT)/rules.status
RULES_WAIT     ?= 14400

.PHONY: rules-start rules-wait
rules-start:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(RULES_STATUS); \
	( $(MAKE) --no-print-directory rules > $(SIGNOFF_OUT)/rules.log 2>&1; echo $$? > $(RULES_STATUS) ) < /dev/null > /dev/null 2>&1 & \
	echo "rules: started on $(RULES_LEVELS)"

rules-wait:
	@waited=0; while [ ! -f $(RULES_STATUS) ]; do \
	    if [ $$waited -ge $(RULES_WAIT) ]; then echo "rules: no result after $$waited s"; exit 1; fi; \
	    sleep 30; waited=$$((waited + 30)); \
	done; \
	cat $(SIGNOFF_OUT)/rules.log; status=$$(cat $(RULES_STATUS)); \
	echo "rules: exit $$status after waiting $$waited s"; test "$$status" = 0

# ---------------------------------------------------------------- whole sign-off
# make signoff signs off all nine levels: the 8k part's three revisions at
# both grades and the 16k part's three at 140 MHz. For each part it rebuilds
# every stage of the base to GDS and views, runs the sign-off command on it
# with the release bars and then the project's own checks on the final netlist
# and layout. It does the same for each ECO revision on the base's routed
# database, and then compares ECO 1's spare pool with the base's and ECO 2's
# GDS with the base's layer by layer, each also on a copy with one known
# fault, which must fail. All DRC rules of the kit run on each revision's GDS
# (make rules) beside these steps, from the moment that the ECO revisions'
# GDS is written, and the synchronizers' MTBF at every level of the part and
# the rules' result come last.
# The two parts' steps run side by side, in two shell jobs, each step also
# after a failure. Each step's output goes to $(BUILD)/steps, and the last
# lines count the steps of each part. make PART=16k signoff runs the 16k
# part's steps alone.
FINAL_DEF      := $(RESULTS)/final.def
FINAL_NETLIST  := $(RESULTS)/final.v
ECO_SIGNOFF    := $(foreach eco,$(ECO_NAMES),$(addprefix $(eco)-,gds views signoff-run equivalence scan-sim \
                  reset-sim reset-check floorplan-check))
BASE_SIGNOFF   := gds views signoff-run scan-sim-final reset-sim-final reset-check-final floorplan-check-final
RULES_FIRST    := gds $(addsuffix -gds,$(ECO_NAMES)) rules-start
SIGNOFF_STEPS_8k  := $(RULES_FIRST) $(BASE_SIGNOFF) $(ECO_SIGNOFF) pool-check pool-check-fault gds-layers \
                     gds-layers-fault mtbf rules-wait
SIGNOFF_STEPS_16k := $(RULES_FIRST) $(BASE_SIGNOFF) $(ECO_SIGNOFF) \
                     $(foreach eco,$(ECO_NAMES),$(eco)-patched-paths $(eco)-patched-signoff) \
                     pool-check pool-check-fault gds-layers gds-layers-fault mtbf rules-wait
SIGNOFF_PARTS  := $(if $(filter 16k,$(PART)),16k,8k 16k)
STEP_LOGS      := $(BUILD)/steps
SIGNOFF_FLAGS  ?= --release
# The two grades of a revision are signed off side by side, each on
# SIGNOFF_THREADS threads, unless the runs record their figures, since both
# then write runs/signoff.csv.
SIGNOFF_THREADS ?= $(THREADS)
GRADE_JOBS     ?= $(if $(filter --record,$(SIGNOFF_FLAGS)),1,2)

.PHONY: signoff $(addprefix signoff-part-,8k 16k) signoff-run scan-sim-final reset-sim-final reset-check-final floorplan-check-final \
        $(addprefix signoff-run-,$(GRADES)) $(addsuffix -views,$(ECO_NAMES)) \
        $(addsuffix -signoff-run,$(ECO_NAMES)) $(foreach grade,$(GRADES),$(addsuffix -signoff-run-$(grade),$(ECO_NAMES)))

signoff-run: $(RESULTS)/final.gds $(BUILD)/grade160/design.json
	$(MAKE) --no-print-directory --output-sync=target -j $(GRADE_JOBS) $(addprefix signoff-run-,$(GRADES))

$(addprefix signoff-run-,$(GRADES)): signoff-run-%:
	signoff run signoff/$(TOP)$(call grade_suffix,$*).toml --out $(SIGNOFF_OUT)/$(TOP)$(call grade_suffix,$*) \
	    -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Each ECO revision is signed off on its own layout with its own configuration.
$(addsuffix -signoff-run,$(ECO_NAMES)): %-signoff-run: %-gds $(if $(filter 160,$(GRADES)),$(BUILD)/%/design_160.json)
	$(MAKE) --no-print-directory --output-sync=target -j $(GRADE_JOBS) $(addprefix $*-signoff-run-,$(GRADES))

$(foreach grade,$(GRADES),$(addsuffix -signoff-run-$(grade),$(ECO_NAMES))):
	signoff run signoff/$(TOP)_$(firstword $(subst -, ,$@))$(call grade_suffix,$(lastword $(subst -, ,$@))).toml \
	    --out $(SIGNOFF_OUT)/$(TOP)_$(firstword $(subst -, ,$@))$(call grade_suffix,$(lastword $(subst -, ,$@))) \
	    -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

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
	@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS); start=$$(date +%s); status=0; pids=""; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory signoff-part-$$part & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(SIGNOFF_PARTS); do \
	    echo "$$part: $$(tail -n 1 $(STEP_LOGS)/$$part.steps 2>/dev/null || echo 'no step ran')"; \
	done; \
	echo "whole sign-off: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The flow takes its paths from the environment, so a sub-make of either part
# starts without the paths that this make exports.
PART_MAKE      = env -u RESULTS -u REPORTS -u SYNTH_NETLIST -u SDC_FUNC $(MAKE) --no-print-directory

# $(call signoff_part,PART): each step of the part in its own sub-make, with
# its output in $(STEP_LOGS)/PART_STEP.log; the verdict lines and, after a
# failure, the log's last lines are printed.
define signoff_part
passed=0; failed=0; : > $(STEP_LOGS)/$(1).steps; \
for step in $(SIGNOFF_STEPS_$(1)); do \
    log=$(STEP_LOGS)/$(1)_$$step.log; begin=$$(date +%s); \
    if $(PART_MAKE) PART=$(1) $$step > $$log 2>&1; then \
        passed=$$((passed + 1)); result=passed; \
    else \
        failed=$$((failed + 1)); result=FAILED; \
    fi; \
    grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $$log | sed 's/^/    /'; \
    if [ $$result = FAILED ]; then tail -n 20 $$log | sed 's/^/    | /'; fi; \
    echo "==== $(1) $$step: $$result ($$(( $$(date +%s) - begin )) s)" | tee -a $(STEP_LOGS)/$(1).steps; \
done; \
echo "$$passed passed, $$failed failed" >> $(STEP_LOGS)/$(1).steps; \
test $$failed -eq 0
endef

$(addprefix signoff-part-,8k 16k): signoff-part-%:
	@mkdir -p $(STEP_LOGS); $(call signoff_part,$*)
