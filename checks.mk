# ------------------------------------------------------------------------------
# checks.mk : scan shift, reset X and power checks
# ------------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 300

# The placed layout until the routed one exists
NETLIST_SCAN   ?= build/flow/4_dplace.v
NETLIST_POWER  ?= build/flow/4_dplace.v
DEF_POWER      ?= build/flow/4_dplace.def
SPEF_POWER     ?=

# RTL file list in place of design.json's files
XCHECK_FILES   ?=

# Dump windows in ns (start,length): the full-load one lies inside the
# back-to-back bursts of the workload case, the idle one after initialization.
POWER_CORNER      ?= typ
POWER_FULL_WINDOW ?= 60000,50000
POWER_IDLE_WINDOW ?= 20000,50000

.PHONY: scan-sim xcheck power-check

scan-sim:
	python3 scripts/scan_sim.py --netlist $(NETLIST_SCAN) --build $(CHECKS_DIR)/scan \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

xcheck:
	python3 scripts/xcheck.py $(if $(XCHECK_FILES),--files $(XCHECK_FILES)) --build $(CHECKS_DIR)/xcheck \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

power-check:
	python3 scripts/power_check.py --netlist $(NETLIST_POWER) --def $(DEF_POWER) \
	    $(if $(SPEF_POWER),--spef $(SPEF_POWER)) --corner $(POWER_CORNER) \
	    --full-window $(POWER_FULL_WINDOW) --idle-window $(POWER_IDLE_WINDOW) \
	    --build $(CHECKS_DIR)/power --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)
