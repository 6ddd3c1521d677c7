# Functional patch of a small module pair: the ring node of release 1.0
# against that of revision 1.1

CONES_TEST_DIR ?= $(BUILD)/eco-cones
CONES_TEST_LIBS = $(call cell_libs,SS,$(SYNTH_VT))

# Included ahead of the first target, this file would make its own target
# the default, so the default goal is put back as it was
cones_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco-cones-test

# $(1) release or revision
cones_synth = mkdir -p $(CONES_TEST_DIR)/$(1) && \
	$(call synth_run,dbe_ring_node,$(CONES_TEST_DIR)/$(1)/synth.v,$(CONES_TEST_DIR)/$(1),$(CONES_TEST_DIR)/$(1)/synth.log,$(CONES_TEST_LIBS),,tests/eco/dbe_sync.sv tests/eco/$(1)/dbe_ring_node.sv,,tests/eco/ring_node.sdc) \
	|| { echo "eco-cones-test: synthesis of the $(1) failed"; tail -5 $(CONES_TEST_DIR)/$(1)/synth.log; exit 1; }

# The routed netlist is the release's with a buffer on one register output
# that the changed cones read
CONES_ROUTED := $(CONES_TEST_DIR)/routed.v
CONES_BUFFERED := request_state[0]

# $(1) release netlist, $(2) revision netlist, $(3) routed netlist, $(4) output folder
cones_run = mkdir -p $(4) && $(PYTHON) scripts/eco_cones.py --release $(1) --revision $(2) --routed $(3) --liberty $(CONES_TEST_LIBS) \
	--tcl $(4)/patch.tcl --summary $(4)/summary.txt > $(4)/cones.log 2>&1 || { tail -3 $(4)/cones.log; exit 1; }

# $(1) patched netlist, $(2) further options
cones_apply = $(PYTHON) tests/eco/apply_patch.py --netlist $(CONES_ROUTED) --patch $(CONES_TEST_DIR)/pair/patch.tcl --out $(1) $(2)

# $(1) patched netlist
cones_patched = $(PYTHON) tests/eco/check_patched.py --summary $(CONES_TEST_DIR)/pair/summary.txt --routed $(CONES_ROUTED) \
	--patched $(1) --revision $(CONES_TEST_DIR)/revision/synth.v --liberty $(CONES_TEST_LIBS)

cones_must_fail = if $(1) > $(2) 2>&1; then echo "$(3): passed a bad input"; exit 1; fi; \
	grep -q '$(4)' $(2) || { echo "$(3): failed for another reason"; tail -3 $(2); exit 1; }; echo "$(3): failed as it must"

# The pair must give exactly the changes of expected.txt. The routed
# netlist with the patch applied and the old cones swept must then compute
# what the revision does, each rebuilt endpoint from the revision's own
# registers and ports, with no dead cell left. Bad inputs must fail: an
# expectation without one of the endpoints, a patch that leaves that
# endpoint on its old cone, and a patch applied without the sweep.
eco-cones-test:
	@rm -rf $(CONES_TEST_DIR) && mkdir -p $(CONES_TEST_DIR)/bad
	@$(call cones_synth,release)
	@$(call cones_synth,revision)
	@$(PYTHON) tests/eco/routed_copy.py --netlist $(CONES_TEST_DIR)/release/synth.v --register '$(CONES_BUFFERED)' --out $(CONES_ROUTED)
	@$(call cones_run,$(CONES_TEST_DIR)/release/synth.v,$(CONES_TEST_DIR)/revision/synth.v,$(CONES_ROUTED),$(CONES_TEST_DIR)/pair)
	@$(PYTHON) tests/eco/check_cones.py $(CONES_TEST_DIR)/pair/summary.txt --expect tests/eco/expected.txt
	@$(call cones_apply,$(CONES_TEST_DIR)/patched.v,--sweep $(CONES_TEST_DIR)/pair/summary.txt)
	@$(call cones_run,$(CONES_TEST_DIR)/patched.v,$(CONES_TEST_DIR)/revision/synth.v,$(CONES_TEST_DIR)/patched.v,$(CONES_TEST_DIR)/patched)
	@$(PYTHON) tests/eco/check_cones.py $(CONES_TEST_DIR)/patched/summary.txt --unchanged
	@$(call cones_patched,$(CONES_TEST_DIR)/patched.v)

	@grep -v '^changed send_response/D$$' tests/eco/expected.txt > $(CONES_TEST_DIR)/bad/expected.txt
	@$(call cones_must_fail,$(PYTHON) tests/eco/check_cones.py $(CONES_TEST_DIR)/pair/summary.txt --expect $(CONES_TEST_DIR)/bad/expected.txt,$(CONES_TEST_DIR)/bad/expected.log,check_cones,^FAIL send_response/D changed$(comma) not expected)
	@$(call cones_apply,$(CONES_TEST_DIR)/bad/kept.v,--sweep $(CONES_TEST_DIR)/pair/summary.txt --keep-endpoint send_response/D)
	@$(call cones_run,$(CONES_TEST_DIR)/bad/kept.v,$(CONES_TEST_DIR)/revision/synth.v,$(CONES_TEST_DIR)/bad/kept.v,$(CONES_TEST_DIR)/bad/kept)
	@$(call cones_must_fail,$(PYTHON) tests/eco/check_cones.py $(CONES_TEST_DIR)/bad/kept/summary.txt --unchanged,$(CONES_TEST_DIR)/bad/kept.log,check_cones,^FAIL send_response/D changed$(comma) not expected)
	@$(call cones_must_fail,$(call cones_patched,$(CONES_TEST_DIR)/bad/kept.v),$(CONES_TEST_DIR)/bad/kept_patched.log,check_patched,^FAIL send_response/D reads)
	@$(call cones_apply,$(CONES_TEST_DIR)/bad/unswept.v)
	@$(call cones_must_fail,$(call cones_patched,$(CONES_TEST_DIR)/bad/unswept.v),$(CONES_TEST_DIR)/bad/unswept.log,check_patched,^FAIL [0-9]* cells left unread)

.DEFAULT_GOAL := $(cones_default_goal)
