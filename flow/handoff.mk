# Hand-off figures for the integration notes and the grid track note

PYTHON_EXE ?= python3
HANDOFF_SIGNOFF ?= build/signoff-full
HANDOFF_REPORT ?= $(BUILD)/reports/handoff_figures.txt
HANDOFF_SESSIONS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_FIGURES = env $(PNR_ENV) $(PYTHON_EXE) scripts/handoff_figures.py --build $(BUILD) \
  --signoff $(HANDOFF_SIGNOFF) --openroad $(OPENROAD) --sessions $(HANDOFF_SESSIONS) --timeout $(HANDOFF_TIMEOUT)

.PHONY: handoff-figures handoff-figures-selftest

# The build and its sign-off reports are read, never made, so this target starts no flow stage
handoff-figures:
	@mkdir -p $(BUILD)/logs $(dir $(HANDOFF_REPORT))
	$(HANDOFF_FIGURES) --out $(HANDOFF_REPORT)

# Feed a voltage map with a line that is no node and expect the stop on it
handoff-figures-selftest:
	$(call expect_fail,handoff_selftest_voltage,$(HANDOFF_FIGURES) \
	  --vdd-voltage tests/cases/handoff_voltage_unparsed.csv --out $(BUILD)/logs/handoff_selftest_figures.txt)
	@grep -q "^FAIL ir: tests/cases/handoff_voltage_unparsed.csv line 4 is not parsed" \
	  $(BUILD)/logs/handoff_selftest_voltage.log || { echo "selftest: FAIL, handoff_selftest_voltage stopped on another rule"; exit 1; }
