# Aoede-DBE implementation: synthesis, floorplan, power grid, placement,
# clock tree and routing of the slice and the top. The tools' own commands
# are in tools/tools.mk.

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk

LEVELS := dbe_slice dbe_top

.PHONY: FORCE help ci-flow test signoff $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan pdn place clock cts route finish picture checks equiv))

help:
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-pdn LEVEL-place LEVEL-cts LEVEL-route LEVEL-finish LEVEL-picture LEVEL-checks LEVEL-equiv ci-flow test signoff"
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
# hands over
BLOCKS_dbe_top := dbe_slice
VIEW_CORNERS := slow typical fast
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))

# Sources and constraints
RTL_FILES := rtl/dbe_pkg.sv $(filter-out rtl/dbe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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
	$$(call stamp,$$(RTL_FILES) $$(SDC_$(1)) $$(SYNTH_SCRIPT) tools/tools.mk,$$(shell $$(SYNTH) --version) $$(SYNTH_VT) $$(MACROS_$(1)) $$(BLACKBOXES_$(1)) $$(PLATFORM_DIR))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1): synthesis"
	@$$(call synth_run,$(1),$$@,$(BUILD)/$(1)/synth,$(BUILD)/$(1)/synth.log,$$(call cell_libs,SS,$$(SYNTH_VT)),$$(foreach macro,$$(MACROS_$(1)),$$(LIB_DIR)/$$(macro).lib),$$(RTL_FILES),$$(BLACKBOXES_$(1)),$$(SDC_$(1))) \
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
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3).inputs FORCE
	$$(call stamp,flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$(filter-out flow/common/picture.tcl flow/common/abstract_lef.tcl,$$(sort $$(wildcard flow/common/*.tcl))) $$(LAYOUT_HOOKS) $$(SDC_$(1)) $$(call block_views,$(1)) $(BUILD)/$(1)/$(3).inputs,$$(shell $$(LAYOUT) --version) $$(LAYOUT_VT) $$(MACROS_$(1)) $$(PLATFORM_DIR))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs $(4)
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@$$(call layout_env,$(1)) $$(call layout_run,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log) || { rm -f $$@; tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@$$(call layout_check,$(BUILD)/$(1)/$(2).log) || { rm -f $$@; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,synth,$(BUILD)/$(level)/synth.v $(foreach block,$(BLOCKS_$(level)),$(BUILD)/$(block)/final.gds))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan,$(BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,pdn,$(BUILD)/$(level)/pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),clock,place,$(BUILD)/$(level)/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,clock,$(BUILD)/$(level)/clock.odb)))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(level)-clock))

# Hand-off views of a routed level: DEF, netlist and GDS, and for the
# slice the abstract LEF and a timing view of each corner for the top, in
# views/. The abstract LEF comes from OpenROAD, since the layout tool does
# not write one.
# $(1) level
define finish_rules
$(BUILD)/$(1)/finish.inputs: $(BUILD)/$(1)/route.inputs FORCE
	$$(call stamp,scripts/merge_gds.py flow/common/abstract_lef.tcl $$(wildcard flow/$(1)/abstract.tcl) $$(LAYOUT_HOOKS) $(BUILD)/$(1)/route.inputs,$$(shell klayout -v) $$(shell openroad -version) $$(VIEW_CORNERS))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.inputs $(BUILD)/$(1)/route.odb
	@echo "$(1): finish"
	@cp $(BUILD)/$(1)/route.def $(BUILD)/$(1)/final.def
	@cp $(BUILD)/$(1)/route.v $(BUILD)/$(1)/final.v
	@klayout -zz -r scripts/merge_gds.py -rd design=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.tmp.gds \
		-rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(LEF_DIR)/asap7_tech_1x_201209.lef $$(foreach vt,$$(LAYOUT_VT),$$(LEF_DIR)/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(foreach macro,$$(MACROS_$(1)),$$(LEF_DIR)/$$(macro).lef) $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/views/$$(block).lef)" \
		-rd gds="$$(foreach vt,$$(LAYOUT_VT),$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/final.gds)" > $(BUILD)/$(1)/finish.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/finish.log; exit 1; }
	$$(if $$(wildcard flow/$(1)/abstract.tcl),@$$(call finish_abstract,$(1)))
	@mv -f $(BUILD)/$(1)/final.tmp.gds $$@

$(1)-finish: $(BUILD)/$(1)/final.gds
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
# time, and the flow's own checks of the targets that it does not measure.
# Every step runs; the target fails if any of them failed.
signoff: dbe_slice-finish dbe_top-finish
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml || status=1; done; \
	for level in $(LEVELS); do $(PYTHON) scripts/count_vt.py $(BUILD)/$$level/final.def || status=1; done; \
	$(MAKE) --no-print-directory $(addsuffix -checks,$(LEVELS)) || status=1; \
	exit $$status

# CI: the slice through global placement, with its checks and the proof that
# its placed netlist equals the RTL
ci-flow: dbe_slice-place dbe_slice-checks dbe_slice-equiv

# Every landing: the RTL checks and bench of each level, the flow above, and
# each level's constraints and taps held to their limits early, the slice on
# its placement and the top on its netlist. Every step runs; the target
# fails if any of them failed.
test: ci-flow dbe_top-synth
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || status=1; done; \
	signoff run signoff/dbe_slice.toml --early $(BUILD)/dbe_slice/place.def || status=1; \
	signoff run signoff/dbe_top.toml --early $(BUILD)/dbe_top/synth.v || status=1; \
	exit $$status

# Environment of a layout stage, for a session by hand: eval $(make -s env-LEVEL)
env-%:
	@echo "export $(call layout_env,$*) LAYOUT_HOOKS=$(LAYOUT_HOOKS)"
