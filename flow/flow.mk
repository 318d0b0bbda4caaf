# ==============================================================================
# flow.mk
# Layout stages of acqmem, floorplan to GDS
# ==============================================================================

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SYNTH_NETLIST  ?= build/synth/acqmem.v
SDC_FUNC ?= constraints/acqmem_func.sdc
RESULTS  ?= build/flow
REPORTS  ?= $(RESULTS)/reports
PYTHON   ?= python3
OPENROAD ?= openroad

export FLOW_DIR := $(abspath flow)
export SYNTH_NETLIST SDC_FUNC RESULTS REPORTS THREADS

STAGE_RUN = mkdir -p $(REPORTS) && STAGE=$(1) STAGE_INPUT=$(2) $(PNR) flow/$(1).tcl > $(REPORTS)/$(1).log 2>&1 \
            || (tail -20 $(REPORTS)/$(1).log; exit 1)

.PHONY: floorplan pdn gpl dpl grt place pictures grt-check
floorplan: $(RESULTS)/2_floorplan.odb
pdn:       $(RESULTS)/3_pdn.odb
gpl place: $(RESULTS)/4_gpl.odb
dpl:       $(RESULTS)/5_dpl.odb
grt:       $(RESULTS)/6_grt.odb

# ------------------------------------------------------------------ floorplan
$(RESULTS)/floorplan_data.tcl: flow/floorplan.py flow/settings.tcl $(PART_SETTINGS) $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --tcl $@ --json $(RESULTS)/floorplan.json \
	  --pin-order $(RESULTS)/pin_order.csv $(if $(FP_SIZE_SOURCE),--size-source $(FP_SIZE_SOURCE))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/floorplan_data.tcl flow/2_floorplan.tcl flow/scan_swap.tcl flow/load.tcl flow/save.tcl \
                            flow/checks.tcl
	$(call STAGE_RUN,2_floorplan,netlist)

# ------------------------------------------------------------------ power grid
$(RESULTS)/3_pdn.odb: $(RESULTS)/2_floorplan.odb flow/3_pdn.tcl
	$(call STAGE_RUN,3_pdn,2_floorplan)

# ------------------------------------------------------------------ global placement and scan chains
$(RESULTS)/4_1_gpl.odb: $(RESULTS)/3_pdn.odb flow/4_1_gpl.tcl flow/fences.tcl flow/spares.tcl flow/scan_stitch.tcl \
    flow/settings.tcl $(PART_SETTINGS)
	$(call STAGE_RUN,4_1_gpl,3_pdn)

# The first chain order follows the first placement. The final global
# placement stage stitches it, cuts the chains again by its own places and
# writes that order to scan_chains.txt, which every later step reads.
$(RESULTS)/scan_chains_first.txt: $(RESULTS)/4_1_gpl.odb flow/scan_chains.py
	$(PYTHON) flow/scan_chains.py --flops $(RESULTS)/scan_flops.txt --chains $@

$(RESULTS)/4_gpl.odb: $(RESULTS)/scan_chains_first.txt flow/4_gpl.tcl flow/scan_stitch.tcl flow/scan_chains.py flow/regions.tcl
	export SCAN_ORDER="$(PYTHON) $(abspath flow/scan_chains.py)"; $(call STAGE_RUN,4_gpl,4_1_gpl)

$(RESULTS)/scan_chains.txt: $(RESULTS)/4_gpl.odb
	test -f $@

# ------------------------------------------------------------------ detailed placement
$(RESULTS)/5_dpl.odb: $(RESULTS)/4_gpl.odb flow/5_dpl.tcl
	$(call STAGE_RUN,5_dpl,4_gpl)

# ------------------------------------------------------------------ global route
$(RESULTS)/6_grt.odb: $(RESULTS)/5_dpl.odb flow/6_grt.tcl flow/congestion_map.py
	$(call STAGE_RUN,6_grt,5_dpl)
	$(PYTHON) flow/congestion_map.py --guide $(RESULTS)/6_grt.guide --congestion $(REPORTS)/6_grt_congestion.rpt \
	  --plan $(RESULTS)/floorplan.json --png $(REPORTS)/6_grt_congestion.png --summary $(REPORTS)/6_grt_congestion.txt

# ------------------------------------------------------------------ pictures and checks
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) PICTURE_MODE=$(3) \
          $(OPENROAD) -exit flow/picture.tcl > $(2:.png=_picture.log) 2>&1 || (tail -5 $(2:.png=_picture.log); exit 1)

pictures: $(RESULTS)/6_grt.odb flow/picture.tcl flow/placement_map.py
	$(call PICTURE,$(RESULTS)/2_floorplan.def,$(REPORTS)/2_floorplan.png,layout)
	$(call PICTURE,$(RESULTS)/3_pdn.def,$(REPORTS)/3_pdn.png,layout)
	$(call PICTURE,$(RESULTS)/5_dpl.def,$(REPORTS)/5_dpl.png,layout)
	$(call PICTURE,$(RESULTS)/5_dpl.def,$(REPORTS)/5_dpl_density.png,density)
	$(PYTHON) flow/placement_map.py --def $(RESULTS)/5_dpl.def --plan $(RESULTS)/floorplan.json --png $(REPORTS)/5_dpl_units.png

grt-check: $(RESULTS)/6_grt.odb
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/6_grt.def --chains $(RESULTS)/scan_chains.txt \
	  --guide $(RESULTS)/6_grt.guide --congestion $(REPORTS)/6_grt_congestion.rpt

# ==============================================================================
# Clock tree, detailed route and GDS
# ==============================================================================
# From the clock tree on, every stage times the slow and the fast corner, and
# reads the constraints against the built tree.

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route final gds
cts:   $(RESULTS)/7_cts.odb
route: $(RESULTS)/9_route.odb
final: $(RESULTS)/final.def
gds:   $(RESULTS)/final.gds

# The settings go into each recipe: target-specific variables would pass to
# the earlier stages too, which then timed untreed clocks as propagated.
TREE_STAGE_RUN = export CORNERS="slow fast" CLOCK_TREE_BUILT=$(3); $(call STAGE_RUN,$(1),$(2))
TREE_SCRIPTS   = flow/clock_report.tcl flow/timing.tcl flow/nets.tcl

# ------------------------------------------------------------------ clock tree
$(RESULTS)/7_cts.odb: $(RESULTS)/6_grt.odb flow/7_cts.tcl $(TREE_SCRIPTS)
	$(call TREE_STAGE_RUN,7_cts,6_grt,0)

# ------------------------------------------------------------------ global route with the tree
$(RESULTS)/8_grt.odb: $(RESULTS)/7_cts.odb flow/8_grt.tcl $(TREE_SCRIPTS) flow/congestion_map.py
	$(call TREE_STAGE_RUN,8_grt,7_cts,1)
	$(PYTHON) flow/congestion_map.py --guide $(RESULTS)/8_grt.guide --congestion $(REPORTS)/8_grt_congestion.rpt \
	  --plan $(RESULTS)/floorplan.json --png $(REPORTS)/8_grt_congestion.png --summary $(REPORTS)/8_grt_congestion.txt

# ------------------------------------------------------------------ fill and detailed route
$(RESULTS)/9_route.odb: $(RESULTS)/8_grt.odb flow/9_route.tcl
	$(call TREE_STAGE_RUN,9_route,8_grt,1)

# ------------------------------------------------------------------ routing repair
$(RESULTS)/9_1_fix.odb: $(RESULTS)/9_route.odb flow/9_1_fix.tcl flow/settings.tcl
	$(call TREE_STAGE_RUN,9_1_fix,9_route,1)

# ------------------------------------------------------------------ extraction, final reports and netlist
$(RESULTS)/final.def: $(RESULTS)/9_1_fix.odb flow/10_final.tcl flow/spares.tcl flow/hold_cells.tcl $(TREE_SCRIPTS)
	$(call TREE_STAGE_RUN,10_final,9_1_fix,1)

# ------------------------------------------------------------------ GDS
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(RESULTS)/final.def --top $(TOP) --ring $(RING_MACRO) --gds $@ > $(REPORTS)/gds_merge.log 2>&1 \
	  || (tail -20 $(REPORTS)/gds_merge.log; exit 1)

include flow/views.mk

# ------------------------------------------------------------------ path classes of the lane budget
.PHONY: path-classes
# It reads the final database where it lies and never rebuilds it, so that
# it serves the ECO revisions' folders too (RESULTS=build/eco1/flow).
path-classes: flow/path_classes.tcl
	test -f $(RESULTS)/final.odb -a -f $(RESULTS)/final.spef
	$(call TREE_STAGE_RUN,path_classes,final,1)
	cat $(REPORTS)/final_path_classes.txt $(REPORTS)/final_hold_paths.txt
