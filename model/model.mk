# ============================================================================
# model.mk
# Protocol model checks with rumur
# ============================================================================

MODEL_NAMES    := cxl_messages slice_pipeline
MODEL_DIR      := build/model
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_LOGS     := $(addsuffix .log,$(MODEL_BINARIES))

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur --threads 4 --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock, and timeout gives
# 124. The log is kept under its final name only after a clean run.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.run 2>&1; status=$$?; \
	grep -v 'states explored in' $@.run | tail -n 8; \
	if [ $$status -eq 124 ]; then echo "$*: stopped at the 300 s limit"; fi; \
	[ $$status -eq 0 ] && grep -q 'No error found' $@.run && mv $@.run $@
