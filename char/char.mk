# ============================================================================
# char.mk
# Synchronizer metastability characterization and MTBF
# ============================================================================

# ---------------------------------------------------------------- settings
BUILD          ?= build
PYTHON         ?= python3
MTBF_DIR       ?= $(BUILD)/mtbf
MTBF_SIGNOFF   ?= $(BUILD)/signoff
MTBF_LEVELS    ?= acqmem acqmem_160 acqmem_eco1 acqmem_eco1_160 acqmem_eco2 acqmem_eco2_160
MTBF_CORNERS   ?= slow typ fast
MTBF_JOBS      ?= 4
MTBF_DESIGN    ?= $(or $(TOP),acqmem)

.PHONY: mtbf mtbf-selftest

# ---------------------------------------------------------------- characterization and MTBF
# Reads each level's layout, parasitics and constraints from sign-off's
# outputs, simulates the first-stage flops with the kit's netlists and writes
# tau.csv, mtbf.csv and summary.txt. Exit 2 means a criterion is not met.
mtbf:
	@for level in $(MTBF_LEVELS); do \
	    test -d $(MTBF_SIGNOFF)/$$level || { echo "mtbf: no sign-off output $(MTBF_SIGNOFF)/$$level"; exit 1; }; \
	done
	@mkdir -p $(MTBF_DIR)
	@start=$$(date +%s); \
	$(PYTHON) char/metastability.py $(MTBF_DIR) --signoff $(MTBF_SIGNOFF) --levels $(MTBF_LEVELS) --design $(MTBF_DESIGN) \
	    --corners $(MTBF_CORNERS) --jobs $(MTBF_JOBS); \
	status=$$?; echo "mtbf: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# ---------------------------------------------------------------- rejection checks
mtbf-selftest:
	$(PYTHON) char/test_metastability.py
