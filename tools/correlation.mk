# Flow slack against sign-off slack on a routed stage of the top: one
# layout session per mode and corner writes every endpoint's slack as the
# flow times it, and timing_correlation.py compares the worst endpoints
# with the endpoint lists of a sign-off run of the same layout.
# CORRELATION_SIGNOFF names that run's output folder.
CORRELATION_LEVEL ?= dbe_top
CORRELATION_STAGE ?= eco
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(CORRELATION_LEVEL)
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_MODES := func mbist shift capture
CORRELATION_CORNERS := slow fast
CORRELATION_COUNT ?= 200
CORRELATION_LIMIT ?= 3

correlation_default_goal := $(.DEFAULT_GOAL)

# $(1) mode, $(2) corner
define correlation_session
$(CORRELATION_DIR)/$(1)_$(2).tsv: $(BUILD)/$(CORRELATION_LEVEL)/$(CORRELATION_STAGE).odb scripts/timing_correlation.tcl $(LAYOUT_HOOKS)
	@rm -rf $(CORRELATION_DIR)/$(1)_$(2) && mkdir -p $(CORRELATION_DIR)/$(1)_$(2)
	@ln -s $$(abspath $$<) $(CORRELATION_DIR)/$(1)_$(2)/$(CORRELATION_STAGE).odb
	@$$(call layout_env,$(CORRELATION_LEVEL)) BUILD_DIR=$(CORRELATION_DIR)/$(1)_$(2) MODE=$(1) CORNER=$(2) \
		STAGE=$(CORRELATION_STAGE) OUT_FILE=$$@ LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT) -exit -no_init -no_splash -threads 1 -log $(CORRELATION_DIR)/$(1)_$(2).log scripts/timing_correlation.tcl > /dev/null \
		|| { tail -5 $(CORRELATION_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(eval $(call correlation_session,$(mode),$(corner)))))

CORRELATION_FILES := $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/$(mode)_$(corner).tsv))

.PHONY: timing-correlation
timing-correlation: $(CORRELATION_FILES)
	@test -f $(CORRELATION_SIGNOFF)/report.json || { echo "timing-correlation: no sign-off run in $(CORRELATION_SIGNOFF)"; exit 2; }
	$(PYTHON) scripts/timing_correlation.py $(CORRELATION_SIGNOFF) $(CORRELATION_FILES) \
		--count $(CORRELATION_COUNT) --limit $(CORRELATION_LIMIT) --tsv $(CORRELATION_DIR)/compared.tsv

.DEFAULT_GOAL := $(correlation_default_goal)
