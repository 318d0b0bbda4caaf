# ============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# ============================================================================

ifndef TOOLS_MK_READ
TOOLS_MK_READ  := 1

THREADS        ?= 8
PYTHON         ?= /usr/bin/python3
BUILD          ?= build
RESULTS        ?= $(BUILD)/flow

# ---------------------------------------------------------------- kit views
KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RING_MACRO     ?= RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS         := $(RING_MACRO) \
                  RM_IHPSG13_1P_64x64_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS      := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# ---------------------------------------------------------------- synthesis
SYNTHESIZER    := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   ?= medium
SYNTHESIZE      = SYNTH_TOP=$(TOP) SYNTH_RING_MACRO=$(RING_MACRO) RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) \
                  THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
                  $(SYNTHESIZER) $(SYNTH_SCRIPT)

# The ECO patch logic mapped again for area. Registers, latches, clock gates,
# delay and three-state cells are barred, as in synthesis.
ECO_REMAP       = $(SYNTHESIZER) --top eco_patch --lib $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --goal area --effort high --dont-use 'sg13g2_*df*' --dont-use 'sg13g2_dl*' \
                  --dont-use 'sg13g2_*gcp*' --dont-use 'sg13g2_e*' -o {output} {input}

# The same mapping held to the gate types of the spare pool, for a metal-only
# ECO: every cell of the library outside ECO_POOL_MASTERS is barred.
ECO_REMAP_LIB   = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LIB_CELLS   = $(shell sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(ECO_REMAP_LIB))
ECO_POOL_REMAP  = $(SYNTHESIZER) --top eco_patch --lib $(ECO_REMAP_LIB) --goal area --effort high \
                  $(foreach cell,$(filter-out $(ECO_POOL_MASTERS),$(ECO_LIB_CELLS)),--dont-use $(cell)) \
                  -o {output} {input}

# ---------------------------------------------------------------- layout
# The flow's stages run as: $(PNR) SCRIPT. OpenROAD cannot read the router's
# databases, so every stage also writes DEF.
ROUTER         := laypnr
PNR             = $(ROUTER) -threads $(THREADS) -no_splash -exit

# Netlist of a stage database, for the equivalence check.
$(RESULTS)/%.v: $(RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) tools/write_verilog.tcl > $(@:.v=.netlist.log) 2>&1 \
	    || { tail -5 $(@:.v=.netlist.log); exit 1; }

# ---------------------------------------------------------------- simulation
SIMULATOR      := poppy
SIMULATE        = $(SIMULATOR) sim
VERILATE        = $(SIMULATOR) verilate

# ---------------------------------------------------------------- equivalence
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. Scan outputs
# exist only in the netlist and are taken off both sides.
EQUIV_TOOL     := eqcheck
EQUIV_BUDGET_S ?= 3600
EQUIV_ROOT      = $(shell realpath -m $(BUILD))/eqcheck
EQUIV_LIBERTY   = [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]

space          := $(subst ,, )
comma          := ,

# $(call prove_equal,NETLIST,NAME): prove NETLIST equal to the RTL in EQUIV_ROOT/NAME.
define prove_equal
	rm -rf $(EQUIV_ROOT)/$(2)
	mkdir -p $(EQUIV_ROOT)/$(2)/in
	$(SYNTHESIZER) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_ROOT)/$(2)/in/ref.findings -o $(EQUIV_ROOT)/$(2)/in/ref.v \
	    $(RTL_FILES) > $(EQUIV_ROOT)/$(2)/ref.log 2>&1 || { tail -5 $(EQUIV_ROOT)/$(2)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_ROOT)/$(2)/in/ref.findings \
	    && echo "the RTL leaves the values above open, which the netlist must match whatever they hold" || true
	$(PYTHON) tools/remove_ports.py $(TOP) $(1) $(EQUIV_ROOT)/$(2)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_ROOT)/$(2)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck.job > $(EQUIV_ROOT)/$(2)/job.yaml
	cd $(EQUIV_ROOT)/$(2) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' run.log | cut -c1-240; \
	    echo "equivalence of $(1): exit $$status"; exit $$status
endef

# ---------------------------------------------------------------- netlist simulation
# Gate-level runs are four-state and start from the unknown state, with the
# kit's cell and SRAM models read where they lie. Specify blocks are left
# out, since the cells' paths have zero delay and their timing checks only
# set notifiers.
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
GATE_SIM_THREADS ?= 4

# $(call simulate_define,NAME): a define of the sources, for the command line
# of simulate_netlist.
simulate_define = +define+$(1)

# $(call simulate_bench,DEFINE...): the RTL testbench with the kit's cell and
# SRAM models; the sources and plusargs follow on the command line.
simulate_bench = $(SIMULATOR) sim +define+FUNCTIONAL $(addprefix +define+,$(1)) --timescale 1ns/1ps --seed 1 \
                 --threads 1 --build-threads 2 --top acqmem_tb -nospecify $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) -Irtl -Itb

# $(call simulate_netlist,TOP): the sources and plusargs follow on the command line.
simulate_netlist = $(SIMULATE) -nospecify +define+FUNCTIONAL --seed 1 \
                   --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) \
                   --top $(1) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)

endif
