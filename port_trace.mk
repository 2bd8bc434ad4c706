# ------------------------------------------------------------------------------
# port_trace.mk : output trace comparison against release 1.4
# ------------------------------------------------------------------------------

PORT_TRACE_DIR        ?= $(BUILD)/port_trace
PORT_TRACE_THREADS    ?= 4
PORT_TRACE_FILES      ?=
PORT_TRACE_FAULT      ?= tests/faults/late_ready.patch
PORT_TRACE_FAULT_PORT ?= w_desc_tready

# Mends that change the outputs in the bench runs: the reset that asserts at
# a clock edge (core_reset) and the host access beside the feed's writes to
# other banks (races, an indirect command ends sooner). The reference is
# release 1.4 with these files of the working tree, so that every difference
# from release 1.4 in these runs is shown to come from them.
PORT_TRACE_MENDED     ?= rtl/pcc_reset_sync.sv rtl/pcc_refwin.sv

.PHONY: port-trace port-trace-fault

port-trace:
	python3 scripts/port_trace.py $(if $(PORT_TRACE_FILES),--new-files $(PORT_TRACE_FILES)) \
	    --mended $(PORT_TRACE_MENDED) \
	    --build $(PORT_TRACE_DIR) --threads $(PORT_TRACE_THREADS)

# The planted fault must make the comparison fail on its port. The target
# passes only then, and fails when the comparison passes or cannot run.
port-trace-fault:
	@python3 scripts/port_trace.py --fault $(PORT_TRACE_FAULT) --mended $(PORT_TRACE_MENDED) --build $(PORT_TRACE_DIR) \
	    --report $(PORT_TRACE_DIR)/$(basename $(notdir $(PORT_TRACE_FAULT))).rpt --threads $(PORT_TRACE_THREADS); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q ' $(PORT_TRACE_FAULT_PORT) reference ' \
	        $(PORT_TRACE_DIR)/$(basename $(notdir $(PORT_TRACE_FAULT))).rpt; then \
	    echo "port-trace-fault: $(PORT_TRACE_FAULT) caught on $(PORT_TRACE_FAULT_PORT)"; \
	else \
	    echo "port-trace-fault: $(PORT_TRACE_FAULT) not caught on $(PORT_TRACE_FAULT_PORT) (exit status $$status)"; \
	    exit 1; \
	fi
