# ------------------------------------------------------------------------------
# tools.mk : tool names and command lines for the Makefile
# ------------------------------------------------------------------------------

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
LEC     ?= eqcheck
THREADS ?= 4

# Synthesis: file list, constraints, output folder, threads. The wrapper stops
# on an SDC line that matches nothing or cannot run (SDC-002).
SYNTH_RUN = tools/synth.sh

# Cell counts by unit: file list, constraints, output folder, threads
UNIT_COUNT_RUN = tools/unit_counts.sh

# Layout: one Tcl script of flow/, OpenROAD commands only. The few steps that
# use laypnr's own commands are procs in pnr_hooks.tcl.
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)
export PNR_HOOKS = tools/pnr_hooks.tcl

# Equivalence: synthesis netlist, layout netlist, file list, work folder, threads
LEC_RUN = tools/lec.sh
