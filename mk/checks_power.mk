# Power ratios and IR-drop maps

POWER_CHECKS := $(BUILD)/checks
POWER_FLOW := $(BUILD)/flow
POWER_HANDOFF := $(BUILD)/handoff
MATCHER_NETLIST := $(POWER_FLOW)/coati_matcher/results/6_final.v
SME_NETLIST := $(POWER_FLOW)/coati_sme/results/6_final.v
MATCHER_SPEF := $(POWER_HANDOFF)/coati_matcher/coati_matcher.spef
SME_SPEF := $(POWER_HANDOFF)/coati_sme/coati_sme.spef
POWER_PICTURES := runs
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)

# parasitics where the hand-off has them
power_spef = $(if $(wildcard $(2)),$(1) $(2))

# Every target reads the final netlists and databases as plain files, so
# that none of them can start place-and-route.
.PHONY: power-ratios power-ratios-matcher power-by-unit ir-maps ir-map-matcher ir-map-sme

# standard-cell power ratios of the engine, from its own bench
power-ratios: $(SME_NETLIST) $(MATCHER_NETLIST)
	$(PYTHON) scripts/power_ratios.py $(SME_NETLIST) --partition $(MATCHER_NETLIST) \
	  $(call power_spef,--spef,$(SME_SPEF)) $(call power_spef,--partition-spef,$(MATCHER_SPEF)) \
	  --out $(POWER_CHECKS)/power_coati_sme

# The same for the partition alone, from the partition's bench. The
# specification's bars are the engine's, so this run states its ratios for
# reading and fails only when it can't measure them.
power-ratios-matcher: $(MATCHER_NETLIST)
	$(PYTHON) scripts/power_ratios.py $(MATCHER_NETLIST) --report-only \
	  $(call power_spef,--spef,$(MATCHER_SPEF)) \
	  --out $(POWER_CHECKS)/power_coati_matcher

# Static IR-drop maps of both levels for runs/. Run the power ratios
# first, since each map takes the full-load activity of that run.
ir-maps: ir-map-matcher ir-map-sme

$(POWER_CHECKS)/%/power_ratios.json:
	@echo "$@ is missing: run make power-ratios and power-ratios-matcher first"
	@exit 1

ir-map-matcher: $(POWER_FLOW)/coati_matcher/results/6_final.odb $(POWER_CHECKS)/power_coati_matcher/power_ratios.json
	$(IR_PYTHON) scripts/ir_map.py $< --power $(POWER_CHECKS)/power_coati_matcher/power_ratios.json \
	  $(call power_spef,--spef,$(MATCHER_SPEF)) \
	  --png $(POWER_PICTURES)/coati_matcher_ir --out $(POWER_CHECKS)/ir_coati_matcher

ir-map-sme: $(POWER_FLOW)/coati_sme/results/6_final.odb $(POWER_CHECKS)/power_coati_sme/power_ratios.json \
  $(BUILD)/backend/signoff_matcher/report.json
	$(IR_PYTHON) scripts/ir_map.py $< --power $(POWER_CHECKS)/power_coati_sme/power_ratios.json \
	  --signoff signoff/coati_sme.toml $(call power_spef,--spef,$(SME_SPEF)) \
	  --partition-run $(BUILD)/backend/signoff_matcher \
	  --png $(POWER_PICTURES)/coati_sme_ir --out $(POWER_CHECKS)/ir_coati_sme

# standard-cell power by unit and the walk counts, from the power-ratios activity
power-by-unit: $(SME_NETLIST) $(MATCHER_NETLIST) $(POWER_CHECKS)/power_coati_sme/power_ratios.json
	$(PYTHON) scripts/power_by_unit.py $(SME_NETLIST) --partition $(MATCHER_NETLIST) \
	  --spef $(SME_SPEF) --partition-spef $(MATCHER_SPEF) \
	  --activity $(POWER_CHECKS)/power_coati_sme --walks --out $(POWER_CHECKS)/power_by_unit
