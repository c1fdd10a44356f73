# SPARE CELLS
# Each level's spares as its DEF holds them: the count of every type in every group, the reach of each type from
# every logic cell, and the tie, scan enable, chain and clock of each spare. The final DEFs give the spare tables of
# the hand-over. A missing DEF fails the check.
SPARES ?= build/spares
SPARE_REACH ?= 25
SPARE_ENGINE_FLOOR ?= 15
SPARE_CLUSTER_FLOOR ?= 50
SPARE_CLUSTER_BANKS ?= 4
SPARE_FAULTS := remove-group tie-se

SPARE_ARGS = --lefs $(CELL_LEFS) --reach $(SPARE_REACH)
SPARE_ENGINE_ARGS = $(SPARE_ARGS) --min-groups $(SPARE_ENGINE_FLOOR)
# The AXI clock starts at the clock mux, so top spares may sit on a leaf of either clock.
SPARE_CLUSTER_ARGS = $(SPARE_ARGS) --min-groups $(SPARE_CLUSTER_FLOOR) --banks $(SPARE_CLUSTER_BANKS) \
  --clock-source u_clock_mux.u_select=axi_clk

.PHONY: check-spares check-spares-engine check-spares-cluster check-spares-placed check-spares-fault

check-spares: check-spares-engine check-spares-cluster

check-spares-engine:
	@python3 scripts/check_spares.py $(ENGINE)/final/final.def $(SPARE_ENGINE_ARGS) \
	  --table $(SPARES)/$(ENGINE_TOP)_spares.csv --report $(SPARES)/$(ENGINE_TOP)_spares.txt

check-spares-cluster:
	@python3 scripts/check_spares.py $(CLUSTER)/final/final.def $(SPARE_CLUSTER_ARGS) \
	  --table $(SPARES)/$(CLUSTER_TOP)_spares.csv --report $(SPARES)/$(CLUSTER_TOP)_spares.txt

# PLACED PARTITION
# Before the clock tree a spare flop is still on the root net, which the placed check accepts.
check-spares-placed:
	@python3 scripts/check_spares.py $(ENGINE)/place/place.def $(SPARE_ENGINE_ARGS) --placed \
	  --report $(SPARES)/placed/$(ENGINE_TOP)_spares.txt

# FAULT RUNS
# One grid group removed, then one flop's scan enable moved onto its tie net. Each run passes only if the check
# fails for that fault.
check-spares-fault:
	@status=0; for fault in $(SPARE_FAULTS); do \
	  python3 scripts/check_spares.py $(ENGINE)/place/place.def $(SPARE_ENGINE_ARGS) --placed --fault $$fault \
	    --report $(SPARES)/fault/$$fault.txt > /dev/null || status=1; \
	  sed -n '/^Spares: /,$$p' $(SPARES)/fault/$$fault.txt; \
	done; test $$status -eq 0
