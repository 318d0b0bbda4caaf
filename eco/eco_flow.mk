# ============================================================================
# eco_flow.mk
# ECO layout on the base routed database
# ============================================================================

# ---------------------------------------------------------------- revision
# make eco2-gds runs the whole ECO stage for eco2, and eco-gds does the same
# for ECO_DIR, which may hold a trial source copy made from ECO_TRIAL_PATCH.
ECO            ?= eco2
ECO_DIR        ?= $(BUILD)/$(ECO)
ECO_RTL_LIST    = $(ECO_DIR)/files.f
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_NETLIST     = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RESULTS     = $(ECO_DIR)/flow
ECO_REPORTS     = $(ECO_RESULTS)/reports
ECO_THREADS    ?= 4
ECO_REUSE      ?= function

# base routed database, read and never written
ECO_BASE       ?= $(BUILD)/flow
ECO_BASE_STAGE ?= 9_1_fix
ECO_BASE_SYNTH ?= $(BUILD)/synth/$(TOP).v

# ECO 2 is a metal-only change on the base's spare pool: its patch is mapped
# onto the pool's gate types alone, and each gate takes a free spare. ECO 1
# adds its cells in free sites.
ECO_MODE_eco1  := cells
ECO_MODE_eco2  := metal
ECO_MODE       ?= $(or $(ECO_MODE_$(ECO)),cells)
ECO_BASE_DEF   ?= $(ECO_BASE)/final.def
ECO_USED_SPARES ?=
ECO_POOL_MASTERS := $(shell sed -n 's/^set eco_pool_masters *{\(.*\)}/\1/p' flow/settings.tcl)
ECO_CELL_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
metal_only      = $(filter metal,$(ECO_MODE))

ECO_STEPS      := gds equivalence scan-sim reset-sim reset-check floorplan-check
ECO_TARGETS    := $(foreach eco,$(ECO_NAMES),$(foreach step,synth patch spares patched-paths patched-signoff $(ECO_STEPS),$(eco)-$(step)))

.PHONY: $(ECO_TARGETS) $(addprefix eco-,synth patch spares patched-paths patched-signoff $(ECO_STEPS))

$(ECO_TARGETS):
	$(MAKE) --no-print-directory $(patsubst $(firstword $(subst -, ,$@))-%,eco-%,$@) ECO=$(firstword $(subst -, ,$@))

# ---------------------------------------------------------------- trial source copy
# A patch kept outside eco/ gives a trial revision in ECO_DIR.
ECO_TRIAL_PATCH ?=

ifneq ($(ECO_TRIAL_PATCH),)
$(ECO_DIR)/design.json: $(ECO_BASE_FILES) $(ECO_TRIAL_PATCH) eco/eco_design.py
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r $(ECO_COPIED) $(ECO_DIR)/src/
	patch -d $(ECO_DIR)/src -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_TRIAL_PATCH)
	$(PYTHON) eco/eco_design.py --design $(ECO_DIR)/src/$(ECO_DESIGN) --prefix $(ECO_DIR)/src --out $@ \
	    --list $(ECO_RTL_LIST)
endif

# ---------------------------------------------------------------- synthesis of the patched RTL
eco-synth: $(ECO_NETLIST)

# The synthesis rule itself names this netlist in the sub-make.
ifneq ($(abspath $(SYNTH_NETLIST)),$(abspath $(ECO_NETLIST)))
$(ECO_NETLIST): $(ECO_DIR)/design.json $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(ECO_THREADS)
endif

# ---------------------------------------------------------------- base copy
ECO_FILES       = $(addprefix $(ECO_RESULTS)/,eco_base.odb eco_base.v eco_patch.tcl 11_eco.odb final.def final.gds)
$(ECO_FILES): THREADS = $(ECO_THREADS)

# The base files are read where they lie and are never made here: a copy
# is taken whenever the base is newer, and keeps the base's time.
.PHONY: eco-base-check
eco-base-check:
	@for file in $(ECO_BASE)/$(ECO_BASE_STAGE).odb $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/floorplan_data.tcl \
	    $(ECO_BASE_SYNTH) $(if $(metal_only),$(ECO_BASE_DEF)); do \
	    test -f $$file || { echo "eco: no base file $$file"; exit 1; }; done

# A metal-only change also takes the base's DEF, which holds the same layout
# as its routed database, for the spare assignment.
$(ECO_RESULTS)/eco_base.odb: eco-base-check
	mkdir -p $(ECO_REPORTS)
	test $@ -nt $(ECO_BASE)/$(ECO_BASE_STAGE).odb -a $@ -nt $(ECO_BASE_SYNTH) \
	    $(if $(metal_only),-a -f $(ECO_RESULTS)/eco_base.def -a ! $(ECO_BASE_DEF) -nt $@) || { \
	    cp -p $(ECO_BASE)/$(ECO_BASE_STAGE).odb $@; \
	    cp -p $(ECO_BASE_SYNTH) $(ECO_RESULTS)/eco_base_synth.v; \
	    cp -p $(ECO_BASE)/floorplan_data.tcl $(ECO_RESULTS)/floorplan_data.tcl; \
	    cp -p $(ECO_BASE)/scan_chains.txt $(ECO_RESULTS)/eco_base_chains.txt; \
	    $(if $(metal_only),cp -p $(ECO_BASE_DEF) $(ECO_RESULTS)/eco_base.def;) \
	    touch -r $(ECO_BASE)/$(ECO_BASE_STAGE).odb $@; }

$(ECO_RESULTS)/eco_base.v: $(ECO_RESULTS)/eco_base.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) tools/write_verilog.tcl > $(ECO_REPORTS)/eco_base_netlist.log 2>&1 \
	    || { tail -5 $(ECO_REPORTS)/eco_base_netlist.log; exit 1; }

# ---------------------------------------------------------------- cone patch
ECO_LIBERTY    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

eco-patch: $(ECO_RESULTS)/eco_patch.tcl

ECO_MAPPING     = $(if $(metal_only),--remap "$(ECO_POOL_REMAP)" --allowed-masters $(ECO_POOL_MASTERS),--remap "$(ECO_REMAP)")
# A new pin takes the nearest of at most ECO_CANDIDATES base nets of its
# function that has room under the fanout limit.
ECO_CANDIDATES ?= 1000
# The base's spare pool is no part of its synthesis.
ECO_LAYOUT_ONLY := 'spare_*'
# The finished flags' clear decoder keeps its outputs' names, but a change of
# its enable is mended at the enable by one gate, not at each of 64 outputs.
ECO_NAMED_EXCEPT := 'u_segment_manager.u_clear_decoder.*'

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_NETLIST) $(ECO_RESULTS)/eco_base.v scripts/eco_cones.py tools/tools.mk \
    $(if $(metal_only),flow/settings.tcl)
	$(PYTHON) scripts/eco_cones.py --base $(ECO_RESULTS)/eco_base_synth.v --new $(ECO_NETLIST) --layout $(ECO_RESULTS)/eco_base.v \
	    --liberty $(ECO_LIBERTY) --lef $(ECO_MACRO_LEFS) --prefix $(notdir $(ECO_DIR)) --reuse $(ECO_REUSE) \
	    --layout-only $(ECO_LAYOUT_ONLY) --named-except $(ECO_NAMED_EXCEPT) $(ECO_MAPPING) --candidates $(ECO_CANDIDATES) --tcl $@ --report $(ECO_REPORTS)/eco_cones.txt

# ---------------------------------------------------------------- spare assignment
# Each patch gate of a metal-only change takes a free spare of its type near
# the cone's outputs. ECO_USED_SPARES may name spares that an earlier change
# took.
eco-spares: $(ECO_RESULTS)/eco_spares.tcl

$(ECO_RESULTS)/eco_spares.tcl: $(ECO_RESULTS)/eco_patch.tcl $(ECO_RESULTS)/eco_base.odb scripts/spare_assign.py \
    $(ECO_USED_SPARES)
	$(PYTHON) scripts/spare_assign.py --def $(ECO_RESULTS)/eco_base.def --lef $(ECO_CELL_LEF) --patch $< \
	    $(if $(ECO_USED_SPARES),--used $(ECO_USED_SPARES)) --tcl $@ --report $(ECO_REPORTS)/eco_spares.txt

# ---------------------------------------------------------------- layout stages
# Both stages read the base settings and time both corners against the
# built trees, as the flow's last stages do. A third argument names the
# script where it is not flow/STAGE.tcl. The metal-only stage starts the
# router again by ECO_ROUTE_RUN to route the changed nets alone.
ECO_STAGE_RUN = export CORNERS="slow fast" CLOCK_TREE_BUILT=1 RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
                  ECO_PATCH=$(abspath $(ECO_RESULTS)/eco_patch.tcl) ECO_SPARES=$(abspath $(ECO_RESULTS)/eco_spares.tcl) \
                  ECO_BASE_CHAINS=$(abspath $(ECO_RESULTS)/eco_base_chains.txt) ECO_ROUTE_RUN="$(PNR)"; \
                STAGE=$(1) STAGE_INPUT=$(2) $(PNR) flow/$(or $(3),$(1)).tcl > $(ECO_REPORTS)/$(or $(3),$(1)).log 2>&1 \
                  || (tail -20 $(ECO_REPORTS)/$(or $(3),$(1)).log; exit 1)

ifeq ($(ECO_MODE),metal)
$(ECO_RESULTS)/11_eco.odb: $(ECO_RESULTS)/eco_patch.tcl $(ECO_RESULTS)/eco_spares.tcl flow/11_eco_metal.tcl \
    flow/eco_edit.tcl flow/settings.tcl $(PART_SETTINGS)
	$(call ECO_STAGE_RUN,11_eco,eco_base,11_eco_metal)
else
$(ECO_RESULTS)/11_eco.odb: $(ECO_RESULTS)/eco_patch.tcl flow/11_eco.tcl flow/eco_edit.tcl $(TREE_SCRIPTS) flow/settings.tcl \
    $(PART_SETTINGS)
	$(call ECO_STAGE_RUN,11_eco,eco_base)
endif

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/11_eco.odb flow/11_1_eco_final.tcl $(TREE_SCRIPTS)
	$(call ECO_STAGE_RUN,11_1_eco_final,11_eco)

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_RESULTS)/final.def --top $(TOP) --ring $(RING_MACRO) --gds $@ > $(ECO_REPORTS)/gds_merge.log 2>&1 \
	    || (tail -20 $(ECO_REPORTS)/gds_merge.log; exit 1)

eco-gds: $(ECO_RESULTS)/final.gds
	cat $(ECO_REPORTS)/11_eco_changes.txt $(ECO_REPORTS)/final_timing.txt
	$(MAKE) --no-print-directory eco-grade-timing

# ---------------------------------------------------------------- timing at every grade
# The final stage times the layout at the lane period that it is closed at.
# An ECO layout is timed again at the period of each of the part's grades,
# at both corners, and eco-gds fails when any grade misses setup or hold. A
# trial of an ECO on a candidate base (ECO_BASE) is thus judged by its timing
# at every grade as well as by its route.
GRADE_PERIOD_140 ?= 7.1428
ECO_GRADES     = $(foreach grade,$(GRADES),$(grade)=$(GRADE_PERIOD_$(grade)))

.PHONY: eco-grade-timing grade-slack-selftest
eco-grade-timing: $(ECO_RESULTS)/final.def flow/grade_timing.tcl scripts/grade_slack.py
	@set -e; for pair in $(ECO_GRADES); do \
	    grade=$${pair%%=*}; period=$${pair#*=}; report=$(abspath $(ECO_REPORTS))/final_timing_$$grade.txt; rm -f $$report; \
	    echo "grade timing: $(ECO) at $$period ns"; \
	    export CORNERS="slow fast" CLOCK_TREE_BUILT=1 RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	      LANE_PERIOD=$$period GRADE_TIMING=$$report; \
	    STAGE=grade_timing STAGE_INPUT=final $(PNR) flow/grade_timing.tcl > $(ECO_REPORTS)/grade_timing_$$grade.log 2>&1 \
	      || { tail -20 $(ECO_REPORTS)/grade_timing_$$grade.log; exit 1; }; \
	done
	$(PYTHON) scripts/grade_slack.py $(foreach grade,$(GRADES),$(GRADE_PERIOD_$(grade))=$(ECO_REPORTS)/final_timing_$(grade).txt)

grade-slack-selftest:
	$(PYTHON) scripts/test_grade_slack.py

# ---------------------------------------------------------------- checks of the ECO layout
# The project's own checks run on the ECO netlist and DEF, each in the
# revision's own folders.
ECO_EQUIV_ROOT  = $(shell realpath -m $(ECO_DIR))/equivalence

eco-equivalence: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_RESULTS)/final.v RTL_LIST=$(ECO_RTL_LIST) \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_ROOT=$(ECO_EQUIV_ROOT) THREADS=$(ECO_THREADS)

eco-scan-sim: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO_RESULTS)/final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	    GATE_SIM_DIR=$(ECO_DIR)/gate_sim

eco-reset-sim: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(ECO_RESULTS)/final.v GATE_SIM_DIR=$(ECO_DIR)/gate_sim

eco-reset-check: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(ECO_RESULTS)/final.v

# The SRAMs must stand where the base has them.
eco-floorplan-check: $(ECO_RESULTS)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/final.def --chains $(ECO_RESULTS)/scan_chains.txt \
	    --macros-as $(ECO_BASE)/final.def

# ---------------------------------------------------------------- patched endpoints
# The endpoints whose logic the patch changed, and their worst setup and hold
# at the final stage and in the level's sign-off run. SIGNOFF_RUN names the
# run's output folder.
ECO_ENDPOINTS   = $(ECO_RESULTS)/patched_endpoints.txt
ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(TOP)_$(ECO)

.PHONY: eco-patched-paths eco-patched-signoff patched-slack-selftest

$(ECO_ENDPOINTS): $(ECO_RESULTS)/eco_patch.tcl scripts/patched_slack.py
	$(PYTHON) scripts/patched_slack.py endpoints --cones $(ECO_REPORTS)/eco_cones.txt --out $@

eco-patched-paths: $(ECO_RESULTS)/final.def $(ECO_ENDPOINTS) flow/patched_paths.tcl
	export CORNERS="slow fast" CLOCK_TREE_BUILT=1 RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	  PATCHED_ENDPOINTS=$(abspath $(ECO_ENDPOINTS)); \
	STAGE=patched_paths STAGE_INPUT=final $(PNR) flow/patched_paths.tcl > $(ECO_REPORTS)/patched_paths.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/patched_paths.log; exit 1)
	cat $(ECO_REPORTS)/final_patched_paths.txt

eco-patched-signoff: $(ECO_ENDPOINTS)
	$(PYTHON) scripts/patched_slack.py signoff --endpoints $(ECO_ENDPOINTS) --run $(ECO_SIGNOFF_RUN)

patched-slack-selftest:
	$(PYTHON) scripts/test_patched_slack.py
