# One slice put out of step by a glitch on its frame or reset input, and the
# alignment bits of FLAGS

include tools/align.mk

ALIGN_DIR ?= $(BUILD)/align/run
ALIGN_RTL ?= rtl

# Included ahead of the first target, this file would make its own target
# the default, so the default goal is put back as it was
align_default_goal := $(.DEFAULT_GOAL)

.PHONY: align-glitch

align-glitch:
	@$(PYTHON) tests/align/run_align.py --out $(ALIGN_DIR) --rtl $(ALIGN_RTL) --threads $(NUM_CORES) --case-threads $(ALIGN_CASE_THREADS) --simulator '$(ALIGN_SIM)'

.DEFAULT_GOAL := $(align_default_goal)
