# ----------------------------------------------------------------------------
# Makefile  Murphi protocol model checks
# ----------------------------------------------------------------------------
# Runs outside CI. rumur comes from the Debian package of that name and is
# not installed here.

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
MODELS  := kva_coherence kva_alloc

.PHONY: model clean $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)

# ============================================================================
# Verifier generation and build
# ============================================================================
$(BUILD):
	mkdir -p $@

# The verifier takes no options, so the thread count is fixed here
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================
# A run fails on any error, on a run longer than LIMIT seconds, and on a log
# without the verifier's closing verdict.
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "model $*: running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -v ' thread [0-9]*: ' $(BUILD)/$*.log | grep -E 'error|states, .* rules fired|cover' | sed 's/^[[:space:]]*/  /'; \
	echo "  wall time $$elapsed s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL (time limit)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL (see $(BUILD)/$*.log)"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "model $*: FAIL (no verdict)"; exit 1; }; \
	echo "model $*: PASS"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
