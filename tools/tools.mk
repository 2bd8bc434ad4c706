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

# Layout: one Tcl script of flow/, OpenROAD commands only
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Equivalence: synthesis netlist, layout netlist, file list, work folder, threads
LEC_RUN = tools/lec.sh
