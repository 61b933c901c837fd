# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT ?= 600
MODELS := messages pipeline

.PHONY: model model-mutants

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-mutants: $(MODELS:%=$(MODEL_BUILD)/%)
	$(MODEL_DIR)/mutants.sh $(MODEL_DIR) $(MODEL_BUILD)/mutants

# Generate the verifier single-threaded and without deadlock detection,
# because each model states deadlock freedom as a liveness property.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 1 --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier and keep its log
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; fi
	@echo "model $*: PASS"
	@touch $@
