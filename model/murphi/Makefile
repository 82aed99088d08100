# Replay protocol models

MODEL_BUILD ?= $(CURDIR)/../../build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
CC := gcc

models := replay_protocol slot_pipeline

.PHONY: model
.SECONDARY:
model: $(models:%=$(MODEL_BUILD)/%.log)

# generate the verifier
$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# run it, keeping the full output beside the verifier
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking"
	@$< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model $*: FAILED"; exit 1; }
	@grep -A2 "State Space Explored" $@.part | tail -n 1
	@mv $@.part $@
	@echo "model $*: no error"
