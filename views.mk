# ------------------------------------------------------------------------------
# views.mk : hand-off views, clock report and two-instance timing
# ------------------------------------------------------------------------------

TOP        ?= gorzow_pcc
BUILD      ?= build
FLOW_BUILD ?= $(BUILD)/flow
LOG_DIR    ?= $(FLOW_BUILD)/logs
VIEW_DIR   ?= $(BUILD)/views

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Speed grades: one routed layout, judged with each grade's functional SDC.
# The Liberty models are built from the specification's grade and serve both.
GRADES        := 115 125
GRADE         ?= 115
GRADE_SDC_115 := constraints/func.sdc
GRADE_SDC_125 := constraints/func_125.sdc
MODEL_SDC     ?= $(GRADE_SDC_115)

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES), not '$(GRADE)')
endif

# First database of the list that the flow has written, in FLOW_BUILD or in
# the folder given
first_stage = $(firstword $(foreach stage,$(1),$(if $(wildcard $(or $(2),$(FLOW_BUILD))/$(stage).odb),$(stage))))

# A metal-only change keeps the clock tree of the layout it starts from, and
# takes its tree stage from that layout's folder.
TREE_BUILD   ?= $(FLOW_BUILD)
ROUTED_STAGE ?= $(call first_stage,final 7_route)
TREE_STAGE   ?= $(call first_stage,5_cts,$(TREE_BUILD))

# The routed database once there is one, the placed one before
VIEW_STAGE ?= $(or $(ROUTED_STAGE),4_dplace)

export VIEW_DIR

.PHONY: views update-views clock-report view-stage

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_TCL   = flow/views/corner.tcl flow/views/sdc_text.tcl flow/views/annotation.tcl flow/settings.tcl
VIEW_INPUT = $(FLOW_BUILD)/$(VIEW_STAGE).odb $(VIEW_DIR)/stage.txt $(VIEW_TCL)

# Extraction of the routed stage only. The router's own extraction gave about
# 7% more capacitance than sign-off's with the same rules, so OpenROAD's runs
# here, on the stage's DEF.
EXTRACT_RUN = openroad -no_init -exit -threads $(THREADS)
VIEW_SPEF   = $(if $(filter $(VIEW_STAGE),$(ROUTED_STAGE)),$(VIEW_DIR)/$(TOP)_%.spef)
VIEW_SPEFS  = $(foreach corner,$(VIEW_CORNERS),$(subst %,$(corner),$(VIEW_SPEF)))
MODEL_DIR   = $(VIEW_DIR)/work

# Kept after the models are written, since two-instance reads them again
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)

views: $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS)
	@echo "views of $(VIEW_STAGE) in $(VIEW_DIR):"
	@find $(VIEW_DIR)/ -maxdepth 1 -name '$(TOP)*' -printf '  %-40f %s bytes\n' | sort

# Rewritten only when the stage changes, so that a change of stage remakes
# every view.
$(VIEW_DIR)/stage.txt: view-stage
	@mkdir -p $(VIEW_DIR)
	@echo $(VIEW_STAGE) | cmp -s - $@ || echo $(VIEW_STAGE) > $@

$(VIEW_DIR)/$(TOP).lef: $(VIEW_INPUT) flow/views/abstract.tcl $(GRADE_SDC_115) $(GRADE_SDC_125) constraints/shift.sdc
	$(call logged,views_abstract,env VIEW_STAGE=$(VIEW_STAGE) $(PNR_RUN) flow/views/abstract.tcl)
	python3 flow/views/stamp.py $@ $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_func_125.sdc \
	    $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/$(TOP).pins.txt

$(VIEW_DIR)/$(TOP)_%.spef: $(FLOW_BUILD)/$(VIEW_STAGE).def $(VIEW_DIR)/stage.txt $(VIEW_TCL) flow/views/parasitics.tcl
	$(call logged,views_spef_$*,env VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* $(EXTRACT_RUN) flow/views/parasitics.tcl)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUT) $(VIEW_SPEF) flow/views/timing_model.tcl flow/views/merge_checks.py $(GRADE_SDC_115) $(GRADE_SDC_125)
	$(call logged,views_$*,env VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) $(PNR_RUN) flow/views/timing_model.tcl)
	python3 flow/views/merge_checks.py --nominal $(MODEL_DIR)/$(TOP)_$*_nominal.lib \
	    --derated $(MODEL_DIR)/$(TOP)_$*_derated.lib --out $@
	python3 flow/views/stamp.py $@

# The committed hand-off views, which sign-off compares with the rebuilt ones
COMMITTED_VIEWS = $(TOP).lef $(TOP)_func.sdc $(TOP)_func_125.sdc $(TOP).pins.txt $(notdir $(VIEW_LIBS))

update-views: views
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "views/: $(COMMITTED_VIEWS)"

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------

CLOCK_STAGES      ?= $(TREE_STAGE) $(ROUTED_STAGE)
CLOCK_REPORT_ARGS ?=
CLOCK_ROUTED       = $(word 2,$(CLOCK_STAGES))

# The tree stage keeps its placement estimate. The routed stage is timed on
# the views' SPEF of each corner, which make views writes and which must be
# of that stage; make does not extract it here, since its rule would reach
# back through the whole flow.
clock-report:
	@test "$(words $(CLOCK_STAGES))" = 2 || { echo "clock-report: needs the tree and routed databases, found '$(CLOCK_STAGES)'"; exit 2; }
	@test "$$(cat $(VIEW_DIR)/stage.txt 2>/dev/null)" = "$(CLOCK_ROUTED)" \
	    || { echo "clock-report: the views in $(VIEW_DIR) are not of $(CLOCK_ROUTED); run make views"; exit 2; }
	@for corner in $(VIEW_CORNERS); do test -f $(VIEW_DIR)/$(TOP)_$$corner.spef \
	    || { echo "clock-report: no SPEF $(VIEW_DIR)/$(TOP)_$$corner.spef; run make views"; exit 2; }; done
	@mkdir -p $(VIEW_DIR)/clock $(LOG_DIR)
	@set -e; for stage in $(CLOCK_STAGES); do for corner in $(VIEW_CORNERS); do \
	    log=$(LOG_DIR)/clock_$${stage}_$$corner.log; \
	    spef=; database=$(TREE_BUILD)/$$stage.odb; \
	    if [ $$stage = $(CLOCK_ROUTED) ]; then \
	        spef=$(VIEW_DIR)/$(TOP)_$$corner.spef; database=$(FLOW_BUILD)/$$stage.odb; \
	    fi; \
	    rm -f $(VIEW_DIR)/clock/$${stage}_$$corner.csv; \
	    env CLOCK_STAGE=$$stage CLOCK_DATABASE=$$database CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	        $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "clock-report: FAILED, see $$log"; exit 2; }; \
	done; done
	python3 scripts/clock_report.py $(CLOCK_REPORT_ARGS) --report $(VIEW_DIR)/clock/clock_report.rpt \
	    $(foreach stage,$(CLOCK_STAGES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/clock/$(stage)_$(corner).csv))

# ------------------------------------------------------------------------------
# Two abutted instances, models against flat timing
# ------------------------------------------------------------------------------

PAIR_DIR          = $(VIEW_DIR)/two_instance
TWO_INSTANCE_ARGS ?=
TWO_INSTANCES     := $(addprefix two-instance-,$(GRADES))

.PHONY: two-instance two-instance-grades $(TWO_INSTANCES)

two-instance: two-instance-$(GRADE)

two-instance-grades: $(TWO_INSTANCES)

# One folder and report for each grade, with the grade's clocks on the pair
$(TWO_INSTANCES): two-instance-%: views
	@mkdir -p $(PAIR_DIR)/$* $(LOG_DIR)
	python3 scripts/two_instance.py top --netlist $(VIEW_DIR)/$(TOP).v --module $(TOP) --out $(PAIR_DIR)/$*/pair.v
	@set -e; for corner in $(VIEW_CORNERS); do for view in model flat; do \
	    log=$(LOG_DIR)/two_instance_$*_$${view}_$$corner.log; \
	    rm -f $(PAIR_DIR)/$*/$${view}_$$corner.csv; \
	    env PAIR_VIEW=$$view PAIR_CORNER=$$corner PAIR_SDC=$(GRADE_SDC_$*) PAIR_DIR=$(PAIR_DIR)/$* \
	        $(PNR_RUN) scripts/two_instance.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "two-instance: FAILED, see $$log"; exit 2; }; \
	done; done
	python3 scripts/two_instance.py compare $(TWO_INSTANCE_ARGS) --sdc $(GRADE_SDC_$*) \
	    --report $(PAIR_DIR)/two_instance_$*.rpt \
	    $(foreach corner,$(VIEW_CORNERS),$(PAIR_DIR)/$*/model_$(corner).csv $(PAIR_DIR)/$*/flat_$(corner).csv)
