# Protocol models

MODEL_DIR := $(BUILD)/model
MODELS := tsn_message tsn_pipeline
MODEL_FAULTS_tsn_message := 1 2 3 4 5
MODEL_FAULTS_tsn_pipeline := 1 2 3 4
MODEL_SECONDS ?= 300

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Check each model of the specification, which must find no error
model: model-tool
	@for m in $(MODELS); do \
	  echo "model: $$m"; \
	  rumur --threads 2 --deadlock-detection stuck -o $(MODEL_DIR)/$$m.c model/$$m.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$m $(MODEL_DIR)/$$m.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; \
	  grep -E "No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$$m.log; \
	  grep -q "No error found" $(MODEL_DIR)/$$m.log || { echo "model: $$m FAILED, see $(MODEL_DIR)/$$m.log"; exit 1; }; \
	done

# Check that each broken variant is caught
model-faults: model-tool
	@for spec in $(foreach m,$(MODELS),$(foreach f,$(MODEL_FAULTS_$(m)),$(m):$(f))); do \
	  m=$${spec%%:*}; f=$${spec##*:}; \
	  echo "model: $$m fault $$f"; \
	  sed "s/^  FAULT: 0;/  FAULT: $$f;/" model/$$m.m > $(MODEL_DIR)/$${m}_fault$$f.m; \
	  rumur --threads 2 --deadlock-detection stuck -o $(MODEL_DIR)/$${m}_fault$$f.c $(MODEL_DIR)/$${m}_fault$$f.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$${m}_fault$$f $(MODEL_DIR)/$${m}_fault$$f.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$${m}_fault$$f > $(MODEL_DIR)/$${m}_fault$$f.log 2>&1; \
	  grep -E "failed|violated|states, .* rules fired" $(MODEL_DIR)/$${m}_fault$$f.log; \
	  grep -q "error(s) found" $(MODEL_DIR)/$${m}_fault$$f.log || { echo "model: $$m fault $$f was NOT caught"; exit 1; }; \
	done
