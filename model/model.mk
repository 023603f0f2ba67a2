# Reference model targets

MODEL_BUILD ?= /var/cache/butterwort/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3
RUMUR ?= rumur

MURPHI_MODELS := bank_protocol bank_pipeline

.PHONY: model model-test $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

# Deadlock means no enabled rule at all, because a finished scenario rests in a self-loop.
$(MURPHI_MODELS:%=model-%): model-%: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)/murphi
	@echo "model: generating the $* verifier"
	$(RUMUR) --quiet --colour off --deadlock-detection stuck --threads $(MODEL_THREADS) \
		--output $(MODEL_BUILD)/murphi/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/murphi/$* $(MODEL_BUILD)/murphi/$*.c -lpthread
	@echo "model: checking $* (log in $(MODEL_BUILD)/murphi/$*.log)"
	@start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/murphi/$* > $(MODEL_BUILD)/murphi/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	grep -E 'cover|states,|error|Error' $(MODEL_BUILD)/murphi/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* FAIL after $$seconds s"; exit 1; fi; \
	echo "model: $* PASS in $$seconds s"

model-test:
	@mkdir -p $(MODEL_BUILD)
	cd model && PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(PYTHON) -m pytest -v -p no:cacheprovider test_model.py
