# Reference model and test cases

MODEL_SCRATCH := $(BUILD)/model

.PHONY: model check-model test-model

# regenerate tests/cases
model:
	$(PYTHON) model/gen_cases.py --out tests/cases

# regenerate into scratch and compare with the committed cases
check-model:
	rm -rf $(MODEL_SCRATCH)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_SCRATCH)/cases
	diff -r tests/cases $(MODEL_SCRATCH)/cases
	@echo "check-model: tests/cases matches the generator"

# pytest exits 5 when it collects nothing, which must fail here too
test-model:
	$(PYTHON) -m pytest -q tests/model; status=$$?; \
	if [ $$status -eq 5 ]; then echo "test-model: no tests collected"; exit 1; fi; \
	exit $$status
