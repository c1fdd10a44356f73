# HAND-OVER
# make handoff gathers both levels into build/handoff/ with a manifest: each level's database, GDS and views, the
# spare tables, the partition's constraints and budgets, and the flat timing. It first brings the partition's views
# and then the top, its flat timing and the spare tables up to date, in separate runs of make, so that the top is
# built on the routed partition. Nothing in the folder is committed.
HANDOFF := build/handoff
HANDOFF_FLAT_FOLDERS := $(addprefix $(FLAT)/,$(FLAT_SCENES))
HANDOFF_TABLES := $(FLAT)/handoff
HANDOFF_CORNERS := SS TT FF

# $(call handoff_level,TOP,FINAL,VIEWS,ROUTE STAGE,GDS STAGE,VIEWS STAGE): a level's database, layout and views
handoff_level = $(1)/$(1).odb=$(2)/final.odb=$(4) $(1)/$(1).def=$(2)/final.def=$(4) $(1)/$(1).gds=$(2)/final.gds=$(5) \
  $(foreach file,$(1).lef $(1).v $(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
    $(foreach mode,func shift,$(1)_$(mode).sdc),$(1)/$(file)=$(3)/$(file)=$(6))

HANDOFF_FILES := \
  $(call handoff_level,$(ENGINE_TOP),$(ENGINE)/final,$(ENGINE_VIEWS),engine-route,engine-gds,engine-views) \
  $(ENGINE_TOP)/$(ENGINE_TOP)_port_slack.csv=$(ENGINE_VIEWS)/$(ENGINE_TOP)_port_slack.csv=engine-views \
  $(ENGINE_TOP)/$(ENGINE_TOP)_spares.csv=$(SPARES)/$(ENGINE_TOP)_spares.csv=check-spares \
  $(foreach file,$(ENGINE_SDC),$(ENGINE_TOP)/constraints/$(notdir $(file))=$(file)=checkout) \
  $(ENGINE_TOP)/budgets/ldpc_engine.toml=signoff/ldpc_engine.toml=checkout \
  $(call handoff_level,$(CLUSTER_TOP),$(CLUSTER)/final,$(CLUSTER_VIEWS),cluster-route,cluster-gds,cluster-views) \
  $(CLUSTER_TOP)/$(CLUSTER_TOP)_spares.csv=$(SPARES)/$(CLUSTER_TOP)_spares.csv=check-spares \
  $(foreach scene,$(FLAT_SCENES),$(foreach file,setup.rpt hold.rpt boundary_setup.rpt boundary_hold.rpt ports.csv \
    summary.csv,flat/$(scene)/$(file)=$(FLAT)/$(scene)/$(file)=flat-timing)) \
  flat/port_table_before.csv=runs/flat_port_table_before.csv=checkout \
  $(foreach file,port_table.rst port_table.csv port_budgets.csv,flat/$(file)=$(HANDOFF_TABLES)/$(file)=handoff)

HANDOFF_NOTES := \
  --note "Each .odb is the final stage's database of the layout tool, and the .def beside it is the same layout. The \
SHA-256 of each level's .def and .gds pins the base of a metal-only change." \
  --note "Liberty is given for every corner that sign-off reads: SS, TT and FF." \
  --note "The kit has one set of extraction rules ($(notdir $(RCX_RULES))), so each level has one SPEF from one \
extraction, and it serves every corner." \
  --note "The partition's port budgets are the [[timing.port]] tables of budgets/ldpc_engine.toml, and \
flat/port_budgets.csv gives each port's budget and flat margin." \
  --note "The port table was revised once from flat timing: flat/port_table_before.csv is the run before the \
rebudget, flat/port_table.csv and .rst this build's." \
  --note "Each level's _spares.csv lists its spare cells (instance, cell, group, x, y, clock) as placed in its final \
database."

.PHONY: handoff
handoff:
	@$(MAKE) -s --no-print-directory engine-views engine-gds
	@$(MAKE) -s --no-print-directory cluster-views cluster-gds CLUSTER_ENGINE_VIEW=routed
	@$(MAKE) -s --no-print-directory $(addsuffix /summary.csv,$(HANDOFF_FLAT_FOLDERS)) check-spares CLUSTER_ENGINE_VIEW=routed
	@mkdir -p $(HANDOFF_TABLES)
	@python3 scripts/flat_port_table.py --config signoff/ldpc_engine.toml --setup $(FLAT)/func_SS --hold $(HANDOFF_FLAT_FOLDERS) \
	  --out $(HANDOFF_TABLES)/port_table.rst --csv $(HANDOFF_TABLES)/port_table.csv \
	  --ports $(HANDOFF_TABLES)/port_budgets.csv --tolerance $(PORT_TOLERANCE) --before runs/flat_port_table_before.csv \
	  > $(HANDOFF_TABLES)/port_table.log 2>&1; status=$$?; cat $(HANDOFF_TABLES)/port_table.log; \
	  grep -q "^Port table:" $(HANDOFF_TABLES)/port_table.log && test $$status -le 1
	@python3 scripts/handoff_manifest.py $(HANDOFF_FILES) --out $(HANDOFF) --commit $$(git describe --always --dirty) \
	  $(HANDOFF_NOTES) --note "$$(grep "^Port table:" $(HANDOFF_TABLES)/port_table.log)"

# PICTURE OF THE PARTITION
# The routed partition with the wires of its ports alone, beside the top's picture in runs/; the file is committed
# with this rule as its generator.
.PHONY: engine-layout-picture
engine-layout-picture: $(ENGINE)/final/final.odb
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach macro,$(ENGINE_MACROS),$(call macro_lef,$(macro)))" \
	  DEF=$(ENGINE)/final/final.def PICTURE=runs/engine_layout.png RESOLUTION=0.25 PORT_WIRES_ONLY=1 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(ENGINE)/final/layout_picture.log 2>&1 \
	  || { tail -5 $(ENGINE)/final/layout_picture.log; exit 1; }

# PICTURES OF THE SPARES
# Each level's final layout with its spare cells highlighted, for runs/; the files are committed with this rule as
# their generator.
.PHONY: spare-pictures
spare-pictures: $(ENGINE)/final/final.def $(CLUSTER)/final/final.def
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach macro,$(ENGINE_MACROS),$(call macro_lef,$(macro)))" \
	  DEF=$(ENGINE)/final/final.def PICTURE=runs/engine_spares.png RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui flow/common/spare_picture.tcl > $(ENGINE)/final/spare_picture.log 2>&1 \
	  || { tail -5 $(ENGINE)/final/spare_picture.log; exit 1; }
	@grep -h "^Spare picture" $(ENGINE)/final/spare_picture.log
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  DEF=$(CLUSTER)/final/final.def PICTURE=runs/cluster_spares.png RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui flow/common/spare_picture.tcl > $(CLUSTER)/final/spare_picture.log 2>&1 \
	  || { tail -5 $(CLUSTER)/final/spare_picture.log; exit 1; }
	@grep -h "^Spare picture" $(CLUSTER)/final/spare_picture.log

# FLAT TIMING EXCERPT
# The worst setup and hold path of every flat run, for runs/; the top is brought up to date on the routed partition.
.PHONY: flat-excerpts
flat-excerpts:
	@$(MAKE) -s --no-print-directory $(FLAT_SUMMARIES) CLUSTER_ENGINE_VIEW=routed
	@python3 scripts/flat_excerpt.py $(FLAT_FOLDERS) --rule "make flat-excerpts" --commit $$(git describe --always --dirty) \
	  --out runs/flat_timing_excerpt.txt

# DRC COVERAGE
# Sign-off's deck checks a sample of about a fifth of the die's 10 um windows, and each seed draws another sample.
# make drc-coverage LEVEL=engine SEEDS="1 2 3" runs the drc check once for each seed on the final layout, side by
# side, and writes the share of windows that the runs checked together and their markers. DRC_MORE adds output
# folders of other runs on the same layout, such as the whole sign-off's.
DRC := build/drc
LEVEL ?= engine
SEEDS ?= 1 2 3
DRC_MORE ?=
DRC_PARALLEL ?= $(shell echo $$(( $$(nproc) / 4 > 0 ? $$(nproc) / 4 : 1 )))
DRC_LAYOUT = $(if $(filter cluster,$(LEVEL)),$(CLUSTER),$(ENGINE))/final
DRC_RUNS = $(foreach seed,$(SEEDS),$(DRC)/$(LEVEL)_$(seed)/report.json)

# The top's deck reads the routed partition's abstract, timing views and GDS, as its sign-off does.
DRC_CLUSTER_VARS := -D engine_lef=$(ENGINE_VIEWS)/$(ENGINE_TOP).lef -D engine_lib=$(ENGINE_VIEWS)/$(ENGINE_TOP)_SS.lib \
  -D engine_lib_typical=$(ENGINE_VIEWS)/$(ENGINE_TOP)_TT.lib -D engine_lib_fast=$(ENGINE_VIEWS)/$(ENGINE_TOP)_FF.lib \
  -D engine_gds=$(ENGINE)/final/final.gds

.PHONY: drc-coverage
drc-coverage:
	@test "$(LEVEL)" = engine || test "$(LEVEL)" = cluster || { echo "LEVEL must be engine or cluster"; exit 1; }
	@$(MAKE) --no-print-directory -j $(DRC_PARALLEL) $(DRC_RUNS) CLUSTER_ENGINE_VIEW=routed
	python3 scripts/drc_coverage.py $(dir $(DRC_RUNS)) $(DRC_MORE) --gds $(DRC_LAYOUT)/final.gds \
	  --def $(DRC_LAYOUT)/final.def --out $(DRC)/coverage_$(LEVEL).txt

# A run that stops before its report leaves no report.json, so the goal fails; a run that finds markers keeps its
# report for the coverage script to judge.
# $(call drc_seed,LEVEL,SEED,EXTRA ARGUMENTS)
define drc_seed
	@rm -rf $(@D)
	@mkdir -p $(DRC)
	@echo "drc $(1) seed $(2)"
	@start=$$(date +%s); \
	  signoff run signoff/ldpc_$(1).toml --only drc --seed $(2) -j 4 --out $(@D) $(3) > $(DRC)/$(1)_$(2).log 2>&1; \
	  echo "drc $(1) seed $(2): $$(grep -m1 -E '^[A-Z/]+ +drc ' $(DRC)/$(1)_$(2).log || tail -1 $(DRC)/$(1)_$(2).log)," \
	    "$$(($$(date +%s) - start)) s in all"
	@test -f $@
endef

$(DRC)/engine_%/report.json: $(ENGINE)/final/final.gds $(ENGINE)/final/final.def signoff/ldpc_engine.toml \
  signoff/ldpc_engine.limits.toml
	$(call drc_seed,engine,$*)

$(DRC)/cluster_%/report.json: $(CLUSTER)/final/final.gds $(CLUSTER)/final/final.def signoff/ldpc_cluster.toml \
  signoff/ldpc_cluster.limits.toml $(ENGINE)/final/final.gds $(ENGINE_VIEWS)/$(ENGINE_TOP).lef
	$(call drc_seed,cluster,$*,$(DRC_CLUSTER_VARS))
