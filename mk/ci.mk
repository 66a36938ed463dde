# Checks of every landing

CI_BUILD := $(BUILD)/ci

.PHONY: check-bench-matcher check-bench-sme

# benches and mutants of each level
check-bench-matcher:
	$(SIGNOFF) run signoff/coati_matcher.toml --only lock,design,bench,mutants --out $(CI_BUILD)/coati_matcher_function

check-bench-sme:
	$(SIGNOFF) run signoff/coati_sme.toml --only lock,design,bench,mutants --out $(CI_BUILD)/coati_sme_function
