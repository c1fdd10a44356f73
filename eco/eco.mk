# RELEASE 1.1 SOURCES
# rtl/, tb/ and model/ stay as release 1.0 froze them. The changes of release 1.1 are patches under eco/patches/,
# applied in name order to a copy of the three folders in build/eco/src/, which the ECO's synthesis, bench and
# sign-off read.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_FROZEN := $(sort $(shell find rtl tb model -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: FORCE
	@flow/common/stamp.sh $@ "patch -p1" $(ECO_FROZEN) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	@cp -r rtl tb model $(ECO_SRC)/
	@find $(ECO_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SRC)"
	@touch $@

# PATCHED TOP, SYNTHESIZED WHOLE
# Sign-off proves the ECO'd netlist equal to this netlist of the patched RTL. The layout never reads it.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(CLUSTER_SYNTH_RTL))

.PHONY: eco-synth eco-patch

eco-synth: $(ECO)/synth/synth.v

$(ECO)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	@flow/common/stamp.sh $@ "$(SYNTHESIZE) $(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_VTS)" \
	  tools/synth.tcl $(ECO_RTL) $(CLUSTER_SDC_FUNC) $(CLUSTER_ENGINE_LIB)

$(ECO)/synth/synth.v: export SYNTH_OUT := $(ECO)/synth
$(ECO)/synth/synth.v: export RTL_FILES := $(ECO_RTL)
$(ECO)/synth/synth.v: export SYNTH_SDC := $(CLUSTER_SDC_FUNC)
$(ECO)/synth/synth.v: export SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VTS))
$(ECO)/synth/synth.v: export DESIGN_TOP := $(CLUSTER_TOP)
$(ECO)/synth/synth.v: export MACRO_LIBS := $(CLUSTER_MACRO_LIBS)
$(ECO)/synth/synth.v: export DONT_USE := $(DONT_USE)
$(ECO)/synth/synth.v: export THREADS := $(THREADS)
$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha
	@rm -rf $(@D)/stages
	@echo "eco synthesis of the patched top"
	@$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# GATE-LEVEL PATCH
# The new logic alone, mapped as its own module, which the ECO stage joins to the routed top.
ECO_PATCH_RTL := eco/freeze_length_patch.sv
ECO_PATCH_SDC := constraints/freeze_length_patch.sdc

eco-patch: $(ECO)/patch/synth.v

$(ECO)/patch/inputs.sha: FORCE
	@flow/common/stamp.sh $@ "$(SYNTHESIZE_PATCH) $(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_VTS)" \
	  tools/synth_patch.tcl $(ECO_PATCH_RTL) $(ECO_PATCH_SDC)

$(ECO)/patch/synth.v: export SYNTH_OUT := $(ECO)/patch
$(ECO)/patch/synth.v: export RTL_FILES := $(ECO_PATCH_RTL)
$(ECO)/patch/synth.v: export SYNTH_SDC := $(ECO_PATCH_SDC)
$(ECO)/patch/synth.v: export SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VTS))
$(ECO)/patch/synth.v: export DESIGN_TOP := freeze_length_patch
$(ECO)/patch/synth.v: export MACRO_LIBS :=
$(ECO)/patch/synth.v: export DONT_USE := $(DONT_USE)
$(ECO)/patch/synth.v: export THREADS := $(THREADS)
$(ECO)/patch/synth.v: $(ECO)/patch/inputs.sha
	@rm -rf $(@D)/stages
	@echo "eco synthesis of the patch"
	@$(SYNTHESIZE_PATCH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# ECO'D TOP
# The start is release 1.0's final top as make builds it. Its DEF is held to the release run's by SHA-256, and a
# difference is reported; the ECO still runs on it.
ECO_TOP := $(ECO)/top
ECO_RELEASE_SHA := eco/release_1.0.sha256
ECO_LATE := flow/cluster/eco_freeze_length.tcl flow/common/eco.tcl $(CLUSTER_LATE) $(RCX_RULES)

$(ECO_TOP)/%: export THREADS := $(THREADS)
$(ECO_TOP)/%: export DESIGN_TOP := $(CLUSTER_TOP)
$(ECO_TOP)/%: export TECH_LEF := $(TECH_LEF)
$(ECO_TOP)/%: export CELL_LEFS := $(CELL_LEFS)
$(ECO_TOP)/%: export RC_TCL := $(RC_TCL)
$(ECO_TOP)/%: export MACRO_LEFS := $(CLUSTER_MACRO_LEFS)
$(ECO_TOP)/%: export MACRO_LIBS := $(CLUSTER_MACRO_LIBS)
$(ECO_TOP)/%: export LAYOUT_LIBS := $(call corner_libs,SS,$(LAYOUT_VTS))
$(ECO_TOP)/%: export FAST_LIBS := $(call corner_libs,FF,$(LAYOUT_VTS))
$(ECO_TOP)/%: export MEMORY_LIBS := $(CLUSTER_MEMORY_LIBS)
$(ECO_TOP)/%: export ENGINE_LIB := $(CLUSTER_ENGINE_LIB)
$(ECO_TOP)/%: export ENGINE_LIB_FAST := $(CLUSTER_ENGINE_LIB_FAST)
$(ECO_TOP)/%: export DONT_USE := $(DONT_USE)
$(ECO_TOP)/%: export SDC_FUNC := $(CLUSTER_SDC_FUNC)
$(ECO_TOP)/%: export SDC_SHIFT := $(CLUSTER_SDC_SHIFT)
$(ECO_TOP)/%: export ENGINE_TOP := $(ENGINE_TOP)
$(ECO_TOP)/%: export ENGINE_PORT_SLACK := $(CLUSTER_ENGINE_PORT_SLACK)
$(ECO_TOP)/%: export ENGINE_PORT_HOLD_SLACK := $(CLUSTER_ENGINE_PORT_HOLD_SLACK)

.PHONY: eco-top

eco-top: $(ECO_TOP)/final/final.odb

$(ECO_TOP)/final/start.sha256: $(CLUSTER)/final/final.odb $(ECO_RELEASE_SHA)
	@mkdir -p $(@D)
	@sha256sum $(CLUSTER)/final/final.def | cut -d' ' -f1 > $@
	@if cmp -s $@ $(ECO_RELEASE_SHA); then echo "eco: the start DEF is release 1.0's ($$(cut -c1-16 $@))"; \
	  else echo "eco: the start DEF differs from release 1.0's: $$(cat $@) against $$(cat $(ECO_RELEASE_SHA))"; fi

$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/final/start.sha256 $(ECO)/patch/synth.v FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" $(ECO_LATE) $(ECO)/patch/synth.v $(CLUSTER)/final/final.def

$(ECO_TOP)/final/final.odb: export IN := $(CLUSTER)/final/final.odb
$(ECO_TOP)/final/final.odb: export OUT := $(ECO_TOP)/final
$(ECO_TOP)/final/final.odb: export RCX_RULES := $(RCX_RULES)
$(ECO_TOP)/final/final.odb: export PATCH_NETLIST := $(ECO)/patch/synth.v
$(ECO_TOP)/final/final.odb: $(ECO_TOP)/final/inputs.sha
	@echo "eco top"
	@start=$$(date +%s); \
	  $(LAYOUT) -log $(@D)/eco.log flow/cluster/eco_freeze_length.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }; \
	  echo "eco top: $$(($$(date +%s) - start)) s"
	@grep -h "^ECO" $(@D)/eco.log

# ECO'D TOP: REPORTS, GDS AND VIEWS
# The same scripts as release 1.0's top, on the ECO'd database.
ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_TOP)/final/$(mode)_$(corner)/report.done))

.PHONY: eco-reports eco-gds eco-views

eco-reports: $(ECO_REPORTS)

$(ECO_TOP)/final/report.sha: $(ECO_TOP)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/cluster/signoff_report.tcl $(CLUSTER_LATE) \
	  $(RCX_RULES) $(ECO_TOP)/final/final.def

$(ECO_REPORTS): export IN := $(ECO_TOP)/final/final.odb
$(ECO_REPORTS): export RCX_RULES := $(RCX_RULES)
$(ECO_TOP)/final/%/report.done: export OUT = $(@D)
$(ECO_TOP)/final/%/report.done: export MODE = $(word 1,$(subst _, ,$*))
$(ECO_TOP)/final/%/report.done: export CORNER = $(word 2,$(subst _, ,$*))
$(ECO_TOP)/final/%/report.done: export SDC = constraints/ldpc_cluster_$(MODE).sdc
$(ECO_TOP)/final/%/report.done: export LAYOUT_LIBS = $(call corner_libs,$(CORNER),$(LAYOUT_VTS))
$(ECO_TOP)/final/%/report.done: export MACRO_LIBS = $(CLUSTER_MEMORY_LIBS) \
  $(if $(filter FF,$(CORNER)),$(CLUSTER_ENGINE_LIB_FAST),$(CLUSTER_ENGINE_LIB))
$(ECO_TOP)/final/%/report.done: $(ECO_TOP)/final/report.sha
	@rm -f $@
	@mkdir -p $(@D)
	@$(LAYOUT) -log $(@D)/report.log flow/cluster/signoff_report.tcl > /dev/null || { tail -20 $(@D)/report.log; exit 1; }
	@echo "eco report $*: $$(grep -h "^Timing" $(@D)/report.log | tr '\n' ' ')"
	@touch $@

eco-gds: $(ECO_TOP)/final/final.gds

$(ECO_TOP)/final/gds.sha: $(ECO_TOP)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$$(klayout -v) $(GDS_ALLOW_EMPTY)" flow/cluster/stream.py $(LAYOUT_TECH) $(CELL_GDS) \
	  $(CLUSTER_ENGINE_GDS) $(CLUSTER_ENGINE_LEF) $(ECO_TOP)/final/final.def

$(ECO_TOP)/final/final.gds: $(ECO_TOP)/final/gds.sha
	@echo "eco gds"
	@klayout -zz -r flow/cluster/stream.py -rd def=$(ECO_TOP)/final/final.def -rd out=$@ -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS)" -rd layouts="$(CELL_GDS) $(CLUSTER_ENGINE_GDS)" \
	  -rd empty="$(GDS_ALLOW_EMPTY)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -h "^Stream" $(@D)/gds.log

ECO_VIEWS := $(ECO_TOP)/views
eco-views: $(foreach corner,$(CLUSTER_CORNERS),$(ECO_VIEWS)/$(CLUSTER_TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(ECO_VIEWS)/$(CLUSTER_TOP)_$(mode).sdc) $(ECO_TOP)/final/final.gds

$(ECO_VIEWS)/inputs.sha: $(ECO_TOP)/final/final.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(RCX_RULES)" flow/common/views.tcl flow/common/timing_view.tcl \
	  flow/common/sdc_view.tcl $(CLUSTER_COMMON) $(CLUSTER_ENGINE_LIB_TYPICAL) $(CLUSTER_ENGINE_LIB_FAST) \
	  $(ECO_TOP)/final/final.def

$(ECO_VIEWS)/$(CLUSTER_TOP).spef: export IN := $(ECO_TOP)/final/final.odb
$(ECO_VIEWS)/$(CLUSTER_TOP).spef: export OUT := $(ECO_VIEWS)
$(ECO_VIEWS)/$(CLUSTER_TOP).spef: export RCX_RULES := $(RCX_RULES)
$(ECO_VIEWS)/$(CLUSTER_TOP).spef: $(ECO_VIEWS)/inputs.sha
	@$(LAYOUT) -log $(@D)/views.log flow/common/views.tcl > /dev/null || { tail -20 $(@D)/views.log; exit 1; }

$(ECO_VIEWS)/%.lib: export IN := $(ECO_TOP)/final/final.odb
$(ECO_VIEWS)/%.lib: export OUT := $(ECO_VIEWS)
$(ECO_VIEWS)/%.lib: export SPEF := $(ECO_VIEWS)/$(CLUSTER_TOP).spef
$(ECO_VIEWS)/%.lib: export SDC_NO_DRIVERS := 1
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.lib: export CORNER = $*
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.lib: export LAYOUT_LIBS = $(call corner_libs,$*,$(LAYOUT_VTS))
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.lib: export MACRO_LIBS = $(CLUSTER_MEMORY_LIBS) $(call cluster_engine_lib,$*)
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.lib: $(ECO_VIEWS)/$(CLUSTER_TOP).spef
	@$(LAYOUT) -log $(@D)/timing_view_$*.log flow/common/timing_view.tcl > /dev/null || { tail -20 $(@D)/timing_view_$*.log; exit 1; }

$(ECO_VIEWS)/%.sdc: export IN := $(ECO_TOP)/final/final.odb
$(ECO_VIEWS)/%.sdc: export OUT := $(ECO_VIEWS)
$(ECO_VIEWS)/%.sdc: export SPEF := $(ECO_VIEWS)/$(CLUSTER_TOP).spef
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.sdc: export MODE = $*
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.sdc: export SDC = constraints/$(CLUSTER_TOP)_$*.sdc
$(ECO_VIEWS)/$(CLUSTER_TOP)_%.sdc: $(ECO_VIEWS)/$(CLUSTER_TOP).spef
	@$(LAYOUT) -log $(@D)/sdc_view_$*.log flow/common/sdc_view.tcl > /dev/null || { tail -20 $(@D)/sdc_view_$*.log; exit 1; }

# ECO PICTURE
# The region of the added cells, for the ECO's run record; the file is committed with this rule as its generator.
# Highlighting needs the viewer, which runs without a display.
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/final/final.def
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  DEF=$(ECO_TOP)/final/final.def CHANGES=$(ECO_TOP)/final/eco_changes.csv PICTURE=runs/eco_region.png \
	  RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui flow/cluster/eco_picture.tcl > $(ECO_TOP)/final/picture.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/final/picture.log; exit 1; }
	@grep -h "^ECO picture" $(ECO_TOP)/final/picture.log
