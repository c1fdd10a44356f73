# ENGINE PARTITION
ENGINE := build/engine
ENGINE_TOP := ldpc_engine
ENGINE_DESIGN := designs/ldpc_engine.json
ENGINE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_SDC_FUNC := constraints/ldpc_engine_func.sdc
ENGINE_SDC_SHIFT := constraints/ldpc_engine_shift.sdc
ENGINE_SDC := $(ENGINE_SDC_FUNC) $(ENGINE_SDC_SHIFT) constraints/ldpc_engine_ports.sdc
ENGINE_MACROS := fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32
ENGINE_SCAN_CHAINS := 4

# Every stage of the partition sees these in its environment.
$(ENGINE)/%: export THREADS := $(THREADS)
$(ENGINE)/%: export DESIGN_TOP := $(ENGINE_TOP)
$(ENGINE)/%: export TECH_LEF := $(TECH_LEF)
$(ENGINE)/%: export CELL_LEFS := $(CELL_LEFS)
$(ENGINE)/%: export TRACKS_TCL := $(TRACKS_TCL)
$(ENGINE)/%: export RC_TCL := $(RC_TCL)
$(ENGINE)/%: export MACRO_LEFS := $(foreach macro,$(ENGINE_MACROS),$(call macro_lef,$(macro)))
$(ENGINE)/%: export MACRO_LIBS := $(foreach macro,$(ENGINE_MACROS),$(call macro_lib,$(macro)))
$(ENGINE)/%: export LAYOUT_LIBS = $(call corner_libs,SS,$(LAYOUT_VTS))
$(ENGINE)/%: export DONT_USE := $(DONT_USE)
$(ENGINE)/%: export SDC_FUNC := $(ENGINE_SDC_FUNC)
$(ENGINE)/%: export SDC_SHIFT := $(ENGINE_SDC_SHIFT)
ENGINE_COMMON := flow/common/load.tcl flow/engine/settings.tcl $(ENGINE_SDC)

.PHONY: engine-synth engine-floorplan engine-scan engine-power engine-place engine-abstract engine-eqcheck engine-early

# SYNTHESIS
engine-synth: $(ENGINE)/synth/synth.v

$(ENGINE)/synth/inputs.sha: FORCE
	@flow/common/stamp.sh $@ "$(SYNTHESIZE) $(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_VTS)" \
	  tools/synth.tcl $(ENGINE_RTL) $(ENGINE_SDC)

$(ENGINE)/synth/synth.v: $(ENGINE)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_OUT=$(@D) RTL_FILES="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC_FUNC) \
	  SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS))" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# FLOORPLAN
engine-floorplan: $(ENGINE)/floorplan/floorplan.odb

$(ENGINE)/floorplan/inputs.sha: $(ENGINE)/synth/synth.v FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/floorplan.tcl $(ENGINE_COMMON) $<

$(ENGINE)/floorplan/floorplan.odb: $(ENGINE)/floorplan/inputs.sha
	NETLIST=$(ENGINE)/synth/synth.v OUT=$(@D) \
	  $(LAYOUT) -log $(@D)/floorplan.log flow/engine/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -h "^Floorplan:" $(@D)/floorplan.log

# SCAN
engine-scan: $(ENGINE)/scan/scan.odb

$(ENGINE)/scan/inputs.sha: $(ENGINE)/floorplan/floorplan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS) $(ENGINE_SCAN_CHAINS)" \
	  flow/engine/scan.tcl flow/common/scan_chains.tcl $(ENGINE_COMMON) $(ENGINE)/floorplan/floorplan.def

$(ENGINE)/scan/scan.odb: $(ENGINE)/scan/inputs.sha
	IN=$(ENGINE)/floorplan/floorplan.odb OUT=$(@D) SCAN_CHAINS=$(ENGINE_SCAN_CHAINS) \
	  $(LAYOUT) -log $(@D)/scan.log flow/engine/scan.tcl > /dev/null || { tail -20 $(@D)/scan.log; exit 1; }
	@grep -h "^Scan:" $(@D)/scan.log

# POWER GRID
engine-power: $(ENGINE)/power/power.odb

$(ENGINE)/power/inputs.sha: $(ENGINE)/scan/scan.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/power.tcl $(ENGINE_COMMON) $(ENGINE)/scan/scan.def

$(ENGINE)/power/power.odb: $(ENGINE)/power/inputs.sha
	IN=$(ENGINE)/scan/scan.odb OUT=$(@D) \
	  $(LAYOUT) -log $(@D)/power.log flow/engine/power.tcl > /dev/null || { tail -20 $(@D)/power.log; exit 1; }

# GLOBAL PLACEMENT
$(ENGINE)/place/inputs.sha: $(ENGINE)/power/power.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/place.tcl $(ENGINE_COMMON) $(ENGINE)/power/power.def

$(ENGINE)/place/place.odb: $(ENGINE)/place/inputs.sha
	IN=$(ENGINE)/power/power.odb OUT=$(@D) \
	  $(LAYOUT) -log $(@D)/place.log flow/engine/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }

# REPORTS AND CHECKS
# Each mode is timed at SS in a session of its own; the physical checks run once.
$(ENGINE)/place/report.sha: $(ENGINE)/place/place.odb FORCE
	@flow/common/stamp.sh $@ "$(LAYOUT) $(TOOL_VERSIONS)" flow/engine/report.tcl flow/engine/check.tcl \
	  $(ENGINE_COMMON) $(ENGINE)/place/place.def

$(ENGINE)/place/checked: $(ENGINE)/place/report.sha
	rm -f $@
	for mode in func shift; do \
	  mkdir -p $(@D)/$$mode; \
	  IN=$(ENGINE)/place/place.odb OUT=$(@D)/$$mode MODE=$$mode SDC=constraints/ldpc_engine_$$mode.sdc \
	    $(LAYOUT) -log $(@D)/$$mode/report.log flow/engine/report.tcl > /dev/null; \
	  status=$$?; grep -h "^Timing\|^Checks" $(@D)/$$mode/report.log; [ $$status = 0 ] || exit 1; \
	done
	IN=$(ENGINE)/place/place.odb \
	  $(LAYOUT) -log $(@D)/check.log flow/engine/check.tcl > /dev/null; \
	  status=$$?; grep -h "^Check" $(@D)/check.log; [ $$status = 0 ] || exit 1
	touch $@

engine-place: $(ENGINE)/place/checked

# ABSTRACT
# One corner a session, from constraints without the port drivers.
ENGINE_CORNERS := SS TT FF

engine-abstract: $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/abstract/$(ENGINE_TOP)_$(corner).lib) $(ENGINE)/abstract/$(ENGINE_TOP).lef

$(ENGINE)/abstract/$(ENGINE_TOP)_%.lib: $(ENGINE)/place/checked flow/engine/abstract.tcl
	mkdir -p $(@D)
	LAYOUT_LIBS="$(call corner_libs,$*,$(LAYOUT_VTS))" IN=$(ENGINE)/place/place.odb OUT=$(@D) CORNER=$* \
	  SDC_NO_DRIVERS=1 $(LAYOUT) -log $(@D)/abstract_$*.log flow/engine/abstract.tcl > /dev/null || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(ENGINE)/abstract/$(ENGINE_TOP).lef: $(ENGINE)/abstract/$(ENGINE_TOP)_SS.lib

# EQUIVALENCE
engine-eqcheck: $(ENGINE)/place/checked
	$(call prove_equal,$(ENGINE)/eqcheck,$(ENGINE_TOP),$(ENGINE_RTL),$(ENGINE)/place/place.v,$(ENGINE)/synth/stages,\
	  $(call corner_libs,SS,$(LAYOUT_VTS)) $(foreach macro,$(ENGINE_MACROS),$(call macro_lib,$(macro))),scan_out,scan_en: 0)

# EARLY SIGN-OFF
engine-early: $(ENGINE)/place/checked
	signoff run signoff/ldpc_engine.toml --early $(ENGINE)/place/place.def
