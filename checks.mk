# ------------------------------------------------------------------------------
# checks.mk : scan shift, reset X and power checks
# ------------------------------------------------------------------------------

CHECKS_DIR     ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 300

# The placed layout until the routed one exists
NETLIST_SCAN   ?= $(FLOW_BUILD)/4_dplace.v
NETLIST_POWER  ?= $(FLOW_BUILD)/4_dplace.v
DEF_POWER      ?= $(FLOW_BUILD)/4_dplace.def

# RTL file list in place of the design description's files
XCHECK_FILES   ?=
XCHECK_DESIGN  ?= design.json

# Dump windows in ns (start,length): the full-load one lies inside the
# back-to-back bursts of the workload case, the idle one after initialization.
POWER_CORNER      ?= typ
POWER_FULL_WINDOW ?= 60000,50000
POWER_IDLE_WINDOW ?= 20000,50000

# A routed layout is timed on the views' SPEF of the power corner, a placed
# one on the placement estimate. The check itself refuses a routed layout
# without a SPEF.
POWER_SPEF_typ  = $(VIEW_DIR)/$(TOP)_typ_1p20V_25C.spef
POWER_SPEF_slow = $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.spef
ROUTED_DEFS    := 7_route.def 8_eco.def final.def
SPEF_POWER     ?= $(if $(filter $(ROUTED_DEFS),$(notdir $(DEF_POWER))),$(POWER_SPEF_$(POWER_CORNER)))

POWER_CHECKS     := $(addprefix power-check-,$(GRADES))
POWER_BREAKDOWNS := $(addprefix power-breakdown-,$(GRADES))

# Testbench and cases of the power runs
POWER_DESIGN ?= design.json
POWER_BENCH  ?= tb/gorzow_pcc_tb.sv
POWER_CASES  ?= tests/cases

.PHONY: scan-sim xcheck xcheck-routed power-check power-check-grades $(POWER_CHECKS) power-breakdown $(POWER_BREAKDOWNS)

scan-sim:
	python3 scripts/scan_sim.py --netlist $(NETLIST_SCAN) --build $(CHECKS_DIR)/scan \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

xcheck:
	python3 scripts/xcheck.py $(if $(XCHECK_FILES),--files $(XCHECK_FILES)) --design $(XCHECK_DESIGN) \
	    --build $(CHECKS_DIR)/xcheck --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

# The reset check on the routed netlist. The script adds the kit's cell and
# SRAM models to any list, so the list holds the netlist alone.
XCHECK_NETLIST ?= $(FLOW_BUILD)/final.v

xcheck-routed:
	@mkdir -p $(CHECKS_DIR)/xcheck_routed
	@echo $(XCHECK_NETLIST) > $(CHECKS_DIR)/xcheck_routed/files.f
	python3 scripts/xcheck.py --files $(CHECKS_DIR)/xcheck_routed/files.f --build $(CHECKS_DIR)/xcheck_routed \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

power-check: power-check-$(GRADE)

power-check-grades: $(POWER_CHECKS)

# One folder and report for each grade, the bench run at the grade's period.
# The views' SPEF must be of the layout's stage.
$(POWER_CHECKS): power-check-%:
	@$(if $(filter $(VIEW_DIR)/%,$(SPEF_POWER)),test "$$(cat $(VIEW_DIR)/stage.txt 2>/dev/null)" = "$(basename $(notdir $(DEF_POWER)))" \
	    || { echo "power-check: the views in $(VIEW_DIR) are not of $(DEF_POWER); run make views"; exit 2; })
	python3 scripts/power_check.py --netlist $(NETLIST_POWER) --def $(DEF_POWER) --sdc $(GRADE_SDC_$*) \
	    $(if $(SPEF_POWER),--spef $(SPEF_POWER)) --corner $(POWER_CORNER) \
	    --full-window $(POWER_FULL_WINDOW) --idle-window $(POWER_IDLE_WINDOW) \
	    --design $(POWER_DESIGN) --bench $(POWER_BENCH) --cases $(POWER_CASES) \
	    --build $(CHECKS_DIR)/power_$* --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

# Power by unit and group of the routed layout, for the whole workload run
# and the full-load window, at each grade
power-breakdown: $(POWER_BREAKDOWNS)

$(POWER_BREAKDOWNS): power-breakdown-%: $(FLOW_BUILD)/final.def
	@test "$$(cat $(VIEW_DIR)/stage.txt 2>/dev/null)" = final \
	    || { echo "power-breakdown: the views in $(VIEW_DIR) are not of the routed layout; run make views"; exit 2; }
	python3 scripts/power_breakdown.py --netlist $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def \
	    --spef $(POWER_SPEF_typ) --sdc $(GRADE_SDC_$*) --full-window $(POWER_FULL_WINDOW) \
	    --design $(POWER_DESIGN) --bench $(POWER_BENCH) --cases $(POWER_CASES) \
	    --build $(CHECKS_DIR)/breakdown_$* --report $(FLOW_BUILD)/reports/power_breakdown_$*.rpt \
	    --threads $(CHECKS_THREADS) --timeout 3600

# The spare targets of check-floorplan, on the routed layout
.PHONY: check-spares check-floorplan-routed
check-spares: $(FLOW_BUILD)/final.def
	python3 scripts/check_floorplan.py --only spares --def $(FLOW_BUILD)/final.def --settings flow/settings.tcl \
	    --report $(FLOW_BUILD)/reports/check_spares.rpt

# Every target of check-floorplan on the routed layout, for a layout that has
# no placement stage of its own
check-floorplan-routed: $(FLOW_BUILD)/final.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/final.def --settings flow/settings.tcl \
	    --report $(FLOW_BUILD)/reports/check_floorplan_routed.rpt

# ------------------------------------------------------------------------------
# Reset assertion to the output ports
# ------------------------------------------------------------------------------

# The reset asserts at a clock edge, and the clear-to-output arcs are timed
# against the output delays at the slow and fast corners of each grade, on the
# views' SPEF of the routed layout.
RESET_CORNERS := slow_1p08V_125C fast_1p32V_m40C
RESET_DIR      = $(VIEW_DIR)/reset_outputs

.PHONY: reset-outputs
reset-outputs: $(FLOW_BUILD)/final.def
	@test "$$(cat $(VIEW_DIR)/stage.txt 2>/dev/null)" = final \
	    || { echo "reset-outputs: the views in $(VIEW_DIR) are not of the routed layout; run make views"; exit 2; }
	@mkdir -p $(RESET_DIR) $(LOG_DIR)
	@set -e; for grade in $(GRADES); do for corner in $(RESET_CORNERS); do \
	    case $$grade in 115) sdc=$(GRADE_SDC_115) ;; *) sdc=$(GRADE_SDC_125) ;; esac; \
	    log=$(LOG_DIR)/reset_outputs_$${grade}_$$corner.log; rm -f $(RESET_DIR)/$${grade}_$$corner.csv; \
	    env RESET_CORNER=$$corner RESET_SDC=$$sdc RESET_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef \
	        RESET_DATABASE=$(FLOW_BUILD)/final.odb RESET_CSV=$(RESET_DIR)/$${grade}_$$corner.csv \
	        $(PNR_RUN) scripts/reset_outputs.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "reset-outputs: FAILED, see $$log"; exit 2; }; \
	done; done
	python3 scripts/reset_outputs.py --report $(FLOW_BUILD)/reports/reset_outputs.rpt \
	    $(foreach grade,$(GRADES),$(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/$(grade)_$(corner).csv))
