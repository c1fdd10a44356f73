# SPARE CELLS
# Each level's spares as its DEF holds them: the count of every type in every group, the reach of each type from
# every logic cell, and the tie, scan enable, chain and clock of each spare. The final DEFs give the spare tables of
# the hand-over. A missing DEF fails the check. A metal-only change lists the spare flops that it uses in
# SPARE_ENGINE_USED and SPARE_CLUSTER_USED, and the check then accepts their D off the tie net.
SPARES ?= build/spares
SPARE_REACH ?= 25
SPARE_ENGINE_FLOOR ?= 15
SPARE_CLUSTER_FLOOR ?= 50
SPARE_CLUSTER_BANKS ?= 4
SPARE_ENGINE_USED ?=
SPARE_CLUSTER_USED ?=
SPARE_FAULTS := remove-group tie-se qn-functional

SPARE_ARGS = --lefs $(CELL_LEFS) --reach $(SPARE_REACH)
SPARE_ENGINE_ARGS = $(SPARE_ARGS) --min-groups $(SPARE_ENGINE_FLOOR)
# The AXI clock starts at the clock mux, so top spares may sit on a leaf of either clock.
SPARE_CLUSTER_ARGS = $(SPARE_ARGS) --min-groups $(SPARE_CLUSTER_FLOOR) --banks $(SPARE_CLUSTER_BANKS) \
  --clock-source u_clock_mux.u_select=axi_clk

.PHONY: check-spares check-spares-engine check-spares-cluster check-spares-placed check-spares-fault

check-spares: check-spares-engine check-spares-cluster

check-spares-engine:
	@python3 scripts/check_spares.py $(ENGINE)/final/final.def $(SPARE_ENGINE_ARGS) \
	  $(if $(SPARE_ENGINE_USED),--used $(SPARE_ENGINE_USED)) --table $(SPARES)/$(ENGINE_TOP)_spares.csv --report $(SPARES)/$(ENGINE_TOP)_spares.txt

check-spares-cluster:
	@python3 scripts/check_spares.py $(CLUSTER)/final/final.def $(SPARE_CLUSTER_ARGS) \
	  $(if $(SPARE_CLUSTER_USED),--used $(SPARE_CLUSTER_USED)) --table $(SPARES)/$(CLUSTER_TOP)_spares.csv --report $(SPARES)/$(CLUSTER_TOP)_spares.txt

# PLACED PARTITION
# Before the clock tree a spare flop is still on the root net, which the placed check accepts.
check-spares-placed:
	@python3 scripts/check_spares.py $(ENGINE)/place/place.def $(SPARE_ENGINE_ARGS) --placed \
	  --report $(SPARES)/placed/$(ENGINE_TOP)_spares.txt

# FAULT RUNS
# One grid group removed, one flop's scan enable moved onto its tie net, and the scan input of the functional flop
# nearest an unused spare flop moved onto that spare's QN. Each run passes only if the check fails for that fault.
check-spares-fault:
	@status=0; for fault in $(SPARE_FAULTS); do \
	  python3 scripts/check_spares.py $(ENGINE)/place/place.def $(SPARE_ENGINE_ARGS) --placed --fault $$fault \
	    --report $(SPARES)/fault/$$fault.txt > /dev/null || status=1; \
	  sed -n '/^Spares: /,$$p' $(SPARES)/fault/$$fault.txt; \
	done; test $$status -eq 0

# SPARE ORDER TRIAL
# The chains of a finished top (TRIAL_ODB) joined again with the stitch's own procedures, each chain's spare flops at
# its end, and the result through sign-off's equivalence check alone, on the partition views in TRIAL_ENGINE_VIEWS.
# The written DEF is a netlist for that check, not a layout.
SPARE_TRIAL := build/trials/spare_order
TRIAL_ODB ?= $(CLUSTER)/final/final.odb
TRIAL_ENGINE_VIEWS ?= $(ENGINE)/views
.PHONY: spare-order-trial
spare-order-trial:
	@rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	@IN=$(TRIAL_ODB) OUT=$(SPARE_TRIAL) SCAN_CHAINS=$(CLUSTER_SCAN_CHAINS) \
	  $(call run_layout,$(SPARE_TRIAL)/trial.log,tests/trials/spare_order.tcl) || { tail -20 $(SPARE_TRIAL)/trial.log; exit 1; }
	@grep -h "^Scan: chain" $(SPARE_TRIAL)/trial.log
	@sed 's#^def = .*#def = "$(SPARE_TRIAL)/final.def"#' signoff/ldpc_cluster.toml > $(SPARE_TRIAL)/spare_order.toml
	@signoff run $(SPARE_TRIAL)/spare_order.toml --only equiv --out $(SPARE_TRIAL)/equiv \
	  -D engine_lef=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP).lef \
	  -D engine_lib=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_SS.lib -D engine_lib_typical=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_TT.lib \
	  -D engine_lib_fast=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_FF.lib

# SPARE USE TRIAL
# A metal-only change that uses spare flops, made as the integration notes describe it on the netlist of a finished
# top: two bank flops from the middle of a spare segment become a 2-bit register and move to the segment's front
# (tests/trials/spare_use.tcl). The result goes through sign-off's equivalence check alone, the spare check with the
# two flops listed as used, and the scan flush. The same change without the move must fail the spare check.
SPARE_USE := build/trials/spare_use
.PHONY: spare-use-trial
spare-use-trial:
	@rm -rf $(SPARE_USE)
	@for move in 1 0; do \
	  mkdir -p $(SPARE_USE)/move$$move; \
	  IN=$(TRIAL_ODB) OUT=$(SPARE_USE)/move$$move SCAN_CHAINS=$(CLUSTER_SCAN_CHAINS) TRIAL_MOVE=$$move \
	    $(call run_layout,$(SPARE_USE)/move$$move/trial.log,tests/trials/spare_use.tcl) \
	    || { tail -20 $(SPARE_USE)/move$$move/trial.log; exit 1; }; \
	done
	@grep -h "^Trial" $(SPARE_USE)/move1/trial.log | cut -c1-240
	@sed 's#^def = .*#def = "$(SPARE_USE)/move1/final.def"#' signoff/ldpc_cluster.toml > $(SPARE_USE)/spare_use.toml
	@signoff run $(SPARE_USE)/spare_use.toml --only equiv --out $(SPARE_USE)/equiv \
	  -D engine_lef=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP).lef \
	  -D engine_lib=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_SS.lib -D engine_lib_typical=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_TT.lib \
	  -D engine_lib_fast=$(TRIAL_ENGINE_VIEWS)/$(ENGINE_TOP)_FF.lib
	@python3 scripts/check_spares.py $(SPARE_USE)/move1/final.def $(SPARE_CLUSTER_ARGS) \
	  --used $$(cat $(SPARE_USE)/move1/used.txt) --report $(SPARE_USE)/move1/spares.txt | grep "^Used\|^Flops\|^Spares\|^FAIL"
	@echo "Without the move:"
	@if python3 scripts/check_spares.py $(SPARE_USE)/move0/final.def $(SPARE_CLUSTER_ARGS) \
	  --used $$(cat $(SPARE_USE)/move0/used.txt) --report $(SPARE_USE)/move0/spares.txt > /dev/null; then \
	  echo "spare check passed a change whose used flops stay in the middle of their segment"; exit 1; fi
	@grep "^FAIL\|^Spares" $(SPARE_USE)/move0/spares.txt
	@$(MAKE) --no-print-directory scan-flush SIM_TOP_NETLIST=$(SPARE_USE)/move1/final.v SIMCHECKS=$(SPARE_USE)/simchecks
