# MODEL CHECKING
MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

protocol_FLAGS := --deadlock-detection stuck --set-capacity 1073741824
pipeline_FLAGS := --deadlock-detection stuttering

.PHONY: model model-protocol model-pipeline

model: model-protocol model-pipeline

model-protocol model-pipeline: model-%: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $($*_FLAGS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -A2 'error trace for' $(MODEL_DIR)/$*.log; \
	grep -E 'No error found|error\(s\) found|states, .* rules fired' $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* stopped after $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, see $(MODEL_DIR)/$*.log" >&2; exit 1; fi; \
	echo "model: $* passed"
