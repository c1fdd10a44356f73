# RELEASE 1.1 BENCH CASES
# The patched case generator writes the new case folders into tests/cases. The check regenerates
# every case, release 1.0's included, and fails on any file that differs from the committed one.
ECO_CASES := length_bursts length_change length_two length_rearm length_reset length_command

.PHONY: eco-cases eco-cases-check

eco-cases: $(ECO_SRC)/applied
	@cd $(ECO_SRC) && python3 -m model.gen_cases --cases $(CURDIR)/tests/cases $(ECO_CASES)

eco-cases-check: $(ECO_SRC)/applied
	@cd $(ECO_SRC) && python3 -m model.gen_cases --check --cases $(CURDIR)/tests/cases
