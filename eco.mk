# ------------------------------------------------------------------------------
# eco.mk : first metal-only change on the frozen release 1.2 layout
# ------------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_VIEWS   := $(ECO_DIR)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv rtl/*.f tb/*.sv tb/cells/*.v model/*.py tests/cases/*/*.hex)

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views eco-function eco-picture eco-sequences

# ------------------------------------------------------------------------------
# Patched copy of the RTL, model, bench and cases
# ------------------------------------------------------------------------------

# The cases are written again by the patched model, since the change moves
# the expected output of the runs that it extends. Synthesis reads the copy
# through a file list of its own, since the copy's list names the base's
# paths.
eco-source: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_INPUTS)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_DIR)/files.f
	@cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > ../cases.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@tail -2 $(ECO_DIR)/cases.log
	@touch $@

# Function checks of the change, as CI runs them
eco-function: $(ECO_SRC)/.applied
	cd $(ECO_SRC) && python3 model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Reference netlist and the change on the layout
# ------------------------------------------------------------------------------

# The changed RTL is synthesized only as the reference for equivalence; the
# layout keeps every cell of release 1.2. The views' sub-make runs the base
# rules on the change's folder and leaves these out.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

eco-synth: $(ECO_FLOW)/synth/$(TOP).v

$(ECO_FLOW)/synth/$(TOP).v $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds: LOG_DIR = $(ECO_FLOW)/logs

$(ECO_FLOW)/synth/$(TOP).v: $(ECO_SRC)/.applied $(SDC_GRADES) tools/synth.sh tools/synth.tcl flow/settings.tcl
	@mkdir -p $(ECO_FLOW)/synth $(ECO_FLOW)/logs
	$(call logged,eco1_synth,$(SYNTH_RUN) $(ECO_DIR)/files.f $(SDC_FUNC) $(ECO_FLOW)/synth $(THREADS))
	@grep -E '^(cells|registers|area)' $(ECO_FLOW)/synth/results.rpt

eco-layout: $(ECO_FLOW)/final.def

$(ECO_FLOW)/final.def: $(FLOW_BUILD)/final.def flow/eco1.tcl $(FLOW_TCL)
	@mkdir -p $(ECO_FLOW)/logs
	$(call logged,eco1,env FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(FLOW_BUILD) $(PNR_RUN) flow/eco1.tcl)
	@grep -E '^eco1:' $(ECO_FLOW)/logs/eco1.log | grep -v rerouted

eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(call logged,eco1_gds,$(PYTHON_EXE) flow/gds.py $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds $(TOP))
	@tail -1 $(ECO_FLOW)/logs/eco1_gds.log

endif

# ------------------------------------------------------------------------------
# Hand-off views of the change
# ------------------------------------------------------------------------------

# The views' rules are those of the base, run on the change's folder. The
# routed DEF is taken as it stands, so that make never runs the base flow
# into that folder, and the SPEFs made from an older DEF are removed first,
# since that also keeps make from extracting them again.
eco-views: $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_VIEWS)
	@find $(ECO_VIEWS) -maxdepth 1 -name '*.spef' ! -newer $(ECO_FLOW)/final.def -delete
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEWS) -o $(ECO_FLOW)/final.def

# Pictures of the change: the whole macro and a close view of each fix
eco-picture: $(ECO_FLOW)/final.def flow/eco1_picture.tcl
	@mkdir -p $(ECO_FLOW)/reports
	PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_PNG=$(ECO_FLOW)/reports/eco1.png \
	    PICTURE_REPORT=$(ECO_FLOW)/reports/eco1_spares.rpt \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/eco1_picture.tcl > $(ECO_FLOW)/logs/eco1_picture.log 2>&1
	@for picture in eco1 eco1_e1 eco1_e4; do \
	    convert $(ECO_FLOW)/reports/$$picture.png -resize 1200x -colors 32 PNG8:$(ECO_FLOW)/reports/$${picture}_small.png; \
	done
	@echo "eco-picture: $(ECO_FLOW)/reports/eco1*.png"

# The change's bench and cases on the 1.2 RTL and on the changed RTL: the runs
# that the change extends fail on 1.2, and every run passes on the change.
ECO_EXTENDED := case=short_bursts case=core_reset,cut_min=5 case=ctrl_reset

eco-sequences: $(ECO_SRC)/.applied
	scripts/eco_sequences.sh $(ECO_DIR) $(ECO_EXTENDED)
