# ------------------------------------------------------------------------------
# gate_mutants.mk : enable mutants of the fine clock gates
# ------------------------------------------------------------------------------

GATE_MUTANTS_FILES   ?= rtl/files.f
GATE_MUTANTS_LIST    ?= tests/mutants/gates.txt
GATE_MUTANTS_DIR     ?= $(BUILD)/gate_mutants
GATE_MUTANTS_JOBS    ?= 2
GATE_MUTANTS_THREADS ?= 8

# The fault cases run too: the operand gate of the correlators tied on is
# seen only with valids off cadence, which early_valids has.
GATE_MUTANTS_EXTRA   ?= $(foreach case,$(FAULT_CASES),+case=$(case))

.PHONY: gate-mutants

# The threads are shared out among the jobs.
gate-mutants:
	python3 scripts/gate_mutants.py --files $(GATE_MUTANTS_FILES) --gates $(GATE_MUTANTS_LIST) \
	    --build $(GATE_MUTANTS_DIR) --jobs $(GATE_MUTANTS_JOBS) --threads $(GATE_MUTANTS_THREADS) \
	    --extra-runs $(GATE_MUTANTS_EXTRA)
