# Aoede-DBE implementation: synthesis, floorplan, power grid, placement,
# clock tree and routing of the slice and the top. The tools' own commands
# are in tools/tools.mk.

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include tools/revision.mk
include tools/correlation.mk
include tests/mutants/mutants.mk
include tests/align/align.mk
include tests/eco/eco.mk
include tests/ring_stop.mk

LEVELS := dbe_slice dbe_top

.PHONY: FORCE help ci-flow test signoff readme-picture handoff $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan pdn place clock cts route eco finish picture checks equiv))

help:
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-pdn LEVEL-place LEVEL-cts LEVEL-route LEVEL-eco LEVEL-finish LEVEL-picture LEVEL-checks LEVEL-equiv ci-flow test signoff"
	@echo "levels:  $(LEVELS)"

# Kit
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours. Synthesis maps to RVT and LVT only; the layout's
# timing repair may add SLVT cells, and count_vt.py holds their share.
SYNTH_VT := R L
LAYOUT_VT := R L SL

# $(1) corner (SS, TT or FF), $(2) flavours
cell_libs = $(foreach vt,$(2), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

MACROS_dbe_slice := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
MACROS_dbe_top := fakeram_256x64 fakeram_256x128
BLACKBOXES_dbe_top := dbe_slice

# Hardened blocks that a level places, with the views that their own flow
# hands over. A level above waits on the content stamp of a block's
# hand-off, so that a block rebuilt to the same layout starts nothing anew.
BLOCKS_dbe_top := dbe_slice
VIEW_CORNERS := slow typical fast
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))
block_handoff = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/handoff.stamp)

# Sources and constraints
# Each level's sources are those of its sign-off design file, so a change to
# the top's RTL leaves the slice's synthesis and layout as they are.
design_files = $(shell $(PYTHON) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
RTL_FILES_dbe_slice := $(call design_files,designs/dbe_slice.json)
RTL_FILES_dbe_top := $(call design_files,design.json)
SDC_dbe_slice ?= constraints/dbe_slice.sdc
SDC_dbe_top ?= constraints/dbe_top.sdc
SDC_READ_DIR ?= /opt/signoff

# Content stamp: rewritten only when the named files or settings change, so
# a stage reruns on changed content and not on the dates of a fresh checkout.
# $(1) files, $(2) settings
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis of one level
# $(1) level
define synth_rules
$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call stamp,$$(RTL_FILES_$(1)) $$(SDC_$(1)) $$(SYNTH_SCRIPT) tools/tools.mk,$$(shell $$(SYNTH) --version) $$(SYNTH_VT) $$(MACROS_$(1)) $$(BLACKBOXES_$(1)) $$(PLATFORM_DIR))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1): synthesis"
	@$$(call synth_run,$(1),$$@,$(BUILD)/$(1)/synth,$(BUILD)/$(1)/synth.log,$$(call cell_libs,SS,$$(SYNTH_VT)),$$(foreach macro,$$(MACROS_$(1)),$$(LIB_DIR)/$$(macro).lib),$$(RTL_FILES_$(1)),$$(BLACKBOXES_$(1)),$$(SDC_$(1))) \
		|| { rm -f $$@; tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/$(1)/synth/results.txt

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# Environment of a layout session
# $(1) level
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	SDC_FILE=$(SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_VT='$(LAYOUT_VT)' MACROS='$(MACROS_$(1))' \
	SLOW_LIBS='$(strip $(call cell_libs,SS,$(LAYOUT_VT)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib))' \
	TYPICAL_LIBS='$(strip $(call cell_libs,TT,$(LAYOUT_VT)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_typical.lib))' \
	FAST_LIBS='$(strip $(call cell_libs,FF,$(LAYOUT_VT)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_fast.lib))' \
	MACRO_LIBS='$(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)' \
	BLOCK_LEFS='$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef)'

# One layout stage of one level
# $(1) level, $(2) stage, $(3) previous stage, $(4) database or netlist that it reads
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3).inputs $$(call block_handoff,$(1)) FORCE
	$$(call stamp,flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/*.tsv) $$(filter-out flow/common/picture.tcl flow/common/abstract_lef.tcl,$$(sort $$(wildcard flow/common/*.tcl))) $$(LAYOUT_HOOKS) $$(SDC_$(1)) $$(call block_views,$(1)) $(BUILD)/$(1)/$(3).inputs,$$(shell $$(LAYOUT) --version) $$(LAYOUT_VT) $$(MACROS_$(1)) $$(PLATFORM_DIR))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs $(4)
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log) || { rm -f $$@; tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@$$(call layout_check,$(BUILD)/$(1)/$(2).log) || { rm -f $$@; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,synth,$(BUILD)/$(level)/synth.v $(call block_handoff,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan,$(BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,pdn,$(BUILD)/$(level)/pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),clock,place,$(BUILD)/$(level)/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,clock,$(BUILD)/$(level)/clock.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco,route,$(BUILD)/$(level)/route.odb)))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(level)-clock))

# Hand-off views of a routed level after its last repairs: DEF, netlist and
# GDS, and where the level has an abstract.tcl, its abstract LEF and a
# timing view of each corner in views/. The abstract LEF comes from
# OpenROAD, since the layout tool does not write one.
# $(1) level
define finish_rules
$(BUILD)/$(1)/finish.inputs: $(BUILD)/$(1)/eco.inputs $$(call block_handoff,$(1)) FORCE
	$$(call stamp,scripts/merge_gds.py flow/common/abstract_lef.tcl $$(wildcard flow/$(1)/abstract.tcl) $$(LAYOUT_HOOKS) $(BUILD)/$(1)/eco.inputs $$(call block_handoff,$(1)),$$(shell klayout -v) $$(shell openroad -version) $$(VIEW_CORNERS))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.inputs $(BUILD)/$(1)/eco.odb
	@echo "$(1): finish"
	@cp $(BUILD)/$(1)/eco.def $(BUILD)/$(1)/final.def
	@cp $(BUILD)/$(1)/eco.v $(BUILD)/$(1)/final.v
	@klayout -zz -r scripts/merge_gds.py -rd design=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.tmp.gds \
		-rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(LEF_DIR)/asap7_tech_1x_201209.lef $$(foreach vt,$$(LAYOUT_VT),$$(LEF_DIR)/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(foreach macro,$$(MACROS_$(1)),$$(LEF_DIR)/$$(macro).lef) $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/views/$$(block).lef)" \
		-rd gds="$$(foreach vt,$$(LAYOUT_VT),$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/final.gds)" > $(BUILD)/$(1)/finish.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/finish.log; exit 1; }
	$$(if $$(wildcard flow/$(1)/abstract.tcl),@$$(call finish_abstract,$(1)))
	@mv -f $(BUILD)/$(1)/final.tmp.gds $$@

$(1)-finish: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/handoff.stamp: $(BUILD)/$(1)/final.gds
	$$(call stamp,$(BUILD)/$(1)/final.gds $$(sort $$(wildcard $(BUILD)/$(1)/views/*)),)
endef

# $(1) level
define finish_abstract
mkdir -p $(BUILD)/$(1)/views && \
	$(call layout_env,$(1)) DEF_FILE=$(BUILD)/$(1)/final.def LEF_FILE=$(BUILD)/$(1)/views/$(1).lef \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(BUILD)/$(1)/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null && \
	for corner in $(VIEW_CORNERS); do \
		$(call layout_env,$(1)) CORNER=$$corner \
		$(call layout_run,flow/$(1)/abstract.tcl,$(BUILD)/$(1)/abstract_$$corner.log) || exit 1; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# Picture of a stage's database, drawn from its DEF by OpenROAD
PICTURE_STAGE ?= place

# $(1) level
define picture_rules
$(BUILD)/$(1)/$$(PICTURE_STAGE).png: $(BUILD)/$(1)/$$(PICTURE_STAGE).odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call layout_env,$(1)) DEF_FILE=$(BUILD)/$(1)/$$(PICTURE_STAGE).def IMAGE=$$@ \
	openroad -no_init -no_splash -exit -threads $$(NUM_CORES) -log $(BUILD)/$(1)/picture.log flow/common/picture.tcl > /dev/null

$(1)-picture: $(BUILD)/$(1)/$$(PICTURE_STAGE).png

$(1)-checks: $(BUILD)/$(1)/place.odb
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place.def --reports $(BUILD)/$(1)/reports --lef-dir $$(LEF_DIR) \
		$$(foreach block,$$(BLOCKS_$(1)),--lef $(BUILD)/$$(block)/views/$$(block).lef --block-reports $(BUILD)/$$(block)/reports)
	$$(PYTHON) scripts/count_vt.py $(BUILD)/$(1)/place.def
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# Hand-off views of both levels for chip integration: GDS (the top's with the
# slice merged in), abstract LEF, DEF, netlist, Liberty at each corner, SPEF,
# the constraints of every mode and the top's bump list. The kit's extraction
# rules have one corner, so each level gets one SPEF (LEVEL_nominal.spef) that
# serves every timing corner. Each mode's SDC is written out by OpenROAD from
# the level's constraints on the routed layout, with the port budgets'
# reference registers in place of the sign-off helper. A level with bumps or
# a keep-out gets its abstract cut back from both and a bump list, derived
# from its final DEF. Every view is read back, the netlist, SPEF and SDC at
# each corner, and the target fails if a read fails. The extraction is made
# by a second make, since FLAT_DIR is set further down and the top's final
# DEF may not exist yet when this file is read.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func mbist shift capture
HANDOFF_BUMPS_dbe_top := M9
HANDOFF_KEEPOUT_dbe_top := yes

# $(1) hand-off folder
handoff_views = $(PYTHON) scripts/handoff.py --build $(BUILD) --flat $(FLAT_DIR) --out $(1) \
	--levels '$(LEVELS)' --modes '$(HANDOFF_MODES)' --threads $(NUM_CORES) --openroad $(OPENROAD) --sta $(STA) \
	--kit-lefs '$(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)' \
	$(foreach corner,$(VIEW_CORNERS),--liberty $(corner)='$(strip $(call cell_libs,$(FLAT_LIB_$(corner)),$(LAYOUT_VT)))') \
	$(foreach level,$(LEVELS),--sdc $(level)=$(SDC_$(level)) \
		--macro-lefs $(level)='$(foreach macro,$(MACROS_$(level)),$(LEF_DIR)/$(macro).lef)' \
		--macro-libs $(level)='$(foreach macro,$(MACROS_$(level)),$(LIB_DIR)/$(macro).lib)' \
		$(if $(BLOCKS_$(level)),--blocks $(level)='$(BLOCKS_$(level))') \
		$(if $(HANDOFF_BUMPS_$(level)),--bumps $(level)=$(HANDOFF_BUMPS_$(level))) \
		$(if $(HANDOFF_KEEPOUT_$(level)),--keepout $(level))) \
	--physical-cells '$(FLAT_PHYSICAL)'

handoff: $(foreach level,$(LEVELS),$(level)-finish)
	@$(sub_make) $(foreach level,$(LEVELS),$(FLAT_DIR)/$(level)/layout.spef)
	@$(call handoff_views,$(HANDOFF_DIR))
	@ls -l $(HANDOFF_DIR)

# The read-back on bad copies of views, which it must fail. The slice's: an
# SDC with a port that the netlist lacks, one that sources a file, one that
# names a machine path, and a truncated Liberty file. The top's: the
# abstract as the layout's finish stage writes it, which obstructs the
# keep-out, and a bump list whose first bump has the other rail's net. The
# other views read must still pass. It reads what make handoff left in
# HANDOFF_DIR.
# Workload power of the top by unit and by kind, from sign-off's power
# check (its own folder, or POWER_RUN for another run)
POWER_RUN ?= $(BUILD)/signoff/dbe_top
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --config signoff/dbe_top.toml --def $(BUILD)/dbe_top/final.def \
		--lef $(foreach vt,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS_dbe_top),$(LEF_DIR)/$(macro).lef) $(BUILD)/dbe_slice/views/dbe_slice.lef \
		-o $(POWER_RUN)/power_breakdown.rst --csv $(POWER_RUN)/power_breakdown.csv

.PHONY: handoff-self-test
HANDOFF_SELF_TEST ?= $(BUILD)/handoff-self-test
HANDOFF_SLICE_VIEWS := dbe_slice.v dbe_slice_nominal.spef $(foreach corner,$(VIEW_CORNERS),dbe_slice_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),dbe_slice_$(mode).sdc)
HANDOFF_TOP_VIEWS := dbe_slice.lef dbe_top.def dbe_top_bumps.csv

handoff-self-test:
	@for view in $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff-self-test: no $$view in $(HANDOFF_DIR), make handoff first"; exit 1; }; \
	done
	@test -s $(BUILD)/dbe_top/views/dbe_top.lef || { echo "handoff-self-test: no $(BUILD)/dbe_top/views/dbe_top.lef"; exit 1; }
	@rm -rf $(HANDOFF_SELF_TEST) && mkdir -p $(HANDOFF_SELF_TEST)
	@for view in $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_SELF_TEST)/$$view; done
	@cd $(HANDOFF_SELF_TEST) && rm dbe_slice_func.sdc dbe_slice_shift.sdc dbe_slice_capture.sdc dbe_slice_slow.lib dbe_top_bumps.csv
	@{ cat $(HANDOFF_DIR)/dbe_slice_func.sdc; echo 'set_input_delay 100 -clock core_clk [get_ports samp_valid]'; } > $(HANDOFF_SELF_TEST)/dbe_slice_func.sdc
	@{ echo 'source sdc.tcl'; cat $(HANDOFF_DIR)/dbe_slice_shift.sdc; } > $(HANDOFF_SELF_TEST)/dbe_slice_shift.sdc
	@{ cat $(HANDOFF_DIR)/dbe_slice_capture.sdc; echo '# layout of $(abspath $(HANDOFF_DIR))/dbe_slice.def'; } > $(HANDOFF_SELF_TEST)/dbe_slice_capture.sdc
	@head -c 100000 $(HANDOFF_DIR)/dbe_slice_slow.lib > $(HANDOFF_SELF_TEST)/dbe_slice_slow.lib
	@cp $(BUILD)/dbe_top/views/dbe_top.lef $(HANDOFF_SELF_TEST)/dbe_top.lef
	@awk -F, -v OFS=, '$$1 == "1" { $$2 = ($$2 == "VDD" ? "VSS" : "VDD") } { print }' $(HANDOFF_DIR)/dbe_top_bumps.csv \
		> $(HANDOFF_SELF_TEST)/dbe_top_bumps.csv
	@if $(call handoff_views,$(HANDOFF_SELF_TEST)) --read-only --only-levels dbe_slice --kinds liberty,timing \
		> $(HANDOFF_SELF_TEST)/read.log 2>&1; then echo "handoff: passed bad views of dbe_slice"; exit 1; fi
	@if $(call handoff_views,$(HANDOFF_SELF_TEST)) --read-only --only-levels dbe_top --kinds layout \
		> $(HANDOFF_SELF_TEST)/read_top.log 2>&1; then echo "handoff: passed bad views of dbe_top"; exit 1; fi
	@for reason in $(foreach corner,$(VIEW_CORNERS),'FAIL dbe_slice_func.sdc (OpenSTA, $(corner)): .*samp_valid.* not found' \
		'FAIL dbe_slice_shift.sdc (OpenSTA, $(corner)): line 1 holds .source.' \
		'FAIL dbe_slice_capture.sdc (OpenSTA, $(corner)): line [0-9]* holds an absolute path' \
		'read dbe_slice_mbist.sdc (OpenSTA, $(corner))' 'read dbe_slice_nominal.spef (OpenSTA, $(corner))') \
		'FAIL dbe_slice_slow.lib (OpenSTA): Error: .*dbe_slice_slow.lib line [0-9]*,' 'read dbe_slice_typical.lib' \
		'handoff: FAIL, 5 of 9 views read'; do \
	  grep -q "^$$reason" $(HANDOFF_SELF_TEST)/read.log || { echo "handoff: no line '$$reason'"; cat $(HANDOFF_SELF_TEST)/read.log; exit 1; }; \
	done
	@for reason in 'FAIL dbe_top.lef (OpenROAD): [0-9]* obstructions or pin shapes lie in the keep-out ([0-9. ]*), the first ' \
		'read dbe_top.def (OpenROAD)' 'FAIL dbe_top_bumps.csv (OpenROAD): bump 1 (V[DS][DS] at [0-9. ]*) lands on a V[DS][DS] strap at ' \
		'handoff: FAIL, 1 of 3 views read'; do \
	  grep -q "^$$reason" $(HANDOFF_SELF_TEST)/read_top.log || { echo "handoff: no line '$$reason'"; cat $(HANDOFF_SELF_TEST)/read_top.log; exit 1; }; \
	done; echo "handoff: each bad view failed for its own reason"

# The documents' pictures of both finished levels, drawn from their merged
# GDS, small; they draw what the build holds
readme-picture:
	@mkdir -p doc/images
	@for file in dbe_top/final.gds dbe_top/final.def dbe_slice/final.gds; do \
	  test -f $(BUILD)/$$file || { echo "readme-picture: no $$file in $(BUILD)"; exit 1; }; \
	done
	$(PYTHON) scripts/draw_layout.py $(BUILD)/dbe_top/final.gds doc/images/dbe_top.png --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef-dir $(LEF_DIR) --block dbe_slice --grid M8 M9 --bumps M9.PIN --keepout-def $(BUILD)/dbe_top/final.def
	$(PYTHON) scripts/draw_layout.py $(BUILD)/dbe_slice/final.gds doc/images/dbe_slice.png --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef-dir $(LEF_DIR) --block dbe_slice --grid M5 M6

# Equivalence of the placed netlist with the RTL
CLOCKS_dbe_slice := core_clk
CLOCKS_dbe_top := core_clk ring_clk tck

# $(1) level
define equiv_rules
$(1)-equiv: $(BUILD)/$(1)/place.odb
	@echo "$(1): equivalence of the placed netlist"
	$$(call equiv_run,$(1),$(BUILD)/$(1)/place.v,$(BUILD)/$(1)/synth,$$(call cell_libs,SS,$$(LAYOUT_VT)) $$(foreach macro,$$(MACROS_$(1)),$$(LIB_DIR)/$$(macro).lib),$$(CLOCKS_$(1)),$(BUILD)/$(1)/equiv)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Sign-off: both levels to GDS, then the sign-off command on each, one at a
# time, then the project's own checks of what the command does not measure.
# Every check runs and gives one line (PASS or FAIL, its name, a figure and
# its time), a last line counts them, and the target fails if any failed. A
# check that can't run, times out or prints no verdict fails. Only SIGNOFF
# PASS passes a level, since OPEN leaves items pending. Logs go to
# SIGNOFF_CHECK_DIR. make signoff-checks runs the project's checks alone,
# on what build/ holds, and SIGNOFF_ONLY='scan-sim*' some of them.
.PHONY: signoff-checks signoff-inputs clock-arrival signoff-self-test

SIGNOFF_CHECK_DIR ?= $(BUILD)/signoff-checks
SIGNOFF_ONLY ?=
# --record writes the figures of a deciding run to runs/signoff.csv
SIGNOFF_ARGS ?=
sub_make = $(MAKE) --no-print-directory

# The floorplan checks read the placed layout, where the specification puts
# the slice's utilization; the final netlist's chains are traced by scan-sim.
floorplan_check = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place.def --reports $(BUILD)/$(1)/reports \
	--lef-dir $(LEF_DIR) $(foreach block,$(BLOCKS_$(1)),--lef $(BUILD)/$(block)/views/$(block).lef --block-reports $(BUILD)/$(block)/reports) \
	$(if $(BLOCKS_$(1)),--final-def $(BUILD)/$(1)/final.def)

# NAME|MINUTES|COMMAND: the name's first word says how the output is read
SIGNOFF_CHECKS = \
	$(foreach level,$(LEVELS),'scan-sim $(level)|60|$(sub_make) scan-sim LEVEL=$(level)') \
	'mbist-sim|60|$(sub_make) mbist-sim' \
	$(foreach level,$(LEVELS),'four-state $(level)|60|$(sub_make) four-state LEVEL=$(level)') \
	'flat-timing|240|$(sub_make) flat-timing' \
	'flat-clocks|60|$(sub_make) flat-clocks' \
	'clock-arrival|60|$(sub_make) clock-arrival' \
	'scan-power|60|$(sub_make) scan-power' \
	$(foreach level,$(LEVELS),'floorplan $(level)|10|$(call floorplan_check,$(level))') \
	$(foreach level,$(LEVELS),'slvt $(level)|10|$(PYTHON) scripts/count_vt.py $(BUILD)/$(level)/final.def')

# Checks run four at a time. The extractions and clock reports that several
# of them read are made first, so that no two makes build one file.
SIGNOFF_JOBS ?= 4
signoff_checks = $(PYTHON) scripts/signoff_checks.py --log-dir $(SIGNOFF_CHECK_DIR) --signoff-dir $(BUILD)/signoff \
	--levels '$(LEVELS)' --modes '$(FLAT_MODES)' --corners '$(FLAT_CORNERS)' --jobs $(SIGNOFF_JOBS) $(if $(SIGNOFF_ONLY),--only '$(SIGNOFF_ONLY)')
flat_shared = $(foreach level,$(LEVELS),$(call flat_inputs,$(level))) $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks/$(corner)/summary.txt)

signoff-inputs:
	-@$(sub_make) -k $(flat_shared) > $(SIGNOFF_CHECK_DIR)/inputs.log 2>&1

signoff: $(foreach level,$(LEVELS),$(level)-finish)
	@runs=; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_ARGS); runs="$$runs --signoff $$level $$?"; done; \
	mkdir -p $(SIGNOFF_CHECK_DIR); $(sub_make) signoff-inputs; \
	$(signoff_checks) $$runs $(SIGNOFF_CHECKS)

signoff-checks:
	@mkdir -p $(SIGNOFF_CHECK_DIR); $(sub_make) signoff-inputs
	@$(signoff_checks) $(SIGNOFF_CHECKS)

# Arrival of the slices' registers against the top's, from the flat clock report
clock-arrival:
	@$(sub_make) $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks/$(corner)/summary.txt)
	$(PYTHON) scripts/check_clock_arrival.py $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks/$(corner)/clocks.txt)

# The new checks on bad inputs, which they must fail: the top's mean arrival
# moved 50 ps early and the slices' group left out of a clock report; a run
# of checks that crash, hang, print no verdict, an unparsed slack, streaming
# power of another layout or a floorplan verdict without its checks, with
# levels that sign-off left OPEN or without a report. Every one of these
# must fail for its own reason, and only the level at SIGNOFF PASS passes.
SIGNOFF_SELF_TEST := $(SIGNOFF_CHECK_DIR)/self-test
signoff_must_fail = if $(1) > $(2) 2>&1; then echo "$(3): passed a bad input"; exit 1; fi; \
	grep -q '$(4)' $(2) || { echo "$(3): failed for another reason"; tail -3 $(2); exit 1; }; echo "$(3): failed as it must"

signoff-self-test:
	@$(sub_make) $(FLAT_DIR)/clocks/slow/summary.txt
	@rm -rf $(SIGNOFF_SELF_TEST) && mkdir -p $(SIGNOFF_SELF_TEST)/signoff/dbe_top
	@awk '$$1 == "core_clk" && $$2 == "top" && $$3 ~ /^[0-9]+$$/ { $$5 = sprintf("%.2f", $$5 - 50) } { print }' \
		$(FLAT_DIR)/clocks/slow/clocks.txt > $(SIGNOFF_SELF_TEST)/early.txt
	@grep -v '^core_clk  *slices  ' $(FLAT_DIR)/clocks/slow/clocks.txt > $(SIGNOFF_SELF_TEST)/no_slices.txt
	@$(call signoff_must_fail,$(PYTHON) scripts/check_clock_arrival.py $(SIGNOFF_SELF_TEST)/early.txt,$(SIGNOFF_SELF_TEST)/early.log,check_clock_arrival,^FAIL slow: .* limit 44.44 ps)
	@$(call signoff_must_fail,$(PYTHON) scripts/check_clock_arrival.py $(SIGNOFF_SELF_TEST)/no_slices.txt,$(SIGNOFF_SELF_TEST)/no_slices.log,check_clock_arrival,group .slices.)
	@echo '{"verdict": "OPEN", "checks": {"ir": {"status": "fail"}}}' > $(SIGNOFF_SELF_TEST)/signoff/dbe_top/report.json
	@mkdir -p $(SIGNOFF_SELF_TEST)/signoff/dbe_slice
	@echo '{"verdict": "PASS", "checks": {"ir": {"status": "pass"}}}' > $(SIGNOFF_SELF_TEST)/signoff/dbe_slice/report.json
	@$(call signoff_must_fail,$(PYTHON) scripts/signoff_checks.py --log-dir $(SIGNOFF_SELF_TEST)/runs --signoff-dir $(SIGNOFF_SELF_TEST)/signoff \
		--modes func --corners slow --signoff dbe_slice 0 --signoff dbe_top 0 --signoff dbe_spare 0 \
		'scan-sim dbe_slice|1|echo "scan shift PASS"; exit 1' \
		'four-state dbe_top|0.05|sleep 60' \
		'mbist-sim|1|true' \
		'flat-timing|1|printf "mode corner setup_wns hold_wns top_setup_wns slice_setup_wns\nfunc slow 1.0 nan 1.0 1.0\n"' \
		'scan-power|1|printf "level shift_counted_mw streaming_mw same_layout heavier\ndbe_slice 20 40 no streaming\ndbe_top 90 260 yes streaming\n"' \
		'floorplan dbe_slice|1|echo "check_floorplan: dbe_slice: pass (0 failed)"' \
		'slvt dbe_top|1|$(PYTHON) scripts/count_vt.py $(SIGNOFF_SELF_TEST)/missing.def',$(SIGNOFF_SELF_TEST)/runs.log,signoff_checks,SIGNOFF CHECKS FAIL: 1 of 13 passed)
	@grep -q '^PASS signoff dbe_slice: SIGNOFF PASS' $(SIGNOFF_SELF_TEST)/runs.log || { echo "signoff_checks: a level that signed off did not pass"; exit 1; }
	@for reason in 'signoff dbe_top: SIGNOFF OPEN' 'signoff dbe_spare: exit status 0, no readable report' 'scan-sim dbe_slice: no chain count' \
		'four-state dbe_top: timed out' 'mbist-sim: no verdict line' "hold_wns of func slow 'nan'" 'scan-power: .* of another layout' \
		'utilization dbe_slice: no utilization line' 'scan-chains dbe_slice: no chain count' 'scan-balance dbe_slice: no balance line' \
		'floorplan dbe_slice: 0 of 0 checks' 'slvt dbe_top: no verdict line'; do \
		grep -q "^FAIL .*$$reason" $(SIGNOFF_SELF_TEST)/runs.log || { echo "signoff_checks: no failure '$$reason'"; exit 1; }; \
	done; echo "signoff_checks: each bad check failed for its own reason"

# CI: the slice through global placement, with its checks and the proof that
# its placed netlist equals the RTL
ci-flow: dbe_slice-place dbe_slice-checks dbe_slice-equiv

# Every landing: the model's tests, the RTL checks, bench and mutants of each
# level (coverage too, since the RTL is frozen), the functional patch of a
# small module pair, the slice through global placement with its checks and
# equivalence proof, and each level's constraints and taps held to their
# limits early, the slice on its placement and the top on its netlist. Every
# step runs; the target fails if any failed, and its last line counts them.
CI_STEPS = \
	"$(PYTHON) -m pytest -q model" \
	"$(MAKE) --no-print-directory equivalent-mutants" \
	"$(MAKE) --no-print-directory align-glitch" \
	"$(MAKE) --no-print-directory eco-cones-test" \
	"$(MAKE) --no-print-directory ring-stop-fail-first" \
	"$(MAKE) --no-print-directory ci-flow" \
	"$(MAKE) --no-print-directory dbe_top-synth" \
	"signoff run signoff/dbe_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/ci/dbe_slice" \
	"signoff run signoff/dbe_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/ci/dbe_top" \
	"signoff run signoff/dbe_slice.toml --early $(BUILD)/dbe_slice/place.def -j $(NUM_CORES) --out $(BUILD)/ci/dbe_slice.early" \
	"signoff run signoff/dbe_top.toml --early $(BUILD)/dbe_top/synth.v -j $(NUM_CORES) --out $(BUILD)/ci/dbe_top.early"

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Environment of a layout stage, for a session by hand: eval $(make -s env-LEVEL)
env-%:
	@echo "export $(call layout_env,$*) LAYOUT_HOOKS=$(LAYOUT_HOOKS)"

# Test simulations on a level's newest netlist (final.v, eco.v or route.v), with
# the slice's final netlist inside the top: a scan shift through every chain,
# memory BIST through the TAP, and a four-state run from reset. They read
# what the flow left in build/ and build nothing themselves.
# make scan-sim LEVEL=dbe_slice, make mbist-sim, make four-state LEVEL=dbe_top
.PHONY: scan-sim mbist-sim four-state dft-self-test scan-chains

test_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v $(BUILD)/$(1)/eco.v) $(BUILD)/$(1)/route.v)
test_env = FLOW_HOME=$(FLOW_HOME) SIM_NETLIST='$(SIM_NETLIST)'
test_level = $(if $(filter $(LEVEL),$(LEVELS)),$(LEVEL),$(error LEVEL must be one of $(LEVELS)))
slice_inside = --slice-netlist $(BUILD)/dbe_slice/final.v
# IDCODE of the top's TAP in the present revision
IDCODE := 0x3AED0001

scan_sim_args = --level $(1) --netlist $(call test_netlist,$(1)) --record $(BUILD)/$(1)/reports/scan_chains.tsv \
	$(if $(filter dbe_top,$(1)),$(slice_inside) --slice-record $(BUILD)/dbe_slice/reports/scan_chains.tsv)

scan-sim:
	$(test_env) $(PYTHON) scripts/scan_shift_sim.py $(call scan_sim_args,$(test_level)) --work $(BUILD)/dft/scan-$(LEVEL)

# Four runs at a time, one simulator thread each
mbist-sim: SIM_THREADS = 1
mbist-sim:
	$(test_env) $(PYTHON) scripts/mbist_sim.py --netlist $(call test_netlist,dbe_top) $(slice_inside) \
		--idcode $(IDCODE) --work $(BUILD)/dft/mbist

four-state:
	$(test_env) $(PYTHON) scripts/four_state_sim.py --level $(test_level) --netlist $(call test_netlist,$(LEVEL)) \
		$(if $(filter dbe_top,$(LEVEL)),$(slice_inside)) --work $(BUILD)/dft/four-state-$(LEVEL)

# Each check on a bad input of its own making, which it must fail
dft-self-test:
	$(test_env) $(PYTHON) scripts/scan_shift_sim.py $(call scan_sim_args,dbe_slice) --work $(BUILD)/dft/self-test/scan --self-test
	$(test_env) $(PYTHON) scripts/mbist_sim.py --netlist $(call test_netlist,dbe_top) $(slice_inside) --idcode $(IDCODE) \
		--work $(BUILD)/dft/self-test/mbist --self-test
	$(test_env) $(PYTHON) scripts/four_state_sim.py --level dbe_slice --netlist $(call test_netlist,dbe_slice) --work $(BUILD)/dft/self-test/four-state --self-test

# Chain order for test, from the stitching records of both levels
scan-chains:
	$(PYTHON) scripts/scan_chain_table.py --slice-record $(BUILD)/dbe_slice/reports/scan_chains.tsv --slice-netlist $(call test_netlist,dbe_slice) \
		--top-record $(BUILD)/dbe_top/reports/scan_chains.tsv --top-netlist $(call test_netlist,dbe_top) --out doc/scan_chains.csv

# Flat timing, clock trees and scan shift power across the hierarchy. Each
# level's newest layout (final, else route) is copied and extracted here, so
# that a rebuild during a run cannot mix two layouts. FLAT_DEF_LEVEL,
# FLAT_NETLIST_LEVEL and FLAT_LEF_BLOCK name another layout, such as a copy
# kept aside, so that the top is read with the slice that it was placed
# against. Sessions run one at a time unless make is given -j, in which case
# set FLAT_THREADS=1 to stay within the machine's share.
.PHONY: flat-timing flat-clocks scan-power flat-self-test

STA ?= sta
OPENROAD ?= openroad
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := slow fast
FLAT_LIB_slow := SS
FLAT_LIB_fast := FF
FLAT_LIB_typical := TT
FLAT_PHYSICAL := TAPCELL_* FILLER* DECAP*
FLAT_MEMORIES := fakeram*
FLAT_SCAN_CELLS := SDF* DLL*
STREAMING_REPORT_dbe_slice ?= $(BUILD)/signoff/dbe_slice/report.json
STREAMING_REPORT_dbe_top ?= $(BUILD)/signoff/dbe_top/report.json

flat_stage = $(if $(wildcard $(BUILD)/$(1)/final.def),final,route)
$(foreach level,$(LEVELS),$(eval FLAT_DEF_$(level) ?= $(BUILD)/$(level)/$(call flat_stage,$(level)).def))
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(BUILD)/$(level)/$(call flat_stage,$(level)).v))
$(foreach level,$(LEVELS),$(eval FLAT_LEF_$(level) ?= $(BUILD)/$(level)/views/$(level).lef))
flat_lefs = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef) $(foreach block,$(BLOCKS_$(1)),$(FLAT_LEF_$(block)))
flat_inputs = $(foreach block,$(BLOCKS_$(1)),$(FLAT_DIR)/$(block)/netlist.v $(FLAT_DIR)/$(block)/layout.spef) \
	$(FLAT_DIR)/$(1)/netlist.v $(FLAT_DIR)/$(1)/layout.spef $(SDC_$(1)) scripts/flat_design.tcl

# $(1) level, $(2) corner, $(3) mode
flat_env = LIBERTY='$(call cell_libs,$(FLAT_LIB_$(2)),$(LAYOUT_VT)) $(foreach macro,$(sort $(MACROS_dbe_slice) $(MACROS_dbe_top)),$(LIB_DIR)/$(macro).lib)' \
	NETLISTS='$(foreach block,$(BLOCKS_$(1)),$(FLAT_DIR)/$(block)/netlist.v) $(FLAT_DIR)/$(1)/netlist.v' TOP=$(1) \
	SPEF=$(FLAT_DIR)/$(1)/layout.spef BLOCK_SPEFS='$(foreach block,$(BLOCKS_$(1)),$(block) $(FLAT_DIR)/$(block)/layout.spef)' \
	PHYSICAL_CELLS='$(FLAT_PHYSICAL)' MEMORY_CELLS='$(FLAT_MEMORIES)' SDC=$(SDC_$(1)) MODE=$(3) CORNER=$(2)
flat_sta = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# $(1) level
define flat_layout_rules
$(FLAT_DIR)/$(1)/layout.def: $(FLAT_DEF_$(1)) $(FLAT_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $(FLAT_NETLIST_$(1)) $(FLAT_DIR)/$(1)/netlist.v
	cp $(FLAT_DEF_$(1)) $$@

$(FLAT_DIR)/$(1)/netlist.v: $(FLAT_DIR)/$(1)/layout.def

$(FLAT_DIR)/$(1)/layout.spef: $(FLAT_DIR)/$(1)/layout.def scripts/extract_spef.tcl
	LEF_FILES='$(call flat_lefs,$(1))' DEF_FILE=$$< SPEF_FILE=$$@ RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		LIBERTY_FILE=$(firstword $(call cell_libs,TT,$(LAYOUT_VT))) RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLAT_THREADS) -log $(FLAT_DIR)/$(1)/extract.log scripts/extract_spef.tcl > /dev/null

$(FLAT_DIR)/power/$(1)/summary.txt: $(call flat_inputs,$(1)) scripts/scan_power.tcl FORCE
	@mkdir -p $$(@D)
	$(call flat_env,$(1),typical,shift) OUT_DIR=$$(@D) LAYOUT_DEF=$(FLAT_DIR)/$(1)/layout.def \
		SCAN_CELLS='$(FLAT_SCAN_CELLS)' SCAN_INPUTS='scan_in*' STREAMING_REPORT=$(STREAMING_REPORT_$(1)) \
		LIMITS='$(foreach level,$(BLOCKS_$(1)) $(1),signoff/$(level).limits.toml)' \
		$(flat_sta) scripts/scan_power.tcl > $$(@D)/power.log 2>&1 || { rm -f $$@; tail -3 $$(@D)/power.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call flat_layout_rules,$(level))))

# $(1) mode, $(2) corner
define flat_timing_rules
$(FLAT_DIR)/timing/$(1)/$(2)/summary.txt: $(call flat_inputs,dbe_top) scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	$(call flat_env,dbe_top,$(2),$(1)) OUT_DIR=$$(@D) $(flat_sta) scripts/flat_timing.tcl > $$(@D)/timing.log 2>&1 \
		|| { rm -f $$@; tail -3 $$(@D)/timing.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rules,$(mode),$(corner)))))

# $(1) corner
define flat_clock_rules
$(FLAT_DIR)/clocks/$(1)/summary.txt: $(call flat_inputs,dbe_top) scripts/clock_report.tcl
	@mkdir -p $$(@D)
	$(call flat_env,dbe_top,$(1),func) OUT_DIR=$$(@D) $(flat_sta) scripts/clock_report.tcl > $$(@D)/clocks.log 2>&1 \
		|| { rm -f $$@; tail -3 $$(@D)/clocks.log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_clock_rules,$(corner))))

# Summary tables: the header of the first run, then one row a run
flat_table = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done; \
	first=1; for file in $(1); do if [ $$first = 1 ]; then head -1 $$file; first=0; fi; tail -1 $$file; done | column -t | tee $(2)

FLAT_TIMING_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing/$(mode)/$(corner)/summary.txt))
flat-timing: $(FLAT_TIMING_SUMMARIES)
	@$(call flat_table,$^,$(FLAT_DIR)/timing/summary.txt)
	@awk 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i ~ /_wns$$/) column[i] = $$i; next } \
		{ for (i in column) if ($$i < 0) { print "flat-timing: " $$1 " " $$2 " " column[i] " " $$i " ps"; failed = 1 } } \
		END { exit failed }' $(FLAT_DIR)/timing/summary.txt

flat-clocks: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks/$(corner)/summary.txt)
	@$(call flat_table,$^,$(FLAT_DIR)/clocks/summary.txt)

# Every level runs, and the target fails if any level failed. The layouts
# are copied and extracted first, so that the levels' runs share them.
scan-power: $(foreach level,$(LEVELS),$(call flat_inputs,$(level)))
	@status=0; summaries=; \
	for level in $(LEVELS); do \
		$(MAKE) --no-print-directory $(FLAT_DIR)/power/$$level/summary.txt && summaries="$$summaries $(FLAT_DIR)/power/$$level/summary.txt" || status=1; \
	done; \
	if [ -n "$$summaries" ]; then $(call flat_table,$$summaries,$(FLAT_DIR)/power/summary.txt); fi; exit $$status

# Each script on a bad input of its own making, which it must fail: the
# slice's parasitics given as the top's, Liberty without the sequential
# cells, every cell taken for a memory, so that the top has no register to
# count its port budgets from, and a sign-off report without the streaming
# power
FLAT_SELF_TEST := $(FLAT_DIR)/self-test
flat_must_fail = if $(1) > $(2) 2>&1; then echo "$(3): passed a bad input"; exit 1; fi; \
	grep -q '$(4)' $(2) || { echo "$(3): failed for another reason"; tail -3 $(2); exit 1; }; echo "$(3): failed as it must"

flat-self-test: $(call flat_inputs,dbe_top)
	@mkdir -p $(FLAT_SELF_TEST)
	@echo '{"figures": {}}' > $(FLAT_SELF_TEST)/report.json
	@$(call flat_must_fail,$(call flat_env,dbe_top,slow,func) SPEF=$(FLAT_DIR)/dbe_slice/layout.spef OUT_DIR=$(FLAT_SELF_TEST)/timing \
		$(flat_sta) scripts/flat_timing.tcl,$(FLAT_SELF_TEST)/timing.log,flat_timing,parasitics)
	@$(call flat_must_fail,$(call flat_env,dbe_top,slow,func) OUT_DIR=$(FLAT_SELF_TEST)/clocks \
		LIBERTY='$(foreach lib,$(call cell_libs,$(FLAT_LIB_slow),$(LAYOUT_VT)),$(if $(findstring _SEQ_,$(lib)),,$(lib))) $(foreach macro,$(sort $(MACROS_dbe_slice) $(MACROS_dbe_top)),$(LIB_DIR)/$(macro).lib)' \
		$(flat_sta) scripts/clock_report.tcl,$(FLAT_SELF_TEST)/clocks.log,clock_report,has no Liberty view)
	@$(call flat_must_fail,$(call flat_env,dbe_top,fast,func) MEMORY_CELLS='*' OUT_DIR=$(FLAT_SELF_TEST)/reference \
		$(flat_sta) scripts/flat_timing.tcl,$(FLAT_SELF_TEST)/reference.log,port reference,no register of the top is clocked by)
	@$(call flat_must_fail,$(call flat_env,dbe_slice,typical,shift) OUT_DIR=$(FLAT_SELF_TEST)/power LAYOUT_DEF=$(FLAT_DIR)/dbe_slice/layout.def \
		SCAN_CELLS='$(FLAT_SCAN_CELLS)' SCAN_INPUTS='scan_in*' STREAMING_REPORT=$(FLAT_SELF_TEST)/report.json LIMITS=signoff/dbe_slice.limits.toml \
		$(flat_sta) scripts/scan_power.tcl,$(FLAT_SELF_TEST)/power.log,scan_power,has no power_mw)
