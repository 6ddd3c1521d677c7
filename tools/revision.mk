# Equivalence of the top's synthesized netlist with an earlier revision's
# final netlist, scan outputs removed and scan_en held low on both sides.
# REVISION_NETLIST names the earlier netlist, and REVISION_MARKS the
# localparam lines that differ between the two revisions, each as
# FILE:NAME:VALUE with the earlier revision's value.
#
# Two jobs run. The first compares a synthesis of rtl/ with the earlier
# marks put back against the earlier netlist, and must pass. The second
# compares this revision's own synthesized top with it, and must fail,
# since the marks differ. Together they show that the marks are the only
# difference.
# Included ahead of the first target, this file would make its own target
# the default, so the default goal is put back as it was
revision_default_goal := $(.DEFAULT_GOAL)

REVISION_NETLIST ?=
REVISION_MARKS ?= rtl/dbe_host_regs.sv:REVISION:8'h01 rtl/dbe_tap.sv:IDCODE_VERSION:4'd2
REVISION_DIR ?= $(BUILD)/revision-equiv
REVISION_LIBS = $(call cell_libs,SS,$(LAYOUT_VT)) $(foreach macro,$(MACROS_dbe_top),$(LIB_DIR)/$(macro).lib)

# $(1) golden netlist, $(2) work folder
define revision_job
@rm -rf $(2) && mkdir -p $(2)/in
@cp $(BUILD)/dbe_top/synth/ref.v.boxes $(2)/in/boxes.v
@$(PYTHON) tools/drop_ports.py $(1) $(2)/in/golden.v scan_out
@$(PYTHON) tools/drop_ports.py $(REVISION_NETLIST) $(2)/in/candidate.v scan_out
@{ echo "input_paths:"; \
  echo "  - ['in/golden.v', 'in/boxes.v']"; \
  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
  echo "verilog_design1_top: 'dbe_top'"; \
  echo "verilog_design2_top: 'dbe_top'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(REVISION_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS_dbe_top),'$(clock)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(NUM_CORES)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(2)/job.yaml
endef

.PHONY: revision-equiv
revision-equiv: $(BUILD)/dbe_top/synth.v
	@test -f "$(REVISION_NETLIST)" || { echo "revision-equiv: REVISION_NETLIST must name the earlier revision's final netlist"; exit 1; }
	@rm -rf $(REVISION_DIR)/marks-src && mkdir -p $(REVISION_DIR)/marks-src && cp -r rtl $(REVISION_DIR)/marks-src/
	@$(PYTHON) scripts/set_localparams.py --root $(REVISION_DIR)/marks-src $(foreach mark,$(REVISION_MARKS),"$(mark)")
	@echo "revision-equiv: synthesis with the earlier marks"
	@$(call synth_run,dbe_top,$(REVISION_DIR)/marks.v,$(REVISION_DIR)/marks-synth,$(REVISION_DIR)/marks-synth.log,$(call cell_libs,SS,$(SYNTH_VT)),$(foreach macro,$(MACROS_dbe_top),$(LIB_DIR)/$(macro).lib),$(addprefix $(REVISION_DIR)/marks-src/,$(RTL_FILES_dbe_top)),$(BLACKBOXES_dbe_top),$(SDC_dbe_top)) \
		|| { tail -5 $(REVISION_DIR)/marks-synth.log; exit 1; }
	$(call revision_job,$(REVISION_DIR)/marks.v,$(REVISION_DIR)/marks)
	$(call revision_job,$(BUILD)/dbe_top/synth.v,$(REVISION_DIR)/own)
	@cd $$(realpath $(REVISION_DIR)/marks) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" run.log; echo "revision-equiv: earlier marks, exit $$status (0 needed)"; [ $$status -eq 0 ]
	@cd $$(realpath $(REVISION_DIR)/own) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" run.log; echo "revision-equiv: own marks, exit $$status (1 needed)"; [ $$status -eq 1 ]

.DEFAULT_GOAL := $(revision_default_goal)
