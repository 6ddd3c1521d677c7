# Proof, sweeps and checks behind the equivalent mutants

include tools/mutants.mk

MUTANTS_DIR ?= $(BUILD)/mutants

# Included ahead of the first target, this file would make its own target
# the default, so the default goal is put back as it was
mutants_default_goal := $(.DEFAULT_GOAL)

.PHONY: equivalent-mutants

equivalent-mutants:
	@$(PYTHON) tests/mutants/run_mutants.py --out $(MUTANTS_DIR) --threads $(NUM_CORES) --simulator '$(MUTANT_SIM)'

.DEFAULT_GOAL := $(mutants_default_goal)
