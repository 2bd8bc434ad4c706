# ------------------------------------------------------------------------------
# sim.mk : testbench runs in the four-state simulator poppy
# ------------------------------------------------------------------------------

SIM          ?= poppy
SIM_SEED     ?= 1
SIM_DIR      ?= build/bench/poppy
SIM_FILES    := build/bench/files.f
SIM_TOP      := gorzow_pcc_tb
SIM_CASE_DIR ?=
SIM_RTL      ?=

# Bench entries and the core period come from design.json, as in sign-off.
SIM_RUNS   ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
SIM_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

SIM_OPTIONS = -f $(SIM_FILES) --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED)

.PHONY: sim sim-files

sim-files:
	@scripts/run_bench.sh -l $(if $(SIM_RTL),-r $(SIM_RTL))

# A run passes when poppy exits 0 and its last line is BENCH PASS.
sim: sim-files
	@test -n "$(SIM_RUNS)" && test -n "$(SIM_PERIOD)" || { echo "sim: no bench runs or period in design.json"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,/' '___').log; \
	    start=$$(date +%s); \
	    $(SIM) sim $(SIM_OPTIONS) $$args $(if $(SIM_CASE_DIR),+case_dir=$(SIM_CASE_DIR)) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-4s %4d s  %s\n' $$verdict $$(( $$(date +%s) - start )) "$$args"; \
	    [ $$verdict = PASS ] || grep -m 5 'ERROR\|BENCH FAIL' $$log | sed 's/^/     /'; \
	done; \
	echo "sim: $$failed failed, logs in $(SIM_DIR)"; \
	test $$failed -eq 0
