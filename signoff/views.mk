# CORNER ORDER OF THE TIMING VIEWS
# Each level writes each corner's timing view in a session of its own, with only that corner loaded. A view written
# with two corners loaded can carry the slow corner's delays into the fast view and hide hold misses at the level
# above. The check requires every delay arc of every output pin to grow from the fast to the typical to the slow
# view. A missing view fails it.
VIEW_CHECK ?= build/view_check

.PHONY: check-views check-views-engine check-views-cluster check-views-fault check-views-two-corners

check-views: check-views-engine check-views-cluster

# $(call view_check,FOLDER,TOP,REPORT)
define view_check
	@mkdir -p $(VIEW_CHECK)
	@python3 scripts/check_views.py --fast $(1)/$(2)_FF.lib --typical $(1)/$(2)_TT.lib --slow $(1)/$(2)_SS.lib \
	  --report $(3)
endef

check-views-engine:
	$(call view_check,$(ENGINE)/views,$(ENGINE_TOP),$(VIEW_CHECK)/$(ENGINE_TOP).txt)

check-views-cluster:
	$(call view_check,$(CLUSTER)/views,$(CLUSTER_TOP),$(VIEW_CHECK)/$(CLUSTER_TOP).txt)

# FAULT RUNS
# The partition's slow view given as its fast view: the check must fail.
check-views-fault:
	@mkdir -p $(VIEW_CHECK)/fault
	@cp $(ENGINE)/views/$(ENGINE_TOP)_SS.lib $(VIEW_CHECK)/fault/$(ENGINE_TOP)_FF.lib
	@cp $(ENGINE)/views/$(ENGINE_TOP)_TT.lib $(ENGINE)/views/$(ENGINE_TOP)_SS.lib $(VIEW_CHECK)/fault/
	@if python3 scripts/check_views.py --fast $(VIEW_CHECK)/fault/$(ENGINE_TOP)_FF.lib \
	  --typical $(VIEW_CHECK)/fault/$(ENGINE_TOP)_TT.lib --slow $(VIEW_CHECK)/fault/$(ENGINE_TOP)_SS.lib \
	  --report $(VIEW_CHECK)/fault/report.txt > /dev/null; then \
	  echo "views fault not seen"; exit 1; else grep "^Judged arcs" $(VIEW_CHECK)/fault/report.txt; echo "views fault seen"; fi

# The partition's fast view written as the trap writes it: one session with the slow and the fast corner loaded
# (tests/faults/two_corner_view.tcl). With the router of tools/README.rst the clock-to-output arcs of such a view
# equal the single-corner view's, but its minimum period is the slow corner's, and the check must fail on it. Not a
# landing check (a layout session of about 15 s on the routed partition); its result is in the run records.
VIEW_TWO_CORNERS := $(ENGINE)/views_two_corners
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export IN := $(ENGINE)/final/final.odb
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export OUT := $(VIEW_TWO_CORNERS)
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export SPEF := $(ENGINE)/views/$(ENGINE_TOP).spef
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export SDC_NO_DRIVERS := 1
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export CORNER := FF
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: export FAST_CORNER_LIBS := $(ENGINE_FAST_LIBS)
$(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib: FORCE
	$(call engine_stage,timing_view_two_corners,tests/faults/two_corner_view.tcl)

check-views-two-corners: $(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib
	@if python3 scripts/check_views.py --fast $(VIEW_TWO_CORNERS)/$(ENGINE_TOP)_FF.lib \
	  --typical $(ENGINE)/views/$(ENGINE_TOP)_TT.lib --slow $(ENGINE)/views/$(ENGINE_TOP)_SS.lib \
	  --report $(VIEW_TWO_CORNERS)/report.txt > /dev/null; then \
	  echo "two-corner view fault not seen"; exit 1; else \
	  grep "^Judged arcs\|^  " $(VIEW_TWO_CORNERS)/report.txt; echo "two-corner view fault seen"; fi
