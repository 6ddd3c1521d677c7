# Cells by unit of both levels, written to doc/unit_cells.rst. It reads the
# Makefile's variables, so it runs beside it or from an include after them:
#   make -f Makefile -f tools/unit_cells.mk [BUILD=folder] unit-cells
# Each level is synthesized again by the flow's own script with every module
# kept, once with logic optimised over the borders (the flow's cells, grouped
# by module) and once with closed borders, and the flow's synthesis of the
# same sources is its reference.

.PHONY: unit-cells unit-cells-self-test

UNIT_CELLS_DIR ?= $(BUILD)/unit-cells
UNIT_CELLS_DOC ?= doc/unit_cells.rst
UNIT_CELLS_SCRIPT := tools/unit_cells.tcl
UNIT_CELLS_BORDERS := across in_place
UNIT_CELLS_COMMAND ?= make -f Makefile -f tools/unit_cells.mk$(if $(filter-out build,$(BUILD)), BUILD=$(BUILD)) unit-cells

# Units whose parts get rows of their own
UNIT_CELLS_EXPAND_dbe_slice := u_fft
UNIT_CELLS_EXPAND_dbe_top := u_datapath

# $(1) level, $(2) borders, $(3) folder
unit_cells_run = KEEP_HIERARCHY=$(2) SYNTH_SCRIPT=$(SYNTH_SCRIPT) DESIGN=$(1) NETLIST=$(3)/flat.v OUT_DIR=$(3) \
	NUM_CORES=$(NUM_CORES) DONT_USE='$(SYNTH_DONT_USE)' \
	LIB_FILES='$(call cell_libs,SS,$(SYNTH_VT))' MACRO_LIB_FILES='$(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)' \
	RTL_FILES='$(RTL_FILES_$(1))' BLACKBOXES='$(BLACKBOXES_$(1))' SDC_FILE=$(SDC_$(1)) SDC_READ_DIR=$(SDC_READ_DIR) \
	$(SYNTH) $(UNIT_CELLS_SCRIPT) > $(3)/synth.log 2>&1

# The files that the flow's synthesis stamped, as they are now
# $(1) level
unit_cells_same_sources = tail -n +2 $(BUILD)/$(1)/synth.inputs | sha256sum --quiet --check -

# $(1) level, $(2) borders
define unit_cells_rules
$(UNIT_CELLS_DIR)/$(1)/$(2)/results.txt: $(BUILD)/$(1)/synth.v $(UNIT_CELLS_SCRIPT) FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "$(1): synthesis with every module kept, $(2)"
	@$$(call unit_cells_same_sources,$(1)) || { echo "$(1): sources changed since the flow's synthesis"; exit 1; }
	@{ date -u '+date %Y-%m-%d %H:%M:%S UTC'; echo "commit $$$$(git rev-parse --short HEAD 2> /dev/null || echo none)"; \
		git status --porcelain -- $$(RTL_FILES_$(1)) $$(SDC_$(1)) 2> /dev/null | sed 's/^/changed /'; } > $$(@D)/run.txt
	@$$(call unit_cells_run,$(1),$(2),$$(@D)) || { rm -f $$@; tail -20 $$(@D)/synth.log; exit 1; }
	@$$(call unit_cells_same_sources,$(1)) || { rm -f $$@; echo "$(1): sources changed during the run"; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach borders,$(UNIT_CELLS_BORDERS),$(eval $(call unit_cells_rules,$(level),$(borders)))))

UNIT_CELLS_RESULTS := $(foreach level,$(LEVELS),$(foreach borders,$(UNIT_CELLS_BORDERS),$(UNIT_CELLS_DIR)/$(level)/$(borders)/results.txt))
unit_cells_args = --build $(BUILD) --units $(UNIT_CELLS_DIR) \
	--macros '$(sort $(foreach level,$(LEVELS),$(MACROS_$(level))))' --blocks '$(sort $(foreach level,$(LEVELS),$(BLOCKS_$(level))))' \
	$(foreach level,$(LEVELS),--level $(level)$(if $(UNIT_CELLS_EXPAND_$(level)),:$(subst $(space),$(comma),$(UNIT_CELLS_EXPAND_$(level)))))

# One synthesis at a time, each on NUM_CORES threads
.NOTPARALLEL: unit-cells

unit-cells: $(UNIT_CELLS_RESULTS)
	$(PYTHON) scripts/unit_cells.py $(unit_cells_args) --command '$(UNIT_CELLS_COMMAND)' --out $(UNIT_CELLS_DOC)

# The generator on copies of the last run's slice netlists that lose a cell,
# gain an unknown one, hold a statement it cannot read or name a cell outside
# its unit, each of which it must refuse
unit-cells-self-test:
	$(PYTHON) scripts/unit_cells.py $(unit_cells_args) --self-test $(UNIT_CELLS_DIR)/self-test
