# The top bench's ring_stop run on the ring node of release 1.0

include tools/ring_stop.mk

RING_STOP_DIR ?= $(BUILD)/ring-stop-fail-first
RING_STOP_NODE ?= tests/eco/release/dbe_ring_node.sv
RING_STOP_LOG = $(RING_STOP_DIR)/ring_stop.log

# Included ahead of the first target, this file would make its own target
# the default, so the default goal is put back as it was
ring_stop_default_goal := $(.DEFAULT_GOAL)

.PHONY: ring-stop-fail-first

# Sources of the top bench with RING_STOP_NODE in place of the present node
ring_stop_files = $(PYTHON) -c "import json, sys; design = json.load(open('design.json')); files = design['files']; \
	files[files.index('rtl/dbe_ring_node.sv')] = sys.argv[1]; \
	print('\n'.join(['tests/align/cell_models.sv'] + files + design['bench']['files']))" $(RING_STOP_NODE)

# Expected failures: a new request answered with the old request's data, or
# an old write that does not read back as written
RING_STOP_EXPECTED := ns ERROR ring_stop .*(answered OK with .*, the old request's data|old write read back)

# The release node lets a ring reset cut an open core handshake, so the run
# must fail with one of the expected errors. A pass, a run without a verdict
# and an error of any other kind (an assertion, another test's check) fail
# the target. With RING_STOP_NODE=rtl/dbe_ring_node.sv the run passes, so
# the target must fail.
ring-stop-fail-first:
	@rm -rf $(RING_STOP_DIR) && mkdir -p $(RING_STOP_DIR)
	@$(ring_stop_files) > $(RING_STOP_DIR)/files.f
	@$(call RING_STOP_SIM,$(RING_STOP_DIR)/files.f,dbe_top_tb) +test=ring_stop > $(RING_STOP_LOG) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $(RING_STOP_LOG); then \
		echo "ring-stop-fail-first: ring_stop passed with $(RING_STOP_NODE) (exit status $$status)"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(RING_STOP_LOG) || { echo "ring-stop-fail-first: no verdict, exit status $$status"; tail -5 $(RING_STOP_LOG); exit 1; }; \
	others=$$(grep -E ' ns ERROR |^ERROR' $(RING_STOP_LOG) | grep -vE ' ns ERROR ring_stop |^ERROR: tb/dbe_top_tb\.sv:[0-9]+: [0-9]+ errors$$'); \
	if [ -n "$$others" ]; then echo "ring-stop-fail-first: failed for another reason"; echo "$$others" | head -5; exit 1; fi; \
	grep -m 3 -E "$(RING_STOP_EXPECTED)" $(RING_STOP_LOG) || { echo "ring-stop-fail-first: failed for another reason"; \
		grep -m 5 ' ns ERROR ' $(RING_STOP_LOG); exit 1; }; \
	echo "ring-stop-fail-first: $$(grep -cE "$(RING_STOP_EXPECTED)" $(RING_STOP_LOG)) expected errors of $$(grep -c ' ns ERROR ' $(RING_STOP_LOG)), the run failed as it must"

.DEFAULT_GOAL := $(ring_stop_default_goal)
