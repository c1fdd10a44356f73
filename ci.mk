# LANDING CHECKS
# Each step runs even if an earlier one failed; the summary line counts them.
CI_OUT := build/ci
CI_THREADS := 4

CI_STEPS := \
  model_tests \
  model_cases \
  cluster_bench \
  engine_bench \
  engine_unit_bench \
  eco_sources \
  eco_model_tests \
  eco_cases \
  eco_unit_bench \
  cluster_eco_bench \
  engine_place \
  engine_equivalence \
  engine_early \
  engine_views \
  cluster_place \
  cluster_early \
  floorplan_check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/passed $(CI_OUT)/failed
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "PASS $$step"; echo $$step >> $(CI_OUT)/passed; \
	  else \
	    echo "FAIL $$step (last lines of $(CI_OUT)/$$step.log)"; tail -n 25 $(CI_OUT)/$$step.log; echo $$step >> $(CI_OUT)/failed; \
	  fi; \
	done
	@passed=$$(cat $(CI_OUT)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_OUT)/failed 2>/dev/null | wc -l); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model_tests:
	python3 -m pytest -q -p no:cacheprovider model/tests tests

ci-model_cases:
	python3 -m model.gen_cases --check

ci-cluster_bench:
	signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster

ci-engine_bench:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine

ci-engine_unit_bench:
	$(MAKE) unit-bench-fault
	$(MAKE) unit-bench

ci-eco_sources:
	$(MAKE) eco-sources

ci-eco_model_tests:
	$(MAKE) eco-model-tests

ci-eco_cases:
	$(MAKE) eco-cases-check

ci-eco_unit_bench:
	$(MAKE) eco-unit-bench-fault
	$(MAKE) eco-unit-bench

ci-cluster_eco_bench:
	$(MAKE) eco-sources
	signoff run signoff/ldpc_cluster_eco.toml --only lock,design,bench --out build/signoff/ci_cluster_eco

ci-engine_place:
	$(MAKE) engine-place THREADS=$(CI_THREADS)

ci-engine_equivalence:
	$(MAKE) engine-equivalence THREADS=$(CI_THREADS)

ci-engine_early:
	$(MAKE) engine-early THREADS=$(CI_THREADS)

ci-engine_views:
	$(MAKE) engine-views THREADS=$(CI_THREADS)

ci-cluster_place:
	$(MAKE) cluster-place CLUSTER_ENGINE_VIEW=routed THREADS=$(CI_THREADS)

ci-cluster_early:
	$(MAKE) cluster-early CLUSTER_ENGINE_VIEW=routed THREADS=$(CI_THREADS)

ci-floorplan_check:
	$(MAKE) floorplan-check CLUSTER_ENGINE_VIEW=routed THREADS=$(CI_THREADS)

# SIGN-OFF
# Every level from the checkout to GDS and its hand-off views, the sign-off command on the partition, on release
# 1.0's top and then on the ECO'd top of release 1.1, and the project's own checks on both tops. The two tops are
# signed off one after the other, because each run's routing check alone holds about 14 GB. Each own check runs
# even if an earlier one failed. A failed own check that signoff/pending lists by its name leaves the run open, as
# sign-off does with its own rows; any other fails it.
SIGNOFF_CHECKS := flat-timing port-table check-clock-tree check-vt-share flat-ir scan-flush four-state floorplan-check
ECO_CHECKS := $(addsuffix -eco,$(SIGNOFF_CHECKS))

.PHONY: signoff
signoff:
	$(MAKE) engine-signoff engine-views engine-gds
	$(MAKE) cluster-signoff cluster-views CLUSTER_ENGINE_VIEW=routed
	$(MAKE) eco-sources eco-synth eco-top eco-gds eco-reports eco-views CLUSTER_ENGINE_VIEW=routed
	$(MAKE) eco-signoff CLUSTER_ENGINE_VIEW=routed
	@failed=""; open=""; for check in $(SIGNOFF_CHECKS) $(ECO_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check CLUSTER_ENGINE_VIEW=routed; then \
	    if grep -q "^$$check " signoff/pending 2>/dev/null; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "own checks failed and listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed or listed"

# RELEASE 1.1 SIGN-OFF
# The ECO'd top on the routed partition's views, stamped as the release 1.0 top's run is. ECO_SIGNOFF_ARGS can add
# --record, which writes the figures that later runs of the ECO'd top are held to.
ECO_SIGNOFF := build/eco_checks/signoff
ECO_SIGNOFF_TOP := build/eco/top/final
ECO_SIGNOFF_DESIGN := designs/ldpc_cluster_eco.json
ECO_SIGNOFF_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SIGNOFF_DESIGN))
ECO_SIGNOFF_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_SIGNOFF_DESIGN))
ECO_SIGNOFF_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_SIGNOFF_TOP)/$(mode)_$(corner)/report.done))
ECO_SIGNOFF_ARGS ?= -j 3

.PHONY: eco-signoff
eco-signoff: $(ECO_SIGNOFF)/verdict.txt

# The ECO leaves the grid as it was, so the committed feed points must still match the ECO'd top's straps. The
# first line names the DEF that the points came from, which is release 1.0's, so it is left out of the comparison.
$(ECO_SIGNOFF)/bumps.done: $(ECO_SIGNOFF_TOP)/final.def $(BUMP_SOURCES) scripts/bump_sources.py
	@mkdir -p $(@D)
	@python3 scripts/bump_sources.py $< --out $(@D)/bumps.toml > /dev/null
	@tail -n +2 $(@D)/bumps.toml > $(@D)/bumps_points.toml
	@tail -n +2 $(BUMP_SOURCES) | cmp -s - $(@D)/bumps_points.toml \
	  || { echo "$(BUMP_SOURCES) does not match the ECO'd top's straps"; exit 1; }
	@touch $@

$(ECO_SIGNOFF)/inputs.sha: $(ECO_SIGNOFF_TOP)/final.gds $(ECO_SIGNOFF_REPORTS) $(ECO_SIGNOFF)/bumps.done FORCE
	@flow/common/stamp.sh $@ "$$(signoff --version 2>&1 | head -1) $(ECO_SIGNOFF_ARGS)" signoff/ldpc_cluster_eco.toml \
	  signoff/ldpc_cluster.limits.toml $(BUMP_SOURCES) $(wildcard signoff/pending) $(ECO_SIGNOFF_DESIGN) \
	  $(ECO_SIGNOFF_RTL) $(ECO_SIGNOFF_BENCH) $(shell find tests/cases -type f | sort) rtl/models/*.sv $(CLUSTER_SDC) \
	  build/eco/synth/synth.v $(CLUSTER)/final/final.def $(ECO_SIGNOFF_TOP)/final.def $(ECO_SIGNOFF_TOP)/final.gds \
	  $(CLUSTER_ENGINE_LEF) $(CLUSTER_ENGINE_LIB) $(CLUSTER_ENGINE_LIB_TYPICAL) $(CLUSTER_ENGINE_LIB_FAST) $(CLUSTER_ENGINE_GDS)

$(ECO_SIGNOFF)/verdict.txt: $(ECO_SIGNOFF)/inputs.sha
	@rm -f $@
	@echo "ECO'd top sign-off"
	@signoff run signoff/ldpc_cluster_eco.toml $(ECO_SIGNOFF_ARGS) -D engine_lef=$(CLUSTER_ENGINE_LEF) \
	  -D engine_lib=$(CLUSTER_ENGINE_LIB) -D engine_lib_typical=$(CLUSTER_ENGINE_LIB_TYPICAL) \
	  -D engine_lib_fast=$(CLUSTER_ENGINE_LIB_FAST) -D engine_gds=$(CLUSTER_ENGINE_GDS) > $(@D)/signoff.log 2>&1; \
	  status=$$?; grep -v "^        " $(@D)/signoff.log; tail -1 $(@D)/signoff.log > $@; exit $$status

# RELEASE 1.1 OWN CHECKS
# Each own check again, on the ECO'd top with the unchanged partition, writing under build/eco_checks/ so that
# release 1.0's results stay where they are. The ECO'd top has no placed database of its own, so its floorplan and
# scan check reads the final DEF, where repair has put clock inverters on some scan paths.
ECO_CHECKS_OUT := build/eco_checks
ECO_CHECK_VARS = CHECK_TOP=$(ECO_SIGNOFF_TOP) CHECK_TOP_CONFIG=signoff/ldpc_cluster_eco.toml \
  CHECK_TOP_SIGNOFF=build/signoff/ldpc_cluster_eco FLAT=$(ECO_CHECKS_OUT)/flat FLAT_IR=$(ECO_CHECKS_OUT)/flat_ir \
  PORT_TABLE=$(ECO_CHECKS_OUT)/flat/port_table SIMCHECKS=$(ECO_CHECKS_OUT)/sim SIM_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/final.v \
  SIM_TOP_RTL="$(ECO_SIGNOFF_RTL)"

.PHONY: $(filter-out floorplan-check-eco,$(ECO_CHECKS)) floorplan-check-eco

$(filter-out floorplan-check-eco,$(ECO_CHECKS)): %-eco:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

floorplan-check-eco:
	python3 scripts/check_floorplan.py \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS) $(CLUSTER_MACROS),$(call macro_lef,$(macro))) \
	    $(CLUSTER_ENGINE_LEF) \
	  --engine $(ENGINE)/place/place.def --top $(ECO_SIGNOFF_TOP)/final.def --repeaters BUF INV HB CKINV

# README PICTURE
# A small picture of the routed top for the README; the file is committed with this rule as its generator.
.PHONY: readme-picture
readme-picture: $(CLUSTER)/final/final.def
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  DEF=$(CLUSTER)/final/final.def PICTURE=runs/cluster_layout.png RESOLUTION=0.6 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(CLUSTER)/final/readme_picture.log 2>&1
