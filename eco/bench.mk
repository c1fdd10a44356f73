# RELEASE 1.1 BENCH CASES
# The patched case generator writes the new case folders into tests/cases. The check regenerates
# every case, release 1.0's included, and fails on any file that differs from the committed one.
ECO_CASES := length_bursts length_change length_two length_rearm length_reset length_command

.PHONY: eco-cases eco-cases-check

eco-cases: $(ECO_SRC)/applied
	@cd $(ECO_SRC) && python3 -m model.gen_cases --cases $(CURDIR)/tests/cases $(ECO_CASES)

eco-cases-check: $(ECO_SRC)/applied
	@cd $(ECO_SRC) && python3 -m model.gen_cases --check --cases $(CURDIR)/tests/cases

# FREEZE DECISION UNIT BENCH
# The decision checker and the burst record alone, in the simulator, where a burst can pass the
# 65535 limit. The fault run gives the design a threshold one below the bench's at the limit, and
# counts only where the bench reports the early freeze there, so a simulator that cannot start fails it.
ECO_UNIT ?= $(ECO)/freeze_unit
ECO_UNIT_FILES = $(addprefix $(ECO_SRC)/rtl/,decision_checker.sv burst_record.sv burst_ram.sv clock_gate.sv) \
  rtl/models/fakeram_256x64.sv $(ECO_SRC)/tb/unit/freeze_decision_tb.sv

.PHONY: eco-unit-bench eco-unit-bench-fault eco-unit-files

eco-unit-files: $(ECO_SRC)/applied
	@mkdir -p $(ECO_UNIT)
	@{ for file in $(abspath $(ECO_UNIT_FILES)); do echo $$file; done; \
	  for kit in $(SIM_KIT_MODELS); do echo "-v $$kit"; done; } > $(ECO_UNIT)/files.f

eco-unit-bench: eco-unit-files
	@cd $(ECO_UNIT) && $(SIM_COMMAND) -f files.f --top freeze_decision_tb > unit.log 2>&1; status=$$?; \
	  grep -h "^ERROR\|^BENCH" unit.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" unit.log && ! grep -q "^ERROR" unit.log

eco-unit-bench-fault: eco-unit-files
	@cd $(ECO_UNIT) && $(SIM_COMMAND) -f files.f --top freeze_decision_tb +fault > fault.log 2>&1; status=$$?; \
	  grep -h -m 2 "^ERROR\|^BENCH" fault.log; \
	  if test $$status -ne 0 && grep -q "^ERROR .* limit: frozen 1" fault.log; then \
	    echo "freeze decision fault seen"; else echo "freeze decision fault not seen"; exit 1; fi

# PATCHED MODEL TESTS
# The patched model's tests read rtl/, tests/ and scripts/ beside model/, so they run in a copy that holds the
# patched model and RTL with the checkout's cases and scripts.
ECO_MODEL_TESTS := $(ECO)/model_tests

.PHONY: eco-model-tests
eco-model-tests: $(ECO_SRC)/applied
	@rm -rf $(ECO_MODEL_TESTS)
	@mkdir -p $(ECO_MODEL_TESTS)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model tests scripts $(ECO_MODEL_TESTS)/
	@cd $(ECO_MODEL_TESTS) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/tests tests
