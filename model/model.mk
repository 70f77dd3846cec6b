# MURPHI MODELS

MODEL_SOURCES := $(wildcard model/*.m)
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_LOGS := $(patsubst model/%.m,$(MODEL_DIR)/%.log,$(MODEL_SOURCES))

.PHONY: model
model: $(MODEL_LOGS)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# The log is kept only for a run that finished with no error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $@.run || true; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  grep -E 'failed|violated|not hit|error' $@.run | head -n 20; \
	  echo "$*: FAIL, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@; echo "$*: pass"
