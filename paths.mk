# ------------------------------------------------------------------------------
# paths.mk : worst paths of the routed layout
# ------------------------------------------------------------------------------

TOP        ?= gorzow_pcc
BUILD      ?= build
FLOW_BUILD ?= $(BUILD)/flow
SIGNOFF    ?= signoff

# The grade sets the functional SDC: 115 (func.sdc) or 125 (func_125.sdc)
PATHS_GRADE ?= 125
PATHS_FUNC  := $(if $(filter 115,$(PATHS_GRADE)),constraints/func.sdc,$(if $(filter 125,$(PATHS_GRADE)),constraints/func_125.sdc,$(error PATHS_GRADE is 115 or 125)))
PATHS_DIR   ?= $(BUILD)/worst_paths_$(PATHS_GRADE)
PATHS_DEF   ?= $(FLOW_BUILD)/final.def
PATHS_PORTS ?= n_ts[21] s_ts[21]
PATHS_RUNS  := func-slow_1p08V_125C func-fast_1p32V_m40C shift-slow_1p08V_125C shift-fast_1p32V_m40C
PATHS_RPTS  := $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).rpt)

# Sign-off extracts the flow folder of PATHS_DEF, or PATHS_SPEF names the
# parasitics folder of a sign-off run on the same layout.
PATHS_CONFIG ?= signoff/$(TOP)$(if $(filter 125,$(PATHS_GRADE)),_125).toml
PATHS_SPEF   ?= $(PATHS_DIR)/signoff/parasitics
PATHS_SPEFS  := $(PATHS_SPEF)/slow_1p08V_125C.spef $(PATHS_SPEF)/fast_1p32V_m40C.spef

.PHONY: worst-paths

# ------------------------------------------------------------------------------
# Worst paths by mode and corner
# ------------------------------------------------------------------------------

worst-paths: $(PATHS_RPTS)
	@cat $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(run).log) | grep '^worst paths:'

$(PATHS_DIR)/signoff/parasitics/slow_1p08V_125C.spef $(PATHS_DIR)/signoff/parasitics/fast_1p32V_m40C.spef &: $(PATHS_DEF)
	$(SIGNOFF) run $(PATHS_CONFIG) --only parasitics -D flow=$(patsubst %/,%,$(dir $(PATHS_DEF))) --out $(PATHS_DIR)/signoff

# One session for each mode and corner, timed as sign-off times them
$(PATHS_DIR)/%.rpt: $(PATHS_DEF) $(PATHS_SPEFS) scripts/worst_paths.tcl constraints/func.sdc constraints/func_125.sdc constraints/shift.sdc
	@mkdir -p $(PATHS_DIR)
	@echo "[worst-paths] $*"
	@env PATHS_MODE=$(word 1,$(subst -, ,$*)) PATHS_CORNER=$(word 2,$(subst -, ,$*)) \
	    PATHS_SDC=$(if $(filter func,$(word 1,$(subst -, ,$*))),$(PATHS_FUNC),constraints/shift.sdc) \
	    PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF)/$(word 2,$(subst -, ,$*)).spef \
	    PATHS_PORTS='$(PATHS_PORTS)' PATHS_REPORT=$@ \
	    openroad -no_init -no_splash -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	    || { tail -20 $(PATHS_DIR)/$*.log; echo "[worst-paths] FAILED, see $(PATHS_DIR)/$*.log"; exit 1; }

# ------------------------------------------------------------------------------
# Clock root padding
# ------------------------------------------------------------------------------

# Slews and early and late arrivals of the cells between each clock port and
# its tree, at every corner
ROOTS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: clock-roots

clock-roots: $(foreach corner,$(ROOTS_CORNERS),$(PATHS_DIR)/roots_$(corner).rpt)
	@for corner in $(ROOTS_CORNERS); do echo "== $$corner"; cat $(PATHS_DIR)/roots_$$corner.rpt; done

$(PATHS_DIR)/roots_%.rpt: $(PATHS_DEF) $(PATHS_SPEF)/slow_1p08V_125C.spef scripts/clock_roots.tcl $(PATHS_FUNC)
	@mkdir -p $(PATHS_DIR)
	@test -f $(PATHS_SPEF)/$*.spef || { echo "clock-roots: no $(PATHS_SPEF)/$*.spef"; exit 1; }
	@env ROOTS_CORNER=$* ROOTS_SPEF=$(PATHS_SPEF)/$*.spef ROOTS_DEF=$(PATHS_DEF) ROOTS_SDC=$(PATHS_FUNC) \
	    ROOTS_REPORT=$@ openroad -no_init -no_splash -exit scripts/clock_roots.tcl > $(PATHS_DIR)/roots_$*.log 2>&1 \
	    || { tail -20 $(PATHS_DIR)/roots_$*.log; echo "[clock-roots] FAILED, see $(PATHS_DIR)/roots_$*.log"; exit 1; }
