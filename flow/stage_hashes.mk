# STAGE HASHES
# One line per stage output of both levels, in flow order: level, stage, SHA-256 and path under the build folder.
# Every output must exist, so the list is written after a whole build (make engine-views engine-gds, then make
# cluster-views cluster-gds CLUSTER_ENGINE_VIEW=routed). scripts/compare_stage_hashes.py compares two lists.
STAGE_HASH_ROOT ?= build
STAGE_HASHES ?= build/stage_hashes.txt

# $(call level_outputs,LEVEL,TOP,GLOBAL ROUTE STAGE,GLOBAL ROUTE FILES,MORE VIEWS): LEVEL.STAGE=PATH entries
level_outputs = $(1).synth=$(1)/synth/synth.v \
  $(foreach stage,floorplan scan power,$(foreach type,odb def,$(1).$(stage)=$(1)/$(stage)/$(stage).$(type))) \
  $(foreach type,odb def v,$(1).place=$(1)/place/place.$(type)) \
  $(foreach type,odb def,$(1).cts=$(1)/cts/cts.$(type)) \
  $(foreach file,$(4),$(1).$(3)=$(1)/$(3)/$(file)) \
  $(foreach type,odb def v spef,$(1).route=$(1)/route/route.$(type)) \
  $(foreach file,final.odb final.def final.v eco_route.spef eco_final.spef,$(1).eco=$(1)/final/$(file)) \
  $(1).gds=$(1)/final/final.gds \
  $(foreach file,$(2).lef $(2).v $(2).spef $(foreach corner,SS TT FF,$(2)_$(corner).lib) \
    $(foreach mode,func shift,$(2)_$(mode).sdc) $(5),$(1).views=$(1)/views/$(file))

# The top's global route stage writes no DEF; its route guides stand beside the database.
STAGE_HASH_FILES := \
  $(call level_outputs,engine,$(ENGINE_TOP),global_route,global_route.odb global_route.def,\
    $(ENGINE_TOP)_port_slack.csv $(ENGINE_TOP)_port_hold_slack.csv) \
  $(call level_outputs,cluster,$(CLUSTER_TOP),groute,groute.odb groute.guide)

.PHONY: stage-hashes stage-hashes-fault
stage-hashes:
	@mkdir -p $(dir $(STAGE_HASHES))
	@rm -f $(STAGE_HASHES) $(STAGE_HASHES).part
	@echo "# commit $$(git describe --always --dirty)" > $(STAGE_HASHES).part
	@for entry in $(STAGE_HASH_FILES); do \
	  name=$${entry%%=*}; file=$${entry#*=}; \
	  test -f $(STAGE_HASH_ROOT)/$$file || { echo "Stage hashes: $(STAGE_HASH_ROOT)/$$file is missing"; exit 1; }; \
	  hash=$$(sha256sum $(STAGE_HASH_ROOT)/$$file | cut -c1-64) || exit 1; \
	  echo "$${name%%.*} $${name#*.} $$hash $$file" >> $(STAGE_HASHES).part; \
	done
	@mv $(STAGE_HASHES).part $(STAGE_HASHES)
	@echo "Stage hashes: $$(grep -vc '^#' $(STAGE_HASHES)) files in $(STAGE_HASHES)"

# FAULT RUN
# On a small tree of generated files: two lists of the same tree must agree, a list of a copy with one byte changed
# in the partition's placed DEF must differ at that stage and file alone, and a tree without one output must give no
# list. The run passes only if all three are seen.
STAGE_HASH_FAULT := build/stage_hash_fault

stage-hashes-fault:
	@rm -rf $(STAGE_HASH_FAULT)
	@for entry in $(STAGE_HASH_FILES); do \
	  file=$${entry#*=}; mkdir -p $(STAGE_HASH_FAULT)/good/$$(dirname $$file); \
	  echo "$$file" > $(STAGE_HASH_FAULT)/good/$$file; \
	done
	@cp -r $(STAGE_HASH_FAULT)/good $(STAGE_HASH_FAULT)/changed
	@printf 'X' | dd of=$(STAGE_HASH_FAULT)/changed/engine/place/place.def bs=1 seek=3 conv=notrunc status=none
	@cp -r $(STAGE_HASH_FAULT)/good $(STAGE_HASH_FAULT)/missing
	@rm $(STAGE_HASH_FAULT)/missing/cluster/views/$(CLUSTER_TOP)_TT.lib
	@$(MAKE) --no-print-directory stage-hashes STAGE_HASH_ROOT=$(STAGE_HASH_FAULT)/good STAGE_HASHES=$(STAGE_HASH_FAULT)/good.txt
	@$(MAKE) --no-print-directory stage-hashes STAGE_HASH_ROOT=$(STAGE_HASH_FAULT)/good STAGE_HASHES=$(STAGE_HASH_FAULT)/again.txt
	@$(MAKE) --no-print-directory stage-hashes STAGE_HASH_ROOT=$(STAGE_HASH_FAULT)/changed STAGE_HASHES=$(STAGE_HASH_FAULT)/changed.txt
	@python3 scripts/compare_stage_hashes.py $(STAGE_HASH_FAULT)/good.txt $(STAGE_HASH_FAULT)/again.txt
	@python3 scripts/compare_stage_hashes.py $(STAGE_HASH_FAULT)/good.txt $(STAGE_HASH_FAULT)/changed.txt \
	  > $(STAGE_HASH_FAULT)/changed.log; status=$$?; cat $(STAGE_HASH_FAULT)/changed.log; \
	  test $$status -eq 1 || { echo "Stage hash fault run: the changed byte was not reported"; exit 1; }
	@grep -q "^First difference: engine place$$" $(STAGE_HASH_FAULT)/changed.log \
	  && test $$(grep -c "^Differs:" $(STAGE_HASH_FAULT)/changed.log) -eq 1 \
	  && grep -q "^Differs: engine place engine/place/place.def$$" $(STAGE_HASH_FAULT)/changed.log \
	  || { echo "Stage hash fault run: the changed stage or file was not named alone"; exit 1; }
	@if $(MAKE) --no-print-directory stage-hashes STAGE_HASH_ROOT=$(STAGE_HASH_FAULT)/missing \
	    STAGE_HASHES=$(STAGE_HASH_FAULT)/missing.txt; then \
	  echo "Stage hash fault run: a list was written without $(CLUSTER_TOP)_TT.lib"; exit 1; fi
	@test ! -f $(STAGE_HASH_FAULT)/missing.txt
	@echo "Stage hash fault run: the changed byte and the missing output were both reported"
