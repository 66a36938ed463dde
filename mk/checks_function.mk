# Structural checks of the RTL

# clock-gate enables of the partition against its partition gate, in one
# yosys process on one core
.PHONY: check-clock-enables
check-clock-enables:
	$(PYTHON) scripts/check_clock_enables.py designs/coati_matcher.json --out $(BUILD)/checks/clock_enables
