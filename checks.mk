# ------------------------------------------------------------------------------
# checks.mk : scan shift, reset X and power checks
# ------------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 300

# The placed layout until the routed one exists
NETLIST_SCAN   ?= build/flow/4_dplace.v

# RTL file list in place of design.json's files
XCHECK_FILES   ?=

.PHONY: scan-sim xcheck

scan-sim:
	python3 scripts/scan_sim.py --netlist $(NETLIST_SCAN) --build $(CHECKS_DIR)/scan \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

xcheck:
	python3 scripts/xcheck.py $(if $(XCHECK_FILES),--files $(XCHECK_FILES)) --build $(CHECKS_DIR)/xcheck \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)
