# FLAT TIMING
# Both levels are timed as one design: the top's routed netlist with the partition's routed netlist in each of its
# instances, and each level's extracted parasitics. Every mode and corner is a session of its own.
# CHECK_TOP is the routed top that the checks read, and FLAT is where they write.
CHECK_TOP ?= $(CLUSTER)/final
CHECK_TOP_CONFIG ?= signoff/ldpc_cluster.toml
CHECK_TOP_SIGNOFF ?= build/signoff/$(CLUSTER_TOP)
FLAT ?= build/flat
FLAT_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3
FLAT_SCENES := func_SS func_FF shift_SS shift_FF
FLAT_FOLDERS := $(addprefix $(FLAT)/,$(FLAT_SCENES))
FLAT_SUMMARIES := $(addsuffix /summary.csv,$(FLAT_FOLDERS))
FLAT_TOP_NETLIST := $(CHECK_TOP)/final.v
FLAT_TOP_SPEF := $(CHECK_TOP)/func_SS/final.spef
FLAT_BLOCK_NETLIST := $(ENGINE_VIEWS)/$(ENGINE_TOP).v
FLAT_BLOCK_SPEF := $(ENGINE_VIEWS)/$(ENGINE_TOP).spef

# LIMITS
FLAT_LEAST_SLACK ?= 0
PORT_TOLERANCE ?= 10
CLOCK_MAX_INSERTION ?= 600
CLOCK_MAX_SKEW ?= 100
SLVT_MAX_SHARE ?= 28

.PHONY: flat-timing port-table check-clock-tree check-vt-share

# $(call flat_scene,MODE,CORNER): the environment of one session
flat_scene = MODE=$(1) CORNER=$(2) SDC=constraints/ldpc_cluster_$(1).sdc OUT=$(FLAT)/$(1)_$(2) \
  CELL_LIBS="$(call corner_libs,$(2),$(LAYOUT_VTS))"

$(FLAT)/inputs.sha: $(CHECK_TOP)/func_SS/report.done $(ENGINE_VIEWS)/$(ENGINE_TOP).spef FORCE
	@flow/common/stamp.sh $@ "$(TOOL_VERSIONS)" scripts/flat_timing.tcl $(CLUSTER_SDC) \
	  $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_NETLIST) $(FLAT_BLOCK_SPEF)

# Settings of these targets are private, so that a layout stage that they start keeps its own.
$(FLAT_SUMMARIES): private THREADS := 4
$(FLAT_SUMMARIES): private export TOP := $(CLUSTER_TOP)
$(FLAT_SUMMARIES): private export TOP_NETLIST := $(FLAT_TOP_NETLIST)
$(FLAT_SUMMARIES): private export TOP_SPEF := $(FLAT_TOP_SPEF)
$(FLAT_SUMMARIES): private export BLOCK_NETLIST := $(FLAT_BLOCK_NETLIST)
$(FLAT_SUMMARIES): private export BLOCK_SPEF := $(FLAT_BLOCK_SPEF)
$(FLAT_SUMMARIES): private export BLOCK_INSTANCES := $(FLAT_INSTANCES)
$(FLAT_SUMMARIES): private export BLOCK_MACROS := $(ENGINE_MACROS)
$(FLAT_SUMMARIES): private export MACRO_LIBS := $(sort $(ENGINE_MACRO_LIBS) $(CLUSTER_MEMORY_LIBS))

$(FLAT)/%/summary.csv: $(FLAT)/inputs.sha
	@mkdir -p $(@D)
	@echo "flat timing $*"
	@$(call flat_scene,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(call run_layout,$(@D)/timing.log,scripts/flat_timing.tcl) || { tail -20 $(@D)/timing.log; exit 1; }

# Setup is judged at the slow corner, hold at both.
flat-timing: $(FLAT_SUMMARIES)
	@python3 scripts/flat_slack.py $(FLAT_FOLDERS) --setup-corners SS --least-slack $(FLAT_LEAST_SLACK)

# PORT BUDGETS
# The table is kept in runs/. Once the budgets are revised, the group rows of the run before are kept as
# runs/flat_port_table_before.csv, and the table then shows their margins beside the new ones.
FLAT_BEFORE := $(wildcard runs/flat_port_table_before.csv)
PORT_TABLE ?= runs/flat_port_table

port-table: $(FLAT_SUMMARIES)
	@python3 scripts/flat_port_table.py --config signoff/ldpc_engine.toml --setup $(FLAT)/func_SS --hold $(FLAT_FOLDERS) \
	  --out $(PORT_TABLE).rst --csv $(PORT_TABLE).csv --ports $(FLAT)/port_budgets.csv \
	  --tolerance $(PORT_TOLERANCE) $(if $(FLAT_BEFORE),--before $(FLAT_BEFORE))

# CLOCK TREE
check-clock-tree: $(FLAT_SUMMARIES)
	@python3 scripts/check_clock_tree.py $(FLAT_FOLDERS) --max-insertion $(CLOCK_MAX_INSERTION) \
	  --max-skew $(CLOCK_MAX_SKEW)

# THRESHOLD VOLTAGE
check-vt-share: $(ENGINE)/final/final.odb $(CHECK_TOP)/final.odb
	@python3 scripts/check_vt_share.py $(ENGINE_TOP)=$(ENGINE)/final/final.v $(CLUSTER_TOP)=$(CHECK_TOP)/final.v \
	  --max-share $(SLVT_MAX_SHARE)

# FLAT IR DROP
# Both levels' supply grids as one network, fed from the assumed bump array and loaded with each instance's power
# from the two sign-off power runs, so the sign-off runs of both levels must have been made first. The check reads
# the kit's extraction rules and via resistances as the flow's files state them.
FLAT_IR ?= build/flat_ir
FLAT_IR_LIMIT ?= 3
FLAT_IR_FAULT_STRAPS ?= M7 u_engine2

# Sign-off's power check runs at the typical corner, since neither configuration names another.
POWER_CORNER := TT
FLAT_IR_ARGS = --top-def $(CHECK_TOP)/final.def --block-def $(ENGINE)/final/final.def \
  --top-power $(CHECK_TOP_SIGNOFF)/power/instances.tsv \
  --block-power build/signoff/$(ENGINE_TOP)/power/instances.tsv \
  --top-config $(CHECK_TOP_CONFIG) --block-config signoff/ldpc_engine.toml \
  --tech-lef $(TECH_LEF) --lefs $(CELL_LEFS) $(foreach macro,$(sort $(ENGINE_MACROS) $(CLUSTER_MACROS)),$(call macro_lef,$(macro))) \
  --rcx-rules $(RCX_RULES) --rc-tcl $(RC_TCL) --liberty $(firstword $(call cell_libs,$(POWER_CORNER),RVT))

.PHONY: flat-ir flat-ir-fault
flat-ir:
	@python3 scripts/flat_ir.py $(FLAT_IR_ARGS) --limit-pct $(FLAT_IR_LIMIT) --out $(FLAT_IR) \
	  --figures $(OWN_CHECK_FIGURES)/flat-ir.txt

# The fault cuts the top's M7 straps over one placement, which are its only joins to the partition's M6. The rule
# passes only if both rails then fail because that placement has no path to a bump.
flat-ir-fault:
	@mkdir -p $(FLAT_IR)/fault
	@python3 scripts/flat_ir.py $(FLAT_IR_ARGS) --limit-pct $(FLAT_IR_LIMIT) --out $(FLAT_IR)/fault \
	  --drop-straps $(FLAT_IR_FAULT_STRAPS) > $(FLAT_IR)/fault/run.log; status=$$?; cat $(FLAT_IR)/fault/run.log; \
	  test $$status -eq 1 && test $$(grep -c "no path to a bump, in $(lastword $(FLAT_IR_FAULT_STRAPS))" \
	    $(FLAT_IR)/fault/run.log) -eq 2 && echo "flat-ir-fault: the check failed as it must"

# SPARE SEGMENTS
# The worst flat setup and hold slack at the spare flops' scan inputs in every scene. flat-timing judges them with
# every other endpoint; this lists them.
.PHONY: spare-timing
spare-timing: $(FLAT_SUMMARIES)
	@python3 scripts/spare_timing.py $(FLAT_FOLDERS)
