# Commands and options of the synthesis, layout, simulation and equivalence tools.
# The root Makefile includes this file and speaks only of the variables below.

SYNTH     := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
EQUIV     := eqcheck

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl

# DFFHQx4 and DFFLQx4 are the only flip-flops with a Q output and they have
# no scan twin, so flops must map to DFFHQN, which swaps for SDFH after the
# floorplan. Scan cells come only from the scan script, and the smallest
# drives are left out as in the kit's own flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# $(1) level, $(2) netlist, $(3) report folder, $(4) log, $(5) cell libraries,
# $(6) memory libraries, $(7) sources, $(8) black boxes, $(9) constraints.
# The reference for the equivalence proof is written from the same sources,
# without the scan outputs, which the RTL ties low until stitching.
synth_run = DESIGN=$(1) NETLIST=$(2) OUT_DIR=$(3) NUM_CORES=$(NUM_CORES) DONT_USE='$(SYNTH_DONT_USE)' \
	LIB_FILES='$(5)' MACRO_LIB_FILES='$(6)' RTL_FILES='$(7)' BLACKBOXES='$(8)' \
	SDC_FILE=$(9) SDC_READ_DIR=$(SDC_READ_DIR) $(SYNTH) $(SYNTH_SCRIPT) > $(4) 2>&1 && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5) $(6)) $(addprefix --blackbox ,$(8)) \
	--remove-port scan_out --findings $(3)/ref_findings.txt -o $(3)/ref.v $(7) >> $(4) 2>&1

# Equivalence of a layout's netlist with the RTL, scan enable held low.
# The checker refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs one folder below.
# $(1) level, $(2) netlist, $(3) synthesis report folder, $(4) libraries,
# $(5) clocks, $(6) work folder
EQUIV_WALL_S := 900
define equiv_run
@rm -rf $(6) && mkdir -p $(6)/in
@cp $(3)/ref.v $(3)/ref.v.boxes $(6)/in/ && cp -r $(3)/stages $(6)/in/stages
@$(PYTHON) tools/drop_ports.py $(2) $(6)/in/net.v scan_out
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
  $(if $(word 2,$(5)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(NUM_CORES)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(6)/job.yaml
@cd $$(realpath $(6)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; exit $$status
endef
space := $(empty) $(empty)
comma := ,

# Layout: every stage is one script of OpenROAD commands; the few steps that
# need the tool's own commands are procs of the hooks file
# $(1) script, $(2) log
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_run = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(2) $(1) > /dev/null

# Messages that fail a layout stage, found in its log: STA-0360 to STA-0369
# name an object that is not found, STA-0471 an exception that matches
# nothing, and ODB-0370 a flop that the clock tree builder cannot touch.
LAYOUT_FATAL := STA-036[0-9]|STA-0471|ODB-0370
layout_check = ! grep -E '$(LAYOUT_FATAL)' $(1)

# Netlist simulation, four-state from unknown, with the cells' specify
# blocks off. The scripts fill in {files} (a list of sources), {top} and
# {seed}, and add their own plusargs.
SIM_THREADS ?= 3
SIM_NETLIST = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed {seed} --top {top} -f {files}
