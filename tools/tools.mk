# ------------------------------------------------------------------------------
# tools.mk : tool names and command lines for the Makefile
# ------------------------------------------------------------------------------

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
LEC     ?= eqcheck
THREADS ?= 4

# Synthesis: file list, constraints, output folder, threads. --no-guess turns
# an SDC line that matches nothing (SDC-002) into an error.
SYNTH_RUN = $(SYNTH) --no-guess tools/synth.tcl

# Layout: one Tcl script of flow/, OpenROAD commands only
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Equivalence: netlist, file list, work folder, threads
LEC_RUN = tools/lec.sh
