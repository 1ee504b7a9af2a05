MODEL_DIR := build/model

.PHONY: model model-message model-pipeline

model: model-message model-pipeline

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads 4 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits 0 without an error; a run past five minutes counts as a failure.
model-message model-pipeline: model-%: $(MODEL_DIR)/%
	timeout 300 $< > $<.log 2>&1 || { tail -n 40 $<.log; echo "model $*: failed, see $<.log"; exit 1; }
	grep -q "No error found" $<.log
	tail -n 3 $<.log
