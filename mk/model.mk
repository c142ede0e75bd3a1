# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-sequence model-pipeline

model: model-sequence model-pipeline

# Generate and compile each checker
.PRECIOUS: $(MODEL_DIR)/%.c
$(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one checker under the time limit and keep its log.
# A time-out, a crash or any reported error fails the target.
define run_model
	@echo "model: checking $(1), limit $(MODEL_TIME_LIMIT) s"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -A2 -E "^State Space Explored" $(MODEL_DIR)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/model: $(1): /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) FAILED, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  grep -A2 "error trace for the error" $(MODEL_DIR)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/model: $(1): /'; \
	  echo "model: $(1) FAILED, see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1) passed"
endef

model-sequence: $(MODEL_DIR)/lbc_sequence
	$(call run_model,lbc_sequence)

model-pipeline: $(MODEL_DIR)/lbc_pipeline
	$(call run_model,lbc_pipeline)
