# Protocol models

BUILD := ../build/model
MODELS := bank_pipeline credit_protocol
THREADS := 2
LIMIT := 300

.PHONY: all model clean $(MODELS:%=run-%)
.SECONDARY:

all model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

# Generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier; a time-out or any error fails the target
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "model $*: checking (limit $(LIMIT) s, $(THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for the error" $(BUILD)/$*.log | sed 's/^/    /'; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
