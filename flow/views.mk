# ==============================================================================
# views.mk
# Hand-off views of a revision, and the pin order
# ==============================================================================

VIEWS        ?= $(RESULTS)/views
VIEWS_LOGS   ?= $(REPORTS)/views
VIEWS_PLAN   ?= $(firstword $(wildcard $(RESULTS)/floorplan.json) $(BUILD)/flow/floorplan.json)
VIEW_CORNERS := slow fast
# constraint files of both parts
SDC_NAME     ?= acqmem
# The functional constraints come at each speed grade's lane period, and the
# shift constraints serve both grades.
VIEW_GRADES  ?= 140=7.1428 160=6.25
VIEW_MODES   := $(foreach grade,$(VIEW_GRADES),func_$(firstword $(subst =, ,$(grade)))) shift
# $(call view_period,MODE): LANE_PERIOD=NS for a graded mode, else nothing
view_period   = $(foreach grade,$(VIEW_GRADES),$(if $(filter func_$(firstword $(subst =, ,$(grade))),$(1)),\
                LANE_PERIOD=$(lastword $(subst =, ,$(grade)))))
# the grade at which the layout is closed, whose constraints the models read
VIEW_CLOSED  ?= func_160

# The final stage writes final.odb, final.v and final.spef beside final.def.
# With VIEW_INPUTS empty, the final files are taken as they stand, so that
# make does not revisit the stages of a copy or of an ECO folder.
VIEW_INPUTS  ?= $(RESULTS)/final.def $(RESULTS)/final.gds
VIEW_FILES    = $(addprefix $(VIEWS)/$(TOP),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# $(call VIEW_RUN,STEP,VARIABLES,LOG)
VIEW_RUN = mkdir -p $(VIEWS) $(VIEWS_LOGS) && VIEWS=$(VIEWS) VIEWS_LOGS=$(VIEWS_LOGS) THREADS=$(THREADS) \
           VIEW_STEP=$(1) $(2) $(PNR) flow/views.tcl > $(VIEWS_LOGS)/$(3).log 2>&1 \
           || (tail -20 $(VIEWS_LOGS)/$(3).log; exit 1)

.PHONY: views pin-order pin-order-check
views: $(VIEWS_LOGS)/check.txt
	@cat $<

# ------------------------------------------------------------------ layout and netlist
$(VIEWS)/$(TOP).gds: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/final.gds $@

$(VIEWS)/$(TOP).v: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/final.v $@

# ------------------------------------------------------------------ abstract
$(VIEWS)/$(TOP).lef: $(VIEW_INPUTS) flow/views.tcl
	$(call VIEW_RUN,abstract,,abstract)
	$(call VIEW_RUN,readback,,readback)

# ------------------------------------------------------------------ constraints by mode and grade
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_INPUTS) $(wildcard constraints/$(SDC_NAME)_*.sdc) flow/views.tcl
	$(call VIEW_RUN,sdc,VIEW_MODE=$* VIEW_SDC=constraints/$(SDC_NAME)_$(firstword $(subst _, ,$*)).sdc \
	  $(call view_period,$*),sdc_$*)
	$(call VIEW_RUN,sdc_readback,VIEW_MODE=$*,sdc_readback_$*)

# ------------------------------------------------------------------ parasitics and timing model by corner
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(VIEW_INPUTS) $(VIEWS)/$(TOP)_$(VIEW_CLOSED).sdc flow/views.tcl
	$(call VIEW_RUN,model,VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEW_CLOSED),model_$*)

# ------------------------------------------------------------------ checks
$(VIEWS_LOGS)/check.txt: $(VIEW_FILES) $(VIEWS_PLAN) flow/check_views.py
	$(KLAYOUT_PYTHON) flow/check_views.py --views $(VIEWS) --name $(TOP) --sdc-name $(SDC_NAME) --plan $(VIEWS_PLAN) \
	  --readback $(VIEWS_LOGS)/lef_readback.txt --final-spef $(RESULTS)/final.spef --constraints constraints \
	  --modes $(VIEW_MODES) --lane-periods $(foreach grade,$(VIEW_GRADES),func_$(grade)) \
	  --sdc-log $(VIEWS_LOGS)/sdc_readback_$(VIEW_CLOSED).log --final-timing $(REPORTS)/final_timing.txt \
	  > $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@

# ==============================================================================
# Pin order
# ==============================================================================
# The committed table is written again from the floorplan script and the
# synthesized netlist, and pin-order-check fails when the two differ.

PIN_ORDER     ?= doc/pin_order.csv
PIN_ORDER_DIR  = $(BUILD)/pin_order
PIN_ORDER_RUN  = mkdir -p $(PIN_ORDER_DIR) && $(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) \
                 --tcl $(PIN_ORDER_DIR)/floorplan_data.tcl --json $(PIN_ORDER_DIR)/floorplan.json \
                 --pin-order $(PIN_ORDER_DIR)/pin_order.csv $(if $(FP_SIZE_SOURCE),--size-source $(FP_SIZE_SOURCE)) \
                 > $(PIN_ORDER_DIR)/floorplan.log

pin-order: $(SYNTH_NETLIST) flow/floorplan.py flow/settings.tcl $(PART_SETTINGS)
	$(PIN_ORDER_RUN)
	cp $(PIN_ORDER_DIR)/pin_order.csv $(PIN_ORDER)

pin-order-check: $(SYNTH_NETLIST) flow/floorplan.py flow/settings.tcl $(PART_SETTINGS)
	$(PIN_ORDER_RUN)
	@diff -u $(PIN_ORDER) $(PIN_ORDER_DIR)/pin_order.csv \
	  && echo "pin order: $(PIN_ORDER) matches the floorplan" \
	  || { echo "pin order: $(PIN_ORDER) differs from the floorplan, run make pin-order"; exit 1; }
