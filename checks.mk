# ------------------------------------------------------------------------------
# checks.mk : scan shift, reset X and power checks
# ------------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 300

# The placed layout until the routed one exists
NETLIST_SCAN   ?= build/flow/4_dplace.v

.PHONY: scan-sim

scan-sim:
	python3 scripts/scan_sim.py --netlist $(NETLIST_SCAN) --build $(CHECKS_DIR)/scan \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)
