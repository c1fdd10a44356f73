# LANDING CHECKS
# The steps run in three lanes side by side: the top's bench, coverage and mutants (the longest step, with its
# own cores); the other benches; the partition's and the top's flow steps, in their order. Steps of different
# lanes share no built file. Each step runs even if an earlier one failed; once all lanes have ended, every
# step's verdict is printed in the order below, with the last lines of a failed step's log, and the summary
# line counts them.
CI_OUT := build/ci
CI_SIGNOFF_CORES := 8

CI_LANE_BENCH_TOP := cluster_bench
CI_LANE_BENCHES := model_tests model_cases engine_bench engine_unit_bench freeze_unit_bench long_burst_bench
CI_LANE_FLOW := engine_place engine_equivalence engine_early engine_views cluster_place cluster_early \
  floorplan_check spare_check stage_hash_check
CI_STEPS := $(CI_LANE_BENCH_TOP) $(CI_LANE_BENCHES) $(CI_LANE_FLOW)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# $(call ci_lane,STEPS): the steps one after another, each verdict in CI_OUT/STEP.verdict
define ci_lane
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$step.verdict; \
done
endef

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	  { $(call ci_lane,$(CI_LANE_BENCH_TOP)); } & \
	  { $(call ci_lane,$(CI_LANE_BENCHES)); } & \
	  { $(call ci_lane,$(CI_LANE_FLOW)); } & \
	  wait; \
	  passed=0; failed=0; for step in $(CI_STEPS); do \
	    if grep -q "^PASS " $(CI_OUT)/$$step.verdict 2>/dev/null; then \
	      cat $(CI_OUT)/$$step.verdict; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL $$step (last lines of $(CI_OUT)/$$step.log)"; tail -n 25 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

ci-model_tests:
	python3 -m pytest -q -p no:cacheprovider model/tests tests

ci-model_cases:
	python3 -m model.gen_cases --check

ci-cluster_bench:
	signoff run signoff/ldpc_cluster.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster

ci-engine_bench:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine

ci-engine_unit_bench:
	$(MAKE) unit-bench-fault
	$(MAKE) unit-bench

ci-freeze_unit_bench:
	$(MAKE) freeze-unit-bench-fault
	$(MAKE) freeze-unit-bench

ci-long_burst_bench:
	$(MAKE) long-burst-bench-fault
	$(MAKE) long-burst-bench

ci-engine_place:
	$(MAKE) engine-place

ci-engine_equivalence:
	$(MAKE) engine-equivalence

ci-engine_early:
	$(MAKE) engine-early

ci-engine_views:
	$(MAKE) engine-views
	$(MAKE) check-views-fault
	$(MAKE) check-views-engine

ci-cluster_place:
	$(MAKE) cluster-place CLUSTER_ENGINE_VIEW=routed

ci-cluster_early:
	$(MAKE) cluster-early CLUSTER_ENGINE_VIEW=routed

ci-floorplan_check:
	$(MAKE) floorplan-check CLUSTER_ENGINE_VIEW=routed

ci-spare_check:
	$(MAKE) engine-place
	$(MAKE) check-spares-fault
	$(MAKE) check-spares-placed

ci-stage_hash_check:
	$(MAKE) stage-hashes-fault

# SIGN-OFF
# Every level from the checkout to GDS and its hand-off views, the sign-off command on the partition and then on the
# top, and the project's own checks. Each own check runs even if an earlier one failed. A failed own check leaves the
# run open only if signoff/pending lists it with its figures, it ran to its end (its figures file in
# OWN_CHECK_FIGURES is written last) and each figure is at or below the row's; any other failure fails the run.
SIGNOFF_CHECKS := flat-timing port-table check-clock-tree check-vt-share flat-ir scan-flush four-state floorplan-check \
  check-spares check-views
OWN_CHECK_FIGURES := build/own_checks

.PHONY: signoff own-checks
signoff:
	$(MAKE) engine-signoff engine-views engine-gds
	$(MAKE) cluster-signoff cluster-views CLUSTER_ENGINE_VIEW=routed
	$(MAKE) own-checks

own-checks:
	@mkdir -p $(OWN_CHECK_FIGURES)
	@failed=""; open=""; for check in $(SIGNOFF_CHECKS); do \
	  rm -f $(OWN_CHECK_FIGURES)/$$check.txt; \
	  $(MAKE) --no-print-directory $$check CLUSTER_ENGINE_VIEW=routed; status=$$?; \
	  python3 scripts/own_check_verdict.py --check $$check --status $$status \
	    --figures $(OWN_CHECK_FIGURES)/$$check.txt; verdict=$$?; \
	  if [ $$verdict -eq 10 ]; then open="$$open $$check"; elif [ $$verdict -ne 0 ]; then failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "own checks open and listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed or listed"

# README PICTURE
# A small picture of the routed top for the README; the file is committed with this rule as its generator.
.PHONY: readme-picture
readme-picture: $(CLUSTER)/final/final.def
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  DEF=$(CLUSTER)/final/final.def PICTURE=runs/cluster_layout.png RESOLUTION=0.6 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(CLUSTER)/final/readme_picture.log 2>&1
