# SIMULATION CHECKS
# The simulator's command comes from the tool include. The netlists are read as the layout
# stages left them, and a missing one fails the check.
SIMCHECKS ?= build/simchecks
SIM_COMMAND = $(or $(SIMULATE),$(error SIMULATE, the simulator's command, is not set))
SIM_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_MODEL_LIBS := $(call corner_libs,TT,LVT SLVT)
SIM_MACRO_MODELS := $(wildcard rtl/models/*.sv)
SIM_ENGINE_NETLIST ?= $(ENGINE)/final/final.v
SIM_TOP_NETLIST ?= $(CLUSTER)/final/final.v
SIM_TOP_RTL ?= $(CLUSTER_RTL)

.PHONY: scan-flush four-state four-state-rtl four-state-netlist unit-bench unit-bench-fault

# SCAN SHIFT
# Every chain of both levels, traced in the netlists and shifted at 100 MHz.
scan-flush:
	@python3 scripts/scan_flush.py --simulator "$(SIM_COMMAND)" \
	  --engine $(SIM_ENGINE_NETLIST) --top $(SIM_TOP_NETLIST) \
	  --liberty $(SIM_MODEL_LIBS) --kit $(SIM_KIT_MODELS) --macros $(SIM_MACRO_MODELS) \
	  --out $(SIMCHECKS)/scan

# FOUR-STATE RUN
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@python3 scripts/four_state.py --simulator "$(SIM_COMMAND)" \
	  --rtl $(SIM_TOP_RTL) --kit $(SIM_KIT_MODELS) --macros $(SIM_MACRO_MODELS) \
	  --out $(SIMCHECKS)/four_state/rtl

four-state-netlist:
	@python3 scripts/four_state.py --simulator "$(SIM_COMMAND)" \
	  --netlists $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST) \
	  --liberty $(SIM_MODEL_LIBS) --kit $(SIM_KIT_MODELS) --macros $(SIM_MACRO_MODELS) \
	  --out $(SIMCHECKS)/four_state/netlist

# PARTITION UNIT BENCH
# The cases that the partition's sign-off configuration lists for its unit bench, on the RTL, in the
# project's simulator; an assertion failure fails the case. The fault run inverts the expected ring
# entries, and every case must fail with the bench reporting a differing ring entry.
unit-bench:
	@python3 scripts/unit_bench.py --simulator "$(SIM_COMMAND)" --kit $(SIM_KIT_MODELS) \
	  --macros $(SIM_MACRO_MODELS) --out $(SIMCHECKS)/unit_bench

unit-bench-fault:
	@python3 scripts/unit_bench.py --simulator "$(SIM_COMMAND)" --kit $(SIM_KIT_MODELS) \
	  --macros $(SIM_MACRO_MODELS) --out $(SIMCHECKS)/unit_bench_fault --fault

# BENCHES OUTSIDE SIGN-OFF'S OWN RUNS
# $(call bench_files,FOLDER,FILES): the simulator's file list, with absolute paths and the kit's cell models
# $(call bench_run,FOLDER,TOP): one run that must end in BENCH PASS with no ERROR line
# $(call bench_fault,FOLDER,TOP,PATTERN,NAME): a +fault run that must fail with an ERROR line matching PATTERN, so
# that a simulator that cannot start fails it
define bench_files
	@mkdir -p $(1)
	@{ for file in $(abspath $(2)); do echo $$file; done; \
	  for kit in $(SIM_KIT_MODELS); do echo "-v $$kit"; done; } > $(1)/files.f
endef

define bench_run
	@cd $(1) && $(SIM_COMMAND) -f files.f --top $(2) > bench.log 2>&1; status=$$?; \
	  grep -h "^ERROR\|^BENCH\|^NOTE" bench.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" bench.log && ! grep -q "^ERROR" bench.log
endef

define bench_fault
	@cd $(1) && $(SIM_COMMAND) -f files.f --top $(2) +fault > fault.log 2>&1; status=$$?; \
	  grep -h -m 2 "^ERROR\|^BENCH" fault.log; \
	  if test $$status -ne 0 && grep -q "^ERROR .* $(3)" fault.log; then \
	    echo "$(4) fault seen"; else echo "$(4) fault not seen"; exit 1; fi
endef

# FREEZE DECISION UNIT BENCH
# The decision checker and the burst record alone, where a burst can pass the 65535 stop of its length count. The
# fault run gives the design a threshold one below the bench's at the stop, and the bench must report the early
# freeze there.
FREEZE_UNIT ?= $(SIMCHECKS)/freeze_unit
FREEZE_UNIT_FILES := $(addprefix rtl/,decision_checker.sv burst_record.sv burst_ram.sv clock_gate.sv) \
  rtl/models/fakeram_256x64.sv tb/unit/freeze_decision_tb.sv

.PHONY: freeze-unit-bench freeze-unit-bench-fault freeze-unit-files

freeze-unit-files:
	$(call bench_files,$(FREEZE_UNIT),$(FREEZE_UNIT_FILES))

freeze-unit-bench: freeze-unit-files
	$(call bench_run,$(FREEZE_UNIT),freeze_decision_tb)

freeze-unit-bench-fault: freeze-unit-files
	$(call bench_fault,$(FREEZE_UNIT),freeze_decision_tb,limit: frozen 1,freeze decision)

# LONG BURST BENCH
# The whole cluster with one burst that runs past the 65535 stop of its length, at full rate, about 2.1 million
# cycles. The fault run expects the open entry one failed position after the stop, and the bench must report that
# entry.
LONG_BURST ?= $(SIMCHECKS)/long_burst
LONG_BURST_FILES := $(SIM_TOP_RTL) $(SIM_MACRO_MODELS) tb/axi_lite_master.sv tb/long_burst_tb.sv

.PHONY: long-burst-bench long-burst-bench-fault long-burst-files

long-burst-files:
	$(call bench_files,$(LONG_BURST),$(LONG_BURST_FILES))

long-burst-bench: long-burst-files
	$(call bench_run,$(LONG_BURST),long_burst_tb)

long-burst-bench-fault: long-burst-files
	$(call bench_fault,$(LONG_BURST),long_burst_tb,open burst entry in the pause is,long burst)
