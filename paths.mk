# ------------------------------------------------------------------------------
# paths.mk : worst paths of the routed layout
# ------------------------------------------------------------------------------

TOP        ?= gorzow_pcc
BUILD      ?= build
FLOW_BUILD ?= $(BUILD)/flow
SIGNOFF    ?= signoff

PATHS_DIR   ?= $(BUILD)/worst_paths
PATHS_DEF   ?= $(FLOW_BUILD)/final.def
PATHS_PORTS ?= n_ts[21] s_ts[21]
PATHS_RUNS  := func-slow_1p08V_125C func-fast_1p32V_m40C shift-slow_1p08V_125C shift-fast_1p32V_m40C
PATHS_RPTS  := $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).rpt)

# Sign-off extracts the layout that its configuration names (build/flow in
# the project's own). For a layout elsewhere, give PATHS_CONFIG a copy of the
# configuration that names it, or PATHS_SPEF the parasitics folder of a
# sign-off run on it.
PATHS_CONFIG ?= signoff/$(TOP).toml
PATHS_SPEF   ?= $(PATHS_DIR)/signoff/parasitics
PATHS_SPEFS  := $(PATHS_SPEF)/slow_1p08V_125C.spef $(PATHS_SPEF)/fast_1p32V_m40C.spef

.PHONY: worst-paths

# ------------------------------------------------------------------------------
# Worst paths by mode and corner
# ------------------------------------------------------------------------------

worst-paths: $(PATHS_RPTS)
	@cat $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).log) | grep '^worst paths:'

$(PATHS_DIR)/signoff/parasitics/slow_1p08V_125C.spef $(PATHS_DIR)/signoff/parasitics/fast_1p32V_m40C.spef &: $(PATHS_DEF)
	$(SIGNOFF) run $(PATHS_CONFIG) --only parasitics --out $(PATHS_DIR)/signoff

# One session for each mode and corner, timed as sign-off times them
$(PATHS_DIR)/%.rpt: $(PATHS_DEF) $(PATHS_SPEFS) scripts/worst_paths.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(PATHS_DIR)
	@echo "[worst-paths] $*"
	@env PATHS_MODE=$(word 1,$(subst -, ,$*)) PATHS_CORNER=$(word 2,$(subst -, ,$*)) \
	    PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF)/$(word 2,$(subst -, ,$*)).spef \
	    PATHS_PORTS='$(PATHS_PORTS)' PATHS_REPORT=$@ \
	    openroad -no_init -no_splash -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	    || { tail -20 $(PATHS_DIR)/$*.log; echo "[worst-paths] FAILED, see $(PATHS_DIR)/$*.log"; exit 1; }
