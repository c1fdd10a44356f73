# CLUSTER TOP
CLUSTER := build/cluster
CLUSTER_TOP := ldpc_cluster
CLUSTER_DESIGN := designs/ldpc_cluster.json
CLUSTER_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_DESIGN))
CLUSTER_SDC_FUNC := constraints/ldpc_cluster_func.sdc
CLUSTER_SDC_SHIFT := constraints/ldpc_cluster_shift.sdc
CLUSTER_SDC := $(CLUSTER_SDC_FUNC) $(CLUSTER_SDC_SHIFT)
CLUSTER_MACROS := fakeram7_64x256 fakeram_256x64
CLUSTER_SCAN_CHAINS := 16

# The engine is a hardened block here, so synthesis reads its ports from Liberty and leaves its RTL out. Packages
# and the clock-gate wrapper are shared by both levels.
CLUSTER_SYNTH_RTL := $(filter-out $(filter-out %_pkg.sv rtl/clock_gate.sv,$(ENGINE_RTL)),$(CLUSTER_RTL))

# ENGINE VIEWS
# box: a stand-in of the first-guess outline with the partition's ports and budgets.
# abstract: the views that the placed partition writes.
# routed: the views and the GDS of the routed partition, which the top's clock tree, routing and sign-off need.
# Partition views are read as they stand and never made from here, because a rule of the partition run under the
# top's variables would build it wrongly (make engine-abstract or engine-views and engine-gds first).
CLUSTER_ENGINE_VIEW ?= box
ifeq ($(CLUSTER_ENGINE_VIEW),abstract)
CLUSTER_ENGINE_LEF := $(ENGINE)/abstract/$(ENGINE_TOP).lef
CLUSTER_ENGINE_LIB := $(ENGINE)/abstract/$(ENGINE_TOP)_SS.lib
CLUSTER_ENGINE_LIB_TYPICAL := $(ENGINE)/abstract/$(ENGINE_TOP)_TT.lib
CLUSTER_ENGINE_LIB_FAST := $(ENGINE)/abstract/$(ENGINE_TOP)_FF.lib
CLUSTER_ENGINE_PORT_SLACK := $(ENGINE)/abstract/$(ENGINE_TOP)_port_slack.csv
CLUSTER_ENGINE_PORT_HOLD_SLACK :=
CLUSTER_ENGINE_BUILT :=
else ifeq ($(CLUSTER_ENGINE_VIEW),routed)
CLUSTER_ENGINE_LEF := $(ENGINE)/views/$(ENGINE_TOP).lef
CLUSTER_ENGINE_LIB := $(ENGINE)/views/$(ENGINE_TOP)_SS.lib
CLUSTER_ENGINE_LIB_TYPICAL := $(ENGINE)/views/$(ENGINE_TOP)_TT.lib
CLUSTER_ENGINE_LIB_FAST := $(ENGINE)/views/$(ENGINE_TOP)_FF.lib
CLUSTER_ENGINE_PORT_SLACK := $(ENGINE)/views/$(ENGINE_TOP)_port_slack.csv
CLUSTER_ENGINE_PORT_HOLD_SLACK := $(ENGINE)/views/$(ENGINE_TOP)_port_hold_slack.csv
CLUSTER_ENGINE_BUILT :=
else
CLUSTER_ENGINE_LEF := $(CLUSTER)/box/$(ENGINE_TOP).lef
CLUSTER_ENGINE_LIB := $(CLUSTER)/box/$(ENGINE_TOP).lib
CLUSTER_ENGINE_LIB_TYPICAL := $(CLUSTER_ENGINE_LIB)
CLUSTER_ENGINE_LIB_FAST := $(CLUSTER_ENGINE_LIB)
CLUSTER_ENGINE_PORT_SLACK :=
CLUSTER_ENGINE_PORT_HOLD_SLACK :=
CLUSTER_ENGINE_BUILT := $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_LIB)
endif
CLUSTER_ENGINE_GDS := $(ENGINE)/final/final.gds
CLUSTER_MACRO_LEFS := $(foreach macro,$(CLUSTER_MACROS),$(call macro_lef,$(macro))) $(CLUSTER_ENGINE_LEF)
CLUSTER_MEMORY_LIBS := $(foreach macro,$(CLUSTER_MACROS),$(call macro_lib,$(macro)))
CLUSTER_MACRO_LIBS := $(CLUSTER_MEMORY_LIBS) $(CLUSTER_ENGINE_LIB)

# Every stage of the top sees these in its environment. A stage's own variables are private, so that no stage
# takes those of a later target that make reached it from (as for the partition).
$(CLUSTER)/%: export THREADS := $(THREADS)
$(CLUSTER)/%: export DESIGN_TOP := $(CLUSTER_TOP)
$(CLUSTER)/%: export TECH_LEF := $(TECH_LEF)
$(CLUSTER)/%: export CELL_LEFS := $(CELL_LEFS)
$(CLUSTER)/%: export TRACKS_TCL := $(TRACKS_TCL)
$(CLUSTER)/%: export RC_TCL := $(RC_TCL)
$(CLUSTER)/%: export MACRO_LEFS := $(CLUSTER_MACRO_LEFS)
$(CLUSTER)/%: export MACRO_LIBS := $(CLUSTER_MACRO_LIBS)
$(CLUSTER)/%: export LAYOUT_LIBS := $(call corner_libs,SS,$(LAYOUT_VTS))
$(CLUSTER)/%: export DONT_USE := $(DONT_USE)
$(CLUSTER)/%: export SDC_FUNC := $(CLUSTER_SDC_FUNC)
$(CLUSTER)/%: export SDC_SHIFT := $(CLUSTER_SDC_SHIFT)
$(CLUSTER)/%: export ENGINE_TOP := $(ENGINE_TOP)
$(CLUSTER)/%: export ENGINE_PORT_SLACK := $(CLUSTER_ENGINE_PORT_SLACK)
$(CLUSTER)/%: export ENGINE_PORT_HOLD_SLACK := $(CLUSTER_ENGINE_PORT_HOLD_SLACK)

# Stages from the clock tree on load both corners.
$(CLUSTER)/%: export FAST_LIBS := $(call corner_libs,FF,$(LAYOUT_VTS))
$(CLUSTER)/%: export MEMORY_LIBS := $(CLUSTER_MEMORY_LIBS)
$(CLUSTER)/%: export ENGINE_LIB := $(CLUSTER_ENGINE_LIB)
$(CLUSTER)/%: export ENGINE_LIB_FAST := $(CLUSTER_ENGINE_LIB_FAST)

CLUSTER_COMMON := flow/common/load.tcl flow/cluster/settings.tcl flow/cluster/budgets.tcl $(CLUSTER_SDC) $(CLUSTER_ENGINE_LEF) \
  $(CLUSTER_ENGINE_LIB) $(CLUSTER_ENGINE_PORT_SLACK) $(CLUSTER_ENGINE_PORT_HOLD_SLACK)
CLUSTER_LATE := flow/cluster/corners.tcl $(CLUSTER_COMMON) $(CLUSTER_ENGINE_LIB_FAST) $(LAYOUT_HOOK_FILES) $(CLUSTER_HOOK_FILES)

# $(call cluster_stage,NAME,SCRIPT): runs one layout script, with its log in the stage's folder.
define cluster_stage
	@mkdir -p $(@D)
	@echo "cluster $(1)"
	@start=$$(date +%s); \
	  $(LAYOUT) -log $(@D)/$(1).log $(2) > /dev/null || { tail -20 $(@D)/$(1).log; exit 1; }; \
	  echo "cluster $(1): $$(($$(date +%s) - start)) s"
endef

.PHONY: cluster-synth cluster-floorplan cluster-scan cluster-power cluster-place cluster-cts cluster-route cluster-eco cluster-gds cluster-signoff cluster-picture cluster-early floorplan-check

# ENGINE STAND-IN
$(CLUSTER)/box/$(ENGINE_TOP).lef $(CLUSTER)/box/$(ENGINE_TOP).lib &: flow/cluster/engine_box.tcl
	@mkdir -p $(@D)
	tclsh flow/cluster/engine_box.tcl $(CLUSTER)/box/$(ENGINE_TOP).lef $(CLUSTER)/box/$(ENGINE_TOP).lib

# SYNTHESIS
cluster-synth: $(CLUSTER)/synth/synth.v

$(CLUSTER)/synth/inputs.sha: $(CLUSTER_ENGINE_BUILT) FORCE
	@flow/common/stamp.sh $@ "$(SYNTHESIZE) $(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_VTS)" \
	  tools/synth.tcl $(CLUSTER_SYNTH_RTL) $(CLUSTER_SDC_FUNC) $(CLUSTER_ENGINE_LIB)

$(CLUSTER)/synth/synth.v: private export SYNTH_OUT := $(CLUSTER)/synth
$(CLUSTER)/synth/synth.v: private export RTL_FILES := $(CLUSTER_SYNTH_RTL)
$(CLUSTER)/synth/synth.v: private export SYNTH_SDC := $(CLUSTER_SDC_FUNC)
$(CLUSTER)/synth/synth.v: private export SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VTS))
$(CLUSTER)/synth/synth.v: $(CLUSTER)/synth/inputs.sha
	@rm -rf $(@D)/stages
	@echo "cluster synthesis"
	@start=$$(date +%s); \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  echo "cluster synthesis: $$(($$(date +%s) - start)) s"
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# FLOORPLAN
cluster-floorplan: $(CLUSTER)/floorplan/floorplan.odb

$(CLUSTER)/floorplan/inputs.sha: $(CLUSTER)/synth/synth.v FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/floorplan.tcl $(CLUSTER_COMMON) $<

$(CLUSTER)/floorplan/floorplan.odb: private export NETLIST := $(CLUSTER)/synth/synth.v
$(CLUSTER)/floorplan/floorplan.odb: private export OUT := $(CLUSTER)/floorplan
$(CLUSTER)/floorplan/floorplan.odb: $(CLUSTER)/floorplan/inputs.sha
	$(call cluster_stage,floorplan,flow/cluster/floorplan.tcl)
	@grep -h "^Floorplan:" $(@D)/floorplan.log

# SCAN
cluster-scan: $(CLUSTER)/scan/scan.odb

$(CLUSTER)/scan/inputs.sha: $(CLUSTER)/floorplan/floorplan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(CLUSTER_SCAN_CHAINS)" flow/cluster/scan.tcl \
	  flow/cluster/engine_chains.tcl flow/common/scan_chains.tcl $(CLUSTER_COMMON) $(CLUSTER)/floorplan/floorplan.def

$(CLUSTER)/scan/scan.odb: private export IN := $(CLUSTER)/floorplan/floorplan.odb
$(CLUSTER)/scan/scan.odb: private export OUT := $(CLUSTER)/scan
$(CLUSTER)/scan/scan.odb: private export SCAN_CHAINS := $(CLUSTER_SCAN_CHAINS)
$(CLUSTER)/scan/scan.odb: $(CLUSTER)/scan/inputs.sha
	$(call cluster_stage,scan,flow/cluster/scan.tcl)
	@grep -h "^Scan: [0-9]" $(@D)/scan.log

# POWER GRID
cluster-power: $(CLUSTER)/power/power.odb

$(CLUSTER)/power/inputs.sha: $(CLUSTER)/scan/scan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/power.tcl $(CLUSTER_COMMON) \
	  $(CLUSTER)/scan/scan.def

$(CLUSTER)/power/power.odb: private export IN := $(CLUSTER)/scan/scan.odb
$(CLUSTER)/power/power.odb: private export OUT := $(CLUSTER)/power
$(CLUSTER)/power/power.odb: $(CLUSTER)/power/inputs.sha
	$(call cluster_stage,power,flow/cluster/power.tcl)

# GLOBAL PLACEMENT
$(CLUSTER)/place/inputs.sha: $(CLUSTER)/power/power.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(CLUSTER_SCAN_CHAINS)" flow/cluster/place.tcl \
	  flow/cluster/engine_chains.tcl flow/common/scan_chains.tcl flow/common/spares.tcl $(CLUSTER_COMMON) $(CLUSTER)/power/power.def

$(CLUSTER)/place/place.odb: private export IN := $(CLUSTER)/power/power.odb
$(CLUSTER)/place/place.odb: private export OUT := $(CLUSTER)/place
$(CLUSTER)/place/place.odb: private export SCAN_CHAINS := $(CLUSTER_SCAN_CHAINS)
$(CLUSTER)/place/place.odb: $(CLUSTER)/place/inputs.sha
	$(call cluster_stage,place,flow/cluster/place.tcl)

# REPORTS
# Each mode is timed at SS in a session of its own.
$(CLUSTER)/place/report.sha: $(CLUSTER)/place/place.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/report.tcl $(CLUSTER_COMMON) \
	  $(CLUSTER)/place/place.def

$(CLUSTER)/place/func/report.done $(CLUSTER)/place/shift/report.done: private export IN := $(CLUSTER)/place/place.odb
$(CLUSTER)/place/%/report.done: $(CLUSTER)/place/report.sha
	@rm -f $@
	$(call cluster_stage,report,flow/cluster/report.tcl)
	@grep -h "^Timing" $(@D)/report.log
	@touch $@

$(CLUSTER)/place/func/report.done: private export MODE := func
$(CLUSTER)/place/func/report.done: private export OUT := $(CLUSTER)/place/func
$(CLUSTER)/place/func/report.done: private export SDC := $(CLUSTER_SDC_FUNC)
$(CLUSTER)/place/shift/report.done: private export MODE := shift
$(CLUSTER)/place/shift/report.done: private export OUT := $(CLUSTER)/place/shift
$(CLUSTER)/place/shift/report.done: private export SDC := $(CLUSTER_SDC_SHIFT)

$(CLUSTER)/place/check.done: private export IN := $(CLUSTER)/place/place.odb
$(CLUSTER)/place/check.done: $(CLUSTER)/place/report.sha flow/cluster/check.tcl flow/common/layout_checks.tcl
	@rm -f $@
	$(call cluster_stage,check,flow/cluster/check.tcl)
	@grep -h "^Check" $(@D)/check.log
	@touch $@

cluster-place: $(CLUSTER)/place/func/report.done $(CLUSTER)/place/shift/report.done $(CLUSTER)/place/check.done

# CLOCK TREE
cluster-cts: $(CLUSTER)/cts/cts.odb

$(CLUSTER)/cts/inputs.sha: $(CLUSTER)/place/check.done FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/cts.tcl $(CLUSTER_LATE) $(CLUSTER)/place/place.def

$(CLUSTER)/cts/cts.odb: private export IN := $(CLUSTER)/place/place.odb
$(CLUSTER)/cts/cts.odb: private export OUT := $(CLUSTER)/cts
$(CLUSTER)/cts/cts.odb: $(CLUSTER)/cts/inputs.sha
	$(call cluster_stage,cts,flow/cluster/cts.tcl)
	@grep -h "^Clock tree" $(@D)/cts.log

# GLOBAL ROUTE
$(CLUSTER)/groute/inputs.sha: $(CLUSTER)/cts/cts.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/groute.tcl $(CLUSTER_LATE) $(CLUSTER)/cts/cts.def

$(CLUSTER)/groute/groute.odb: private export IN := $(CLUSTER)/cts/cts.odb
$(CLUSTER)/groute/groute.odb: private export OUT := $(CLUSTER)/groute
$(CLUSTER)/groute/groute.odb: $(CLUSTER)/groute/inputs.sha
	$(call cluster_stage,groute,flow/cluster/groute.tcl)
	@grep -h "^Global route" $(@D)/groute.log

# DETAILED ROUTE AND FILL
cluster-route: $(CLUSTER)/route/route.odb

$(CLUSTER)/route/inputs.sha: $(CLUSTER)/groute/groute.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/route.tcl $(CLUSTER_LATE) $(RCX_RULES) \
	  $(LAYOUT_HOOK_FILES) $(CLUSTER)/groute/groute.odb

$(CLUSTER)/route/route.odb: private export IN := $(CLUSTER)/groute/groute.odb
$(CLUSTER)/route/route.odb: private export OUT := $(CLUSTER)/route
$(CLUSTER)/route/route.odb: private export RCX_RULES := $(RCX_RULES)
$(CLUSTER)/route/route.odb: $(CLUSTER)/route/inputs.sha
	$(call cluster_stage,route,flow/cluster/route.tcl)
	@grep -h "^Route:" $(@D)/route.log | tail -2

# ECO
# Repair on the routed top in both modes at SS and FF, with incremental routing. It runs even when nothing needs
# repair, and its log and eco_changes.csv say what changed.
cluster-eco: $(CLUSTER)/final/final.odb

$(CLUSTER)/final/inputs.sha: $(CLUSTER)/route/route.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/eco.tcl flow/common/eco.tcl $(CLUSTER_LATE) \
	  $(RCX_RULES) $(CLUSTER)/route/route.odb

$(CLUSTER)/final/final.odb: private export IN := $(CLUSTER)/route/route.odb
$(CLUSTER)/final/final.odb: private export OUT := $(CLUSTER)/final
$(CLUSTER)/final/final.odb: private export RCX_RULES := $(RCX_RULES)
$(CLUSTER)/final/final.odb: $(CLUSTER)/final/inputs.sha
	$(call cluster_stage,eco,flow/cluster/eco.tcl)
	@grep -h "^ECO" $(@D)/eco.log

# ROUTED REPORTS
# Each mode and corner is timed in a session of its own on extracted parasitics, as sign-off times it.
CLUSTER_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CLUSTER)/final/$(mode)_$(corner)/report.done))

$(CLUSTER)/final/report.sha: $(CLUSTER)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/signoff_report.tcl $(CLUSTER_LATE) \
	  $(RCX_RULES) $(CLUSTER)/final/final.def

$(CLUSTER_REPORTS): private export IN := $(CLUSTER)/final/final.odb
$(CLUSTER_REPORTS): private export RCX_RULES := $(RCX_RULES)
$(CLUSTER_REPORTS): private export OUT = $(@D)
$(CLUSTER_REPORTS): private export MODE = $(word 1,$(subst _, ,$*))
$(CLUSTER_REPORTS): private export CORNER = $(word 2,$(subst _, ,$*))
$(CLUSTER_REPORTS): private export SDC = constraints/ldpc_cluster_$(MODE).sdc
$(CLUSTER_REPORTS): private export LAYOUT_LIBS = $(call corner_libs,$(CORNER),$(LAYOUT_VTS))
$(CLUSTER_REPORTS): private export MACRO_LIBS = $(CLUSTER_MEMORY_LIBS) \
  $(if $(filter FF,$(CORNER)),$(CLUSTER_ENGINE_LIB_FAST),$(CLUSTER_ENGINE_LIB))
$(CLUSTER)/final/%/report.done: $(CLUSTER)/final/report.sha
	@rm -f $@
	$(call cluster_stage,report,flow/cluster/signoff_report.tcl)
	@grep -h "^Timing" $(@D)/report.log
	@touch $@

cluster-eco: $(CLUSTER_REPORTS)

# GDS
# The routed DEF takes the kit's cell layouts and the routed engine's GDS, which the four engine instances share.
# The memories have no layout and stay empty, at both levels.
cluster-gds: $(CLUSTER)/final/final.gds

$(CLUSTER)/final/gds.sha: $(CLUSTER)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$$(klayout -v) $(GDS_ALLOW_EMPTY)" flow/cluster/stream.py $(LAYOUT_TECH) $(CELL_GDS) \
	  $(CLUSTER_ENGINE_GDS) $(CLUSTER_ENGINE_LEF) $(CLUSTER)/final/final.def

$(CLUSTER)/final/final.gds: $(CLUSTER)/final/gds.sha
	@echo "cluster gds"
	@klayout -zz -r flow/cluster/stream.py -rd def=$(CLUSTER)/final/final.def -rd out=$@ -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS)" -rd layouts="$(CELL_GDS) $(CLUSTER_ENGINE_GDS)" \
	  -rd empty="$(GDS_ALLOW_EMPTY)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -h "^Stream" $(@D)/gds.log

# SIGN-OFF
# The whole run, on the engine views that the top was built with. The bench's files and cases stamp it too, and its
# verdict is kept beside the stamp. CLUSTER_SIGNOFF_ARGS can add --record, which writes the figures that later runs
# are held to.
CLUSTER_BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CLUSTER_DESIGN))
CLUSTER_SIGNOFF_ARGS ?= -j 4
cluster-signoff: $(CLUSTER)/signoff/verdict.txt

# BUMPS
# The top's IR drop is fed from an assumed bump array on the M9 straps. The feed points are committed in
# signoff/ldpc_cluster_bumps.toml; sign-off stops if the routed top's straps no longer give the same points.
BUMP_SOURCES := signoff/ldpc_cluster_bumps.toml
.PHONY: bump-sources
bump-sources: $(CLUSTER)/final/final.def
	python3 scripts/bump_sources.py $< --out $(BUMP_SOURCES)

$(CLUSTER)/signoff/bumps.done: $(CLUSTER)/final/final.def $(BUMP_SOURCES) scripts/bump_sources.py
	@mkdir -p $(@D)
	@python3 scripts/bump_sources.py $< --out $(@D)/bumps.toml > /dev/null
	@cmp -s $(@D)/bumps.toml $(BUMP_SOURCES) \
	  || { echo "$(BUMP_SOURCES) does not match the routed top's straps: run make bump-sources"; exit 1; }
	@touch $@

$(CLUSTER)/signoff/inputs.sha: $(CLUSTER)/final/final.gds $(CLUSTER_REPORTS) $(CLUSTER)/signoff/bumps.done FORCE
	@flow/common/stamp.sh $@ "$$(signoff --version 2>&1 | head -1) $(CLUSTER_SIGNOFF_ARGS)" signoff/ldpc_cluster.toml \
	  signoff/ldpc_cluster.limits.toml $(BUMP_SOURCES) $(wildcard signoff/pending) $(CLUSTER_DESIGN) $(CLUSTER_RTL) $(CLUSTER_BENCH) \
	  $(shell find tests/cases -type f | sort) rtl/models/*.sv $(CLUSTER_SDC) \
	  $(CLUSTER)/synth/synth.v $(CLUSTER)/final/final.def $(CLUSTER)/final/final.gds \
	  $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_LIB) $(CLUSTER_ENGINE_LIB_TYPICAL) $(CLUSTER_ENGINE_LIB_FAST) $(CLUSTER_ENGINE_GDS)

$(CLUSTER)/signoff/verdict.txt: $(CLUSTER)/signoff/inputs.sha
	@rm -f $@
	@echo "cluster sign-off"
	@signoff run signoff/ldpc_cluster.toml $(CLUSTER_SIGNOFF_ARGS) -D engine_lef=$(CLUSTER_ENGINE_LEF) \
	  -D engine_lib=$(CLUSTER_ENGINE_LIB) -D engine_lib_typical=$(CLUSTER_ENGINE_LIB_TYPICAL) \
	  -D engine_lib_fast=$(CLUSTER_ENGINE_LIB_FAST) -D engine_gds=$(CLUSTER_ENGINE_GDS) > $(@D)/signoff.log 2>&1; \
	  status=$$?; grep -v "^        " $(@D)/signoff.log; tail -1 $(@D)/signoff.log > $@; exit $$status

# HAND-OFF VIEWS
# The abstract, the netlist and the top's parasitics come from the routed top in one session. Each corner's timing
# view is written in a session of its own, with only that corner loaded, from constraints without the port drivers,
# and each mode's constraints are written as read on the routed top. The GDS is the top's final one.
CLUSTER_VIEWS := $(CLUSTER)/views
CLUSTER_CORNERS := SS TT FF
cluster_engine_lib = $(if $(filter FF,$(1)),$(CLUSTER_ENGINE_LIB_FAST),$(if $(filter TT,$(1)),$(CLUSTER_ENGINE_LIB_TYPICAL),$(CLUSTER_ENGINE_LIB)))
.PHONY: cluster-views
cluster-views: $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$(mode).sdc) $(CLUSTER)/final/final.gds

$(CLUSTER_VIEWS)/inputs.sha: $(CLUSTER)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/common/views.tcl flow/common/timing_view.tcl \
	  flow/common/sdc_view.tcl $(CLUSTER_COMMON) $(CLUSTER_ENGINE_LIB_TYPICAL) $(CLUSTER_ENGINE_LIB_FAST) \
	  $(CLUSTER)/final/final.def

$(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef: private export IN := $(CLUSTER)/final/final.odb
$(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef: private export OUT := $(CLUSTER_VIEWS)
$(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef: private export RCX_RULES := $(RCX_RULES)
$(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef: $(CLUSTER_VIEWS)/inputs.sha
	$(call cluster_stage,views,flow/common/views.tcl)

CLUSTER_VIEW_LIBS := $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$(corner).lib)
$(CLUSTER_VIEW_LIBS): private export IN := $(CLUSTER)/final/final.odb
$(CLUSTER_VIEW_LIBS): private export OUT := $(CLUSTER_VIEWS)
$(CLUSTER_VIEW_LIBS): private export SPEF := $(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef
$(CLUSTER_VIEW_LIBS): private export SDC_NO_DRIVERS := 1
$(CLUSTER_VIEW_LIBS): private export CORNER = $*
$(CLUSTER_VIEW_LIBS): private export LAYOUT_LIBS = $(call corner_libs,$*,$(LAYOUT_VTS))
$(CLUSTER_VIEW_LIBS): private export MACRO_LIBS = $(CLUSTER_MEMORY_LIBS) $(call cluster_engine_lib,$*)
$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_%.lib: $(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef
	$(call cluster_stage,timing_view_$*,flow/common/timing_view.tcl)

CLUSTER_VIEW_SDCS := $(foreach mode,func shift,$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$(mode).sdc)
$(CLUSTER_VIEW_SDCS): private export IN := $(CLUSTER)/final/final.odb
$(CLUSTER_VIEW_SDCS): private export OUT := $(CLUSTER_VIEWS)
$(CLUSTER_VIEW_SDCS): private export SPEF := $(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef
$(CLUSTER_VIEW_SDCS): private export MODE = $*
$(CLUSTER_VIEW_SDCS): private export SDC = constraints/$(CLUSTER_TOP)_$*.sdc
$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_%.sdc: $(CLUSTER_VIEWS)/$(CLUSTER_TOP).spef
	$(call cluster_stage,sdc_view_$*,flow/common/sdc_view.tcl)

# PICTURE
cluster-picture: $(CLUSTER)/final/final.png

$(CLUSTER)/final/picture.sha: $(CLUSTER)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(PICTURE_TOOL)" flow/common/picture.tcl $(CLUSTER)/final/final.def

$(CLUSTER)/final/final.png: private export DEF := $(CLUSTER)/final/final.def
$(CLUSTER)/final/final.png: private export PICTURE := $(CLUSTER)/final/final.png
$(CLUSTER)/final/final.png: private export RESOLUTION := 0.25
$(CLUSTER)/final/final.png: $(CLUSTER)/final/picture.sha
	@QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
# Both placed levels are held to the plan; a level that has not been placed fails the check.
floorplan-check:
	python3 scripts/check_floorplan.py \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS) $(CLUSTER_MACROS),$(call macro_lef,$(macro))) \
	    $(CLUSTER_ENGINE_LEF) \
	  --engine $(ENGINE)/place/place.def --top $(CLUSTER)/place/place.def

# EARLY SIGN-OFF
# The engine's views are those that the top was placed with.
cluster-early: $(CLUSTER)/place/check.done
	signoff run signoff/ldpc_cluster.toml --early $(CLUSTER)/place/place.def \
	  -D engine_lef=$(CLUSTER_ENGINE_LEF) -D engine_lib=$(CLUSTER_ENGINE_LIB) \
	  -D engine_lib_typical=$(CLUSTER_ENGINE_LIB_TYPICAL) -D engine_lib_fast=$(CLUSTER_ENGINE_LIB_FAST)
