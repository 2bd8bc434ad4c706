# ------------------------------------------------------------------------------
# eco_checks.mk : own checks on the first metal-only change
# ------------------------------------------------------------------------------

ECO_CHECKS_DIR = $(ECO_DIR)/checks

# Every own check of the base, run by a second make on the change's folders.
# The change has no placement or clock-tree stage of its own, so the floorplan
# targets are judged on its routed DEF and the clock report takes the tree
# stage from the base layout. The routed DEF and database are taken as they
# stand (-o), so that make never runs the base flow into the change's folder.
ECO_OWN_CHECKS = check-floorplan-routed check-spares scan-sim xcheck xcheck-routed power-check-grades \
                 clock-report two-instance-grades decap-cap

ECO_CHECK_VARS = FLOW_BUILD=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_CHECKS_DIR) \
                 TREE_BUILD=$(FLOW_BUILD) \
                 NETLIST_SCAN=$(ECO_FLOW)/final.v NETLIST_POWER=$(ECO_FLOW)/final.v DEF_POWER=$(ECO_FLOW)/final.def \
                 XCHECK_DESIGN=eco/design.json \
                 POWER_DESIGN=eco/design.json POWER_BENCH=$(ECO_SRC)/tb/gorzow_pcc_tb.sv \
                 POWER_CASES=$(ECO_SRC)/tests/cases

.PHONY: own-checks-eco1

# The RTL reset check and the power runs take the change's own RTL, bench and
# cases, which make eco-source writes.
own-checks-eco1:
	@test -f $(ECO_SRC)/.applied \
	    || { echo "own-checks-eco1: no patched source in $(ECO_SRC); run make eco-source"; exit 2; }
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.odb \
	    $(ECO_OWN_CHECKS)
