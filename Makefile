# ------------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of gorzow_pcc
# ------------------------------------------------------------------------------

include tools/tools.mk
include views.mk
include checks.mk
include paths.mk
include tools/sim.mk
include port_trace.mk
include gate_mutants.mk

TOP        := gorzow_pcc
RTL_LIST   ?= rtl/files.f
# The layout is closed at the 125 MHz grade's period and signed off at both
# grades. Each grade's functional SDC is func.sdc with its own period.
SDC_FUNC   ?= constraints/func_125.sdc
SDC_GRADES := constraints/func.sdc constraints/func_125.sdc
SDC_SHIFT  := constraints/shift.sdc
BUILD      := build
FLOW_BUILD ?= $(BUILD)/flow
SYNTH_DIR  := $(FLOW_BUILD)/synth
LOG_DIR    := $(FLOW_BUILD)/logs
SIGNOFF    ?= signoff
PYTHON_EXE ?= python3

RTL_FILES  = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | \
               while read f; do [ -n "$$f" ] && { [ -f "$$f" ] && echo "$$f" || echo "$(dir $(RTL_LIST))$$f"; }; done)
FLOW_TCL   = flow/settings.tcl flow/setup.tcl tools/pnr_hooks.tcl

export FLOW_BUILD THREADS
export SDC     = $(SDC_FUNC)
export NETLIST = $(SYNTH_DIR)/$(TOP).v

# Runs a step with its log in LOG_DIR and shows the log's end when it fails
define logged
	@mkdir -p $(LOG_DIR)
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo "[$(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -25 $(LOG_DIR)/$(1).log; echo "[$(1)] FAILED, see $(LOG_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: all test model-test fault-cases directed release-faults port-mutants function-signoff own-checks ci synth unit-counts floorplan pdn spares place cts groute route eco gds signoff check-floorplan decap-cap equivalence early picture clean-flow

all: gds

ci: synth place check-floorplan equivalence early

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(SDC_GRADES) tools/synth.sh tools/synth.tcl flow/settings.tcl
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call logged,synth,$(SYNTH_RUN) $(RTL_LIST) $(SDC_FUNC) $(SYNTH_DIR) $(THREADS))
	@grep -E '^(cells|registers|area|worst slack|total negative)' $(SYNTH_DIR)/results.rpt
	@cat $(SYNTH_DIR)/counts.rpt

# Cell counts by unit, from a second synthesis run that keeps the hierarchy;
# the netlist itself is built flat
unit-counts: $(RTL_LIST) $(RTL_FILES) $(SDC_GRADES)
	@mkdir -p $(SYNTH_DIR)/units
	$(call logged,unit_counts,$(UNIT_COUNT_RUN) $(RTL_LIST) $(SDC_FUNC) $(SYNTH_DIR)/units $(THREADS))
	@cat $(SYNTH_DIR)/units/units.rpt

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn:       $(FLOW_BUILD)/2_pdn.odb
spares:    $(FLOW_BUILD)/3_spares.odb
place:     $(FLOW_BUILD)/4_dplace.odb

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(SDC_GRADES) $(FLOW_TCL) flow/floorplan.tcl flow/pins.tcl
	$(call logged,floorplan,$(PNR_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl
	$(call logged,pdn,$(PNR_RUN) flow/pdn.tcl)

$(FLOW_BUILD)/3_gplace.odb: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/scan.tcl
	$(call logged,place,$(PNR_RUN) flow/place.tcl)

$(FLOW_BUILD)/3_spares.odb: $(FLOW_BUILD)/3_gplace.odb flow/spares.tcl
	$(call logged,spares,$(PNR_RUN) flow/spares.tcl)
	@grep -E '^spares:' $(LOG_DIR)/spares.log

$(FLOW_BUILD)/4_dplace.odb: $(FLOW_BUILD)/3_spares.odb flow/dplace.tcl
	$(call logged,dplace,$(PNR_RUN) flow/dplace.tcl)
	@grep -E '^4_dplace:' $(LOG_DIR)/dplace.log

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

cts: $(FLOW_BUILD)/5_cts.odb

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_dplace.odb flow/cts.tcl flow/free_scan.sdc
	$(call logged,cts,$(PNR_RUN) flow/cts.tcl)
	@grep -E '^5_cts' $(LOG_DIR)/cts.log

groute: $(FLOW_BUILD)/6_groute.odb

$(FLOW_BUILD)/6_groute.odb: $(FLOW_BUILD)/5_cts.odb flow/groute.tcl
	$(call logged,groute,$(PNR_RUN) flow/groute.tcl)
	@grep -E '^6_groute' $(LOG_DIR)/groute.log

route: $(FLOW_BUILD)/7_route.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_groute.odb flow/route.tcl
	$(call logged,route,$(PNR_RUN) flow/route.tcl)
	@grep -E '^7_route' $(LOG_DIR)/route.log

eco: $(FLOW_BUILD)/final.def

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/7_route.odb flow/eco.tcl
	$(call logged,eco,$(PNR_RUN) flow/eco.tcl)
	@grep -E '^8_eco' $(LOG_DIR)/eco.log

gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(call logged,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(TOP))
	@tail -1 $(LOG_DIR)/gds.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: synthesis to GDS and the views, then every sign-off
# check at both grades and the own checks. The views are made by a second
# make, which finds the routed database that this one has just written. The
# two configurations run one after the other, since each holds about 9 GB from
# its power check on and its DRC with the kit's extra rules runs several
# processes of about 13 GB together: two DRC phases side by side reach the
# memory of a 47 GB machine. Each configuration's log and time, and the peak
# memory in use on the machine from the first run to the end of the own checks,
# go to the build folder.
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS  = $(TOP) $(TOP)_125

signoff: $(FLOW_BUILD)/final.gds
	$(MAKE) --no-print-directory views
	@status=0; \
	: > $(BUILD)/signoff_times.txt; \
	scripts/memory_peak.sh $(BUILD)/signoff_memory.txt & watcher=$$!; \
	for name in $(SIGNOFF_CONFIGS); do \
	    start=$$(date +%s); \
	    $(SIGNOFF) run signoff/$$name.toml $(SIGNOFF_ARGS) > $(BUILD)/signoff_$$name.log 2>&1; \
	    echo "signoff $$name: $$(( $$(date +%s) - start )) s" >> $(BUILD)/signoff_times.txt; \
	    cat $(BUILD)/signoff_$$name.log; \
	    tail -1 $(BUILD)/signoff_$$name.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	kill $$watcher; wait $$watcher 2> /dev/null; \
	cat $(BUILD)/signoff_times.txt $(BUILD)/signoff_memory.txt; \
	exit $$status

# The project's own checks on the routed layout, for what sign-off does not
# measure. Power and the two-instance comparison depend on the period and run
# at both grades.
own-checks: NETLIST_SCAN  = $(FLOW_BUILD)/final.v
own-checks: NETLIST_POWER = $(FLOW_BUILD)/final.v
own-checks: DEF_POWER     = $(FLOW_BUILD)/final.def
own-checks: check-floorplan check-spares scan-sim xcheck xcheck-routed power-check-grades clock-report two-instance-grades decap-cap reset-outputs port-trace fault-cases directed

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command: function checks with mutants, the model's own tests, the
# directed benches, the tests of the mended faults on release 1.4, the
# one-line mutants that a test must show at the ports, the port-trace
# comparison with release 1.4 and its planted fault, the mutants of the
# power gates, and the flow through placement with its checks
test: model-test function-signoff fault-cases directed release-faults port-mutants port-trace port-trace-fault gate-mutants ci

model-test:
	python3 model/test_model.py

# Directed benches that the case format cannot express
directed:
	scripts/run_directed.sh -b $(BUILD)/directed

# One case for each fault mended since release 1.4. Sign-off's bench takes
# twelve runs, all of them locked, so these run on their own.
FAULT_CASES := stale_packet bank_access early_valids id_reuse head_slip
fault-cases:
	scripts/run_bench.sh -b $(BUILD)/fault_cases $(foreach case,$(FAULT_CASES),'+case=$(case)')

# Each test of a fault mended since release 1.4 must fail on its RTL
release-faults:
	scripts/release_faults.sh $(BUILD)/release_faults

# Each one-line mutant in tests/mutants/ports.txt must fail the test named
# for it
port-mutants:
	python3 scripts/port_mutants.py --list tests/mutants/ports.txt --build $(BUILD)/port_mutants

function-signoff:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_BUILD)/4_dplace.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/4_dplace.def --settings flow/settings.tcl \
	    --report $(FLOW_BUILD)/reports/check_floorplan.rpt

# Capacitance of the decoupling cells and of the layout's own cells, from the
# kit's device models
decap-cap: $(FLOW_BUILD)/final.def
	python3 scripts/decap_cap.py --build $(BUILD)/checks/decap --netlist $(FLOW_BUILD)/final.v \
	    --report $(FLOW_BUILD)/reports/decap_cap.rpt

equivalence: $(FLOW_BUILD)/4_dplace.odb
	$(call logged,equivalence,env HINTS=$(SYNTH_DIR)/hints $(LEC_RUN) $(NETLIST) $(FLOW_BUILD)/4_dplace.v $(SYNTH_DIR)/rtl/files.f $(FLOW_BUILD)/lec $(THREADS))
	@tail -1 $(LOG_DIR)/equivalence.log

early: $(FLOW_BUILD)/4_dplace.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_BUILD)/4_dplace.def -D flow=$(FLOW_BUILD)
	$(SIGNOFF) run signoff/$(TOP)_125.toml --early $(FLOW_BUILD)/4_dplace.def -D flow=$(FLOW_BUILD)

# Picture of a stage's layout, drawn by OpenROAD from the DEF (final by default)
PICTURE_STAGE ?= final
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).def
	@mkdir -p $(FLOW_BUILD)/reports $(LOG_DIR)
	PICTURE_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_BUILD)/reports/$(PICTURE_STAGE).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(FLOW_BUILD)/reports/$(PICTURE_STAGE).png -resize 1200x -colors 32 \
	    PNG8:$(FLOW_BUILD)/reports/$(PICTURE_STAGE)_small.png
	@echo "picture: $(FLOW_BUILD)/reports/$(PICTURE_STAGE).png and $(PICTURE_STAGE)_small.png"

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/lec \
	    $(FLOW_BUILD)/[0-9]_*.odb $(FLOW_BUILD)/[0-9]_*.def $(FLOW_BUILD)/[0-9]_*.v $(FLOW_BUILD)/$(TOP).pins.tcl \
	    $(FLOW_BUILD)/final.*
