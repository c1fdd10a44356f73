# ENGINE PARTITION
ENGINE := build/engine
ENGINE_TOP := ldpc_engine
ENGINE_DESIGN := designs/ldpc_engine.json
ENGINE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_SDC_FUNC := constraints/ldpc_engine_func.sdc
ENGINE_SDC_SHIFT := constraints/ldpc_engine_shift.sdc
ENGINE_SDC := $(ENGINE_SDC_FUNC) $(ENGINE_SDC_SHIFT) constraints/ldpc_engine_ports.sdc
ENGINE_MACROS := fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32
ENGINE_MACRO_LIBS := $(foreach macro,$(ENGINE_MACROS),$(call macro_lib,$(macro)))
ENGINE_SCAN_CHAINS := 4
ENGINE_CORNERS := SS TT FF

# Every stage of the partition sees these in its environment. A stage's own variables are private, because make
# hands a target's variables down to its prerequisites: a whole build otherwise ran every stage with the timing
# views' SDC_NO_DRIVERS and the later stages' FAST_CORNER_LIBS, and the placement depended on the goal given to make.
$(ENGINE)/%: export THREADS := $(THREADS)
$(ENGINE)/%: export DESIGN_TOP := $(ENGINE_TOP)
$(ENGINE)/%: export TECH_LEF := $(TECH_LEF)
$(ENGINE)/%: export CELL_LEFS := $(CELL_LEFS)
$(ENGINE)/%: export TRACKS_TCL := $(TRACKS_TCL)
$(ENGINE)/%: export RC_TCL := $(RC_TCL)
$(ENGINE)/%: export MACRO_LEFS := $(foreach macro,$(ENGINE_MACROS),$(call macro_lef,$(macro)))
$(ENGINE)/%: export MACRO_LIBS := $(ENGINE_MACRO_LIBS)
$(ENGINE)/%: export LAYOUT_LIBS := $(call corner_libs,SS,$(LAYOUT_VTS))
$(ENGINE)/%: export DONT_USE := $(DONT_USE)
$(ENGINE)/%: export SDC_FUNC := $(ENGINE_SDC_FUNC)
$(ENGINE)/%: export SDC_SHIFT := $(ENGINE_SDC_SHIFT)

ENGINE_COMMON := flow/common/load.tcl flow/engine/settings.tcl $(ENGINE_SDC)

# Stages from the clock tree on repair and time both corners in one session.
ENGINE_FAST_LIBS := $(call corner_libs,FF,$(LAYOUT_VTS))
ENGINE_LATE := flow/engine/constraints.tcl $(LAYOUT_HOOK_FILES) $(ENGINE_HOOK_FILES) $(ENGINE_COMMON)

# $(call engine_stage,NAME,SCRIPT): runs one layout script, with its log in the stage's folder.
define engine_stage
	@mkdir -p $(@D)
	@echo "engine $(1)"
	@start=$$(date +%s); \
	  $(call run_layout,$(@D)/$(1).log,$(2)) || { tail -20 $(@D)/$(1).log; exit 1; }; \
	  echo "engine $(1): $$(($$(date +%s) - start)) s"
endef

.PHONY: engine-synth engine-floorplan engine-scan engine-power engine-place engine-abstract engine-equivalence engine-early engine-picture engine-place-picture
.PHONY: engine-cts engine-global-route engine-route engine-eco engine-gds engine-views engine-signoff

# SYNTHESIS
engine-synth: $(ENGINE)/synth/synth.v

$(ENGINE)/synth/inputs.sha: FORCE
	@flow/common/stamp.sh $@ "$(SYNTHESIZE) $(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_VTS)" \
	  tools/synth.tcl $(ENGINE_RTL) $(ENGINE_SDC)

$(ENGINE)/synth/synth.v: private export SYNTH_OUT := $(ENGINE)/synth
$(ENGINE)/synth/synth.v: private export RTL_FILES := $(ENGINE_RTL)
$(ENGINE)/synth/synth.v: private export SYNTH_SDC := $(ENGINE_SDC_FUNC)
$(ENGINE)/synth/synth.v: private export SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VTS))
$(ENGINE)/synth/synth.v: $(ENGINE)/synth/inputs.sha
	@rm -rf $(@D)/stages
	@echo "engine synthesis"
	@start=$$(date +%s); \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  echo "engine synthesis: $$(($$(date +%s) - start)) s"
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# FLOORPLAN
engine-floorplan: $(ENGINE)/floorplan/floorplan.odb

$(ENGINE)/floorplan/inputs.sha: $(ENGINE)/synth/synth.v FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/floorplan.tcl $(ENGINE_COMMON) $<

$(ENGINE)/floorplan/floorplan.odb: private export NETLIST := $(ENGINE)/synth/synth.v
$(ENGINE)/floorplan/floorplan.odb: private export OUT := $(ENGINE)/floorplan
$(ENGINE)/floorplan/floorplan.odb: $(ENGINE)/floorplan/inputs.sha
	$(call engine_stage,floorplan,flow/engine/floorplan.tcl)
	@grep -h "^Floorplan:" $(@D)/floorplan.log

# SCAN
engine-scan: $(ENGINE)/scan/scan.odb

$(ENGINE)/scan/inputs.sha: $(ENGINE)/floorplan/floorplan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(ENGINE_SCAN_CHAINS)" \
	  flow/engine/scan.tcl flow/common/scan_chains.tcl $(ENGINE_COMMON) $(ENGINE)/floorplan/floorplan.def

$(ENGINE)/scan/scan.odb: private export IN := $(ENGINE)/floorplan/floorplan.odb
$(ENGINE)/scan/scan.odb: private export OUT := $(ENGINE)/scan
$(ENGINE)/scan/scan.odb: private export SCAN_CHAINS := $(ENGINE_SCAN_CHAINS)
$(ENGINE)/scan/scan.odb: $(ENGINE)/scan/inputs.sha
	$(call engine_stage,scan,flow/engine/scan.tcl)
	@grep -h "^Scan:" $(@D)/scan.log

# POWER GRID
engine-power: $(ENGINE)/power/power.odb

$(ENGINE)/power/inputs.sha: $(ENGINE)/scan/scan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/power.tcl $(ENGINE_COMMON) $(ENGINE)/scan/scan.def

$(ENGINE)/power/power.odb: private export IN := $(ENGINE)/scan/scan.odb
$(ENGINE)/power/power.odb: private export OUT := $(ENGINE)/power
$(ENGINE)/power/power.odb: $(ENGINE)/power/inputs.sha
	$(call engine_stage,power,flow/engine/power.tcl)

# GLOBAL PLACEMENT
$(ENGINE)/place/inputs.sha: $(ENGINE)/power/power.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(ENGINE_SCAN_CHAINS)" \
	  flow/engine/place.tcl flow/common/scan_chains.tcl flow/common/spares.tcl $(ENGINE_COMMON) $(ENGINE)/power/power.def

$(ENGINE)/place/place.odb: private export IN := $(ENGINE)/power/power.odb
$(ENGINE)/place/place.odb: private export OUT := $(ENGINE)/place
$(ENGINE)/place/place.odb: private export SCAN_CHAINS := $(ENGINE_SCAN_CHAINS)
$(ENGINE)/place/place.odb: $(ENGINE)/place/inputs.sha
	$(call engine_stage,place,flow/engine/place.tcl)

# REPORTS AND CHECKS
# Each mode is timed at SS in a session of its own; the physical checks run once.
$(ENGINE)/place/report.sha: $(ENGINE)/place/place.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/report.tcl flow/engine/check.tcl flow/common/layout_checks.tcl \
	  $(ENGINE_COMMON) $(ENGINE)/place/place.def

$(ENGINE)/place/func/report.done $(ENGINE)/place/shift/report.done: private export IN := $(ENGINE)/place/place.odb
$(ENGINE)/place/%/report.done: $(ENGINE)/place/report.sha
	@rm -f $@
	$(call engine_stage,report,flow/engine/report.tcl)
	@grep -h "^Timing\|^Routing\|^Area" $(@D)/report.log
	@touch $@

$(ENGINE)/place/func/report.done: private export MODE := func
$(ENGINE)/place/func/report.done: private export OUT := $(ENGINE)/place/func
$(ENGINE)/place/func/report.done: private export SDC := $(ENGINE_SDC_FUNC)
$(ENGINE)/place/shift/report.done: private export MODE := shift
$(ENGINE)/place/shift/report.done: private export OUT := $(ENGINE)/place/shift
$(ENGINE)/place/shift/report.done: private export SDC := $(ENGINE_SDC_SHIFT)

$(ENGINE)/place/check.done: private export IN := $(ENGINE)/place/place.odb
$(ENGINE)/place/check.done: $(ENGINE)/place/report.sha
	@rm -f $@
	$(call engine_stage,check,flow/engine/check.tcl)
	@grep -h "^Check" $(@D)/check.log
	@touch $@

engine-place: $(ENGINE)/place/func/report.done $(ENGINE)/place/shift/report.done $(ENGINE)/place/check.done

# ABSTRACT
# One corner a session, from constraints without the port drivers.
engine-abstract: $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/abstract/$(ENGINE_TOP)_$(corner).lib)

$(ENGINE)/abstract/inputs.sha: $(ENGINE)/place/check.done FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(ENGINE_CORNERS)" flow/engine/abstract.tcl \
	  flow/common/port_slack.tcl $(ENGINE_COMMON) $(ENGINE)/place/place.def

ENGINE_ABSTRACT_LIBS := $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/abstract/$(ENGINE_TOP)_$(corner).lib)
$(ENGINE_ABSTRACT_LIBS): private export IN := $(ENGINE)/place/place.odb
$(ENGINE_ABSTRACT_LIBS): private export OUT := $(ENGINE)/abstract
$(ENGINE_ABSTRACT_LIBS): private export SDC_NO_DRIVERS := 1
$(ENGINE_ABSTRACT_LIBS): private export CORNER = $*
$(ENGINE_ABSTRACT_LIBS): private export LAYOUT_LIBS = $(call corner_libs,$*,$(LAYOUT_VTS))
$(ENGINE)/abstract/$(ENGINE_TOP)_%.lib: $(ENGINE)/abstract/inputs.sha
	$(call engine_stage,abstract_$*,flow/engine/abstract.tcl)

# The slow corner's session also writes the slack that the partition leaves at each port.
$(ENGINE)/abstract/$(ENGINE_TOP)_port_slack.csv: $(ENGINE)/abstract/$(ENGINE_TOP)_SS.lib
	@test -f $@

# EQUIVALENCE
engine-equivalence: $(ENGINE)/place/check.done
	$(call prove_equal,$(ENGINE)/equivalence,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE)/place/place.v,$(ENGINE)/synth/stages,\
	  $(call corner_libs,SS,$(LAYOUT_VTS)) $(ENGINE_MACRO_LIBS),scan_out,scan_en: 0)

# EARLY SIGN-OFF
engine-early: $(ENGINE)/place/check.done
	signoff run signoff/ldpc_engine.toml --early $(ENGINE)/place/place.def

# PICTURE
engine-place-picture: $(ENGINE)/place/place.png

$(ENGINE)/place/place.png: private export DEF := $(ENGINE)/place/place.def
$(ENGINE)/place/place.png: private export PICTURE := $(ENGINE)/place/place.png
$(ENGINE)/place/place.png: private export RESOLUTION := 0.1
$(ENGINE)/place/picture.sha: $(ENGINE)/place/check.done FORCE
	@flow/common/stamp.sh $@ "$(PICTURE_TOOL)" flow/common/picture.tcl $(ENGINE)/place/place.def

$(ENGINE)/place/place.png: $(ENGINE)/place/picture.sha
	@QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

# CLOCK TREE
engine-cts: $(ENGINE)/cts/func/report.done $(ENGINE)/cts/shift/report.done

$(ENGINE)/cts/inputs.sha: $(ENGINE)/place/place.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/cts.tcl $(ENGINE_LATE) $(ENGINE)/place/place.def

$(ENGINE)/cts/cts.odb: private export IN := $(ENGINE)/place/place.odb
$(ENGINE)/cts/cts.odb: private export OUT := $(ENGINE)/cts
$(ENGINE)/cts/cts.odb: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/cts/cts.odb: $(ENGINE)/cts/inputs.sha
	$(call engine_stage,cts,flow/engine/cts.tcl)
	@grep -h "^Clock tree" $(@D)/cts.log

$(ENGINE)/cts/report.sha: $(ENGINE)/cts/cts.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/report.tcl $(ENGINE_COMMON) $(ENGINE)/cts/cts.def

$(ENGINE)/cts/func/report.done $(ENGINE)/cts/shift/report.done: private export IN := $(ENGINE)/cts/cts.odb
$(ENGINE)/cts/func/report.done $(ENGINE)/cts/shift/report.done: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/cts/func/report.done $(ENGINE)/cts/shift/report.done: private export CLOCK_TREE_BUILT := 1
$(ENGINE)/cts/%/report.done: $(ENGINE)/cts/report.sha
	@rm -f $@
	$(call engine_stage,report,flow/engine/report.tcl)
	@grep -h "^Timing\|^Area" $(@D)/report.log
	@touch $@

$(ENGINE)/cts/func/report.done: private export MODE := func
$(ENGINE)/cts/func/report.done: private export OUT := $(ENGINE)/cts/func
$(ENGINE)/cts/func/report.done: private export SDC := $(ENGINE_SDC_FUNC)
$(ENGINE)/cts/shift/report.done: private export MODE := shift
$(ENGINE)/cts/shift/report.done: private export OUT := $(ENGINE)/cts/shift
$(ENGINE)/cts/shift/report.done: private export SDC := $(ENGINE_SDC_SHIFT)

# GLOBAL ROUTE
# Overflow stops the stage, ahead of detailed routing.
engine-global-route: $(ENGINE)/global_route/global_route.odb

$(ENGINE)/global_route/inputs.sha: $(ENGINE)/cts/cts.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/global_route.tcl $(ENGINE_LATE) $(ENGINE)/cts/cts.def

$(ENGINE)/global_route/global_route.odb: private export IN := $(ENGINE)/cts/cts.odb
$(ENGINE)/global_route/global_route.odb: private export OUT := $(ENGINE)/global_route
$(ENGINE)/global_route/global_route.odb: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/global_route/global_route.odb: $(ENGINE)/global_route/inputs.sha
	$(call engine_stage,global_route,flow/engine/global_route.tcl)
	@grep -h "^Global route" $(@D)/global_route.log

# DETAILED ROUTE, ANTENNAS AND FILL
# The routed database is written as ODB and DEF before any extraction.
engine-route: $(ENGINE)/route/route.odb

$(ENGINE)/route/inputs.sha: $(ENGINE)/global_route/global_route.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/engine/route.tcl $(ENGINE_LATE) \
	  $(ENGINE)/global_route/global_route.def

$(ENGINE)/route/route.odb: private export IN := $(ENGINE)/global_route/global_route.odb
$(ENGINE)/route/route.odb: private export OUT := $(ENGINE)/route
$(ENGINE)/route/route.odb: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/route/route.odb: private export RCX_RULES := $(RCX_RULES)
$(ENGINE)/route/route.odb: $(ENGINE)/route/inputs.sha
	$(call engine_stage,route,flow/engine/route.tcl)
	@grep -h "^Route" $(@D)/route.log

# ECO
# Repair on the routed database in both modes at SS and FF, with incremental routing. It runs even when nothing
# needs repair, and its log and eco_changes.csv say what changed. The final database is written as ODB and DEF
# before any extraction.
engine-eco: $(ENGINE)/final/func/report.done $(ENGINE)/final/shift/report.done

$(ENGINE)/final/inputs.sha: $(ENGINE)/route/route.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/engine/eco.tcl flow/common/eco.tcl \
	  $(ENGINE_LATE) $(ENGINE)/route/route.def

$(ENGINE)/final/final.odb: private export IN := $(ENGINE)/route/route.odb
$(ENGINE)/final/final.odb: private export OUT := $(ENGINE)/final
$(ENGINE)/final/final.odb: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/final/final.odb: private export RCX_RULES := $(RCX_RULES)
$(ENGINE)/final/final.odb: $(ENGINE)/final/inputs.sha
	$(call engine_stage,eco,flow/engine/eco.tcl)
	@grep -h "^ECO" $(@D)/eco.log

$(ENGINE)/final/report.sha: $(ENGINE)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/engine/report.tcl $(ENGINE_COMMON) \
	  $(ENGINE)/final/final.def

$(ENGINE)/final/func/report.done $(ENGINE)/final/shift/report.done: private export IN := $(ENGINE)/final/final.odb
$(ENGINE)/final/func/report.done $(ENGINE)/final/shift/report.done: private export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(ENGINE)/final/func/report.done $(ENGINE)/final/shift/report.done: private export CLOCK_TREE_BUILT := 1
$(ENGINE)/final/func/report.done $(ENGINE)/final/shift/report.done: private export RCX_RULES := $(RCX_RULES)
$(ENGINE)/final/%/report.done: $(ENGINE)/final/report.sha
	@rm -f $@
	$(call engine_stage,report,flow/engine/report.tcl)
	@grep -h "^Timing\|^Area" $(@D)/report.log
	@touch $@

$(ENGINE)/final/func/report.done: private export MODE := func
$(ENGINE)/final/func/report.done: private export OUT := $(ENGINE)/final/func
$(ENGINE)/final/func/report.done: private export SDC := $(ENGINE_SDC_FUNC)
$(ENGINE)/final/shift/report.done: private export MODE := shift
$(ENGINE)/final/shift/report.done: private export OUT := $(ENGINE)/final/shift
$(ENGINE)/final/shift/report.done: private export SDC := $(ENGINE_SDC_SHIFT)

# GDS
# KLayout merges the routed DEF with the kit's cell layouts.
engine-gds: $(ENGINE)/final/final.gds

$(ENGINE)/final/gds.sha: $(ENGINE)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$$(klayout -v) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(GDS_ALLOW_EMPTY)" \
	  flow/common/gds.py $(LAYOUT_TECH) $(ENGINE)/final/final.def

$(ENGINE)/final/final.gds: private export DEF := $(ENGINE)/final/final.def
$(ENGINE)/final/final.gds: private export GDS := $(ENGINE)/final/final.gds
$(ENGINE)/final/final.gds: private export LAYOUT_TECH := $(LAYOUT_TECH)
$(ENGINE)/final/final.gds: private export CELL_GDS := $(CELL_GDS)
$(ENGINE)/final/final.gds: private export GDS_ALLOW_EMPTY := $(GDS_ALLOW_EMPTY)
$(ENGINE)/final/final.gds: $(ENGINE)/final/gds.sha
	@echo "engine gds"
	@klayout -zz -r flow/common/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -h "^GDS" $(@D)/gds.log

# HAND-OFF VIEWS
# The abstract, the netlist and the parasitics come from the routed partition in
# one session. Each corner's timing view is written in a session of its own,
# with only that corner loaded, from constraints without the port drivers.
ENGINE_VIEWS := $(ENGINE)/views
engine-views: $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(mode).sdc)

$(ENGINE_VIEWS)/inputs.sha: $(ENGINE)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/common/views.tcl flow/common/timing_view.tcl \
	  flow/common/port_slack.tcl flow/common/sdc_view.tcl $(ENGINE_COMMON) $(ENGINE)/final/final.def

$(ENGINE_VIEWS)/$(ENGINE_TOP).spef: private export IN := $(ENGINE)/final/final.odb
$(ENGINE_VIEWS)/$(ENGINE_TOP).spef: private export OUT := $(ENGINE_VIEWS)
$(ENGINE_VIEWS)/$(ENGINE_TOP).spef: private export RCX_RULES := $(RCX_RULES)
$(ENGINE_VIEWS)/$(ENGINE_TOP).spef: $(ENGINE_VIEWS)/inputs.sha
	$(call engine_stage,views,flow/common/views.tcl)

ENGINE_VIEW_LIBS := $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(corner).lib)
$(ENGINE_VIEW_LIBS): private export IN := $(ENGINE)/final/final.odb
$(ENGINE_VIEW_LIBS): private export OUT := $(ENGINE_VIEWS)
$(ENGINE_VIEW_LIBS): private export SPEF := $(ENGINE_VIEWS)/$(ENGINE_TOP).spef
$(ENGINE_VIEW_LIBS): private export SDC_NO_DRIVERS := 1
$(ENGINE_VIEW_LIBS): private export CORNER = $*
$(ENGINE_VIEW_LIBS): private export LAYOUT_LIBS = $(call corner_libs,$*,$(LAYOUT_VTS))
$(ENGINE_VIEWS)/$(ENGINE_TOP)_%.lib: $(ENGINE_VIEWS)/$(ENGINE_TOP).spef
	$(call engine_stage,timing_view_$*,flow/common/timing_view.tcl)

# The slow corner's session also writes the setup slack that the partition leaves at each port, and the fast
# corner's the hold slack.
$(ENGINE_VIEWS)/$(ENGINE_TOP)_SS.lib: private export PORT_SLACK := $(ENGINE_VIEWS)/$(ENGINE_TOP)_port_slack.csv
$(ENGINE_VIEWS)/$(ENGINE_TOP)_port_slack.csv: $(ENGINE_VIEWS)/$(ENGINE_TOP)_SS.lib
	@test -f $@
$(ENGINE_VIEWS)/$(ENGINE_TOP)_FF.lib: private export PORT_HOLD_SLACK := $(ENGINE_VIEWS)/$(ENGINE_TOP)_port_hold_slack.csv
$(ENGINE_VIEWS)/$(ENGINE_TOP)_port_hold_slack.csv: $(ENGINE_VIEWS)/$(ENGINE_TOP)_FF.lib
	@test -f $@

# Each mode's constraints as read on the routed partition, at the slow corner.
ENGINE_VIEW_SDCS := $(foreach mode,func shift,$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(mode).sdc)
$(ENGINE_VIEW_SDCS): private export IN := $(ENGINE)/final/final.odb
$(ENGINE_VIEW_SDCS): private export OUT := $(ENGINE_VIEWS)
$(ENGINE_VIEW_SDCS): private export SPEF := $(ENGINE_VIEWS)/$(ENGINE_TOP).spef
$(ENGINE_VIEW_SDCS): private export MODE = $*
$(ENGINE_VIEW_SDCS): private export SDC = constraints/$(ENGINE_TOP)_$*.sdc
$(ENGINE_VIEWS)/$(ENGINE_TOP)_%.sdc: $(ENGINE_VIEWS)/$(ENGINE_TOP).spef
	$(call engine_stage,sdc_view_$*,flow/common/sdc_view.tcl)

# ROUTED PICTURE
engine-picture: $(ENGINE)/final/final.png

$(ENGINE)/final/final.png: private export DEF := $(ENGINE)/final/final.def
$(ENGINE)/final/final.png: private export PICTURE := $(ENGINE)/final/final.png
$(ENGINE)/final/final.png: private export RESOLUTION := 0.1
$(ENGINE)/final/picture.sha: $(ENGINE)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(PICTURE_TOOL)" flow/common/picture.tcl $(ENGINE)/final/final.def

$(ENGINE)/final/final.png: $(ENGINE)/final/picture.sha
	@QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

# SIGN-OFF
# The bench is the top's, so its files and cases stamp the run too. A failed
# check that signoff/pending lists leaves the run open and the goal made.
ENGINE_BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ENGINE_DESIGN))
# ENGINE_SIGNOFF_ARGS can add --record, which writes the figures that later runs are held to.
ENGINE_SIGNOFF := signoff/ldpc_engine.toml signoff/ldpc_engine.limits.toml $(wildcard signoff/pending)
ENGINE_SIGNOFF_ARGS ?= -j 4
engine-signoff: $(ENGINE)/signoff/signoff.done

$(ENGINE)/signoff/inputs.sha: $(ENGINE)/final/final.gds $(ENGINE)/final/func/report.done FORCE
	@flow/common/stamp.sh $@ "$$(signoff --version) $(ENGINE_SIGNOFF_ARGS)" $(ENGINE_SIGNOFF) $(ENGINE_DESIGN) $(ENGINE_RTL) $(ENGINE_BENCH) \
	  $(shell find tests/cases -type f | sort) $(ENGINE_SDC) rtl/models/*.sv \
	  $(ENGINE)/synth/synth.v $(ENGINE)/final/final.def $(ENGINE)/final/final.gds

$(ENGINE)/signoff/signoff.done: $(ENGINE)/signoff/inputs.sha
	@rm -f $@
	@echo "engine sign-off"
	@signoff run signoff/ldpc_engine.toml $(ENGINE_SIGNOFF_ARGS) > $(@D)/signoff.log 2>&1; \
	  status=$$?; grep -v "^        " $(@D)/signoff.log; exit $$status
	@touch $@
