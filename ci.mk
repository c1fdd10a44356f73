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
  freeze_unit_bench \
  long_burst_bench \
  engine_place \
  engine_equivalence \
  engine_early \
  engine_views \
  cluster_place \
  cluster_early \
  floorplan_check \
  spare_check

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

ci-freeze_unit_bench:
	$(MAKE) freeze-unit-bench-fault
	$(MAKE) freeze-unit-bench

ci-long_burst_bench:
	$(MAKE) long-burst-bench-fault
	$(MAKE) long-burst-bench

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

ci-spare_check:
	$(MAKE) engine-place THREADS=$(CI_THREADS)
	$(MAKE) check-spares-fault
	$(MAKE) check-spares-placed

# SIGN-OFF
# Every level from the checkout to GDS and its hand-off views, the sign-off command on the partition and then on the
# top, and the project's own checks. Each own check runs even if an earlier one failed. A failed own check that
# signoff/pending lists by its name leaves the run open, as sign-off does with its own rows; any other fails it.
SIGNOFF_CHECKS := flat-timing port-table check-clock-tree check-vt-share flat-ir scan-flush four-state floorplan-check \
  check-spares

.PHONY: signoff
signoff:
	$(MAKE) engine-signoff engine-views engine-gds
	$(MAKE) cluster-signoff cluster-views CLUSTER_ENGINE_VIEW=routed
	@failed=""; open=""; for check in $(SIGNOFF_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check CLUSTER_ENGINE_VIEW=routed; then \
	    if grep -q "^$$check " signoff/pending 2>/dev/null; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "own checks failed and listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed or listed"

# README PICTURE
# A small picture of the routed top for the README; the file is committed with this rule as its generator.
.PHONY: readme-picture
readme-picture: $(CLUSTER)/final/final.def
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  DEF=$(CLUSTER)/final/final.def PICTURE=runs/cluster_layout.png RESOLUTION=0.6 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/common/picture.tcl > $(CLUSTER)/final/readme_picture.log 2>&1
