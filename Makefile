# Synthesis and every layout stage run on four threads, the share that the landing checks give the flow. The count
# is set here alone, so that no command line builds a commit differently.
ifeq ($(origin THREADS),command line)
$(warning THREADS=$(THREADS) is not used: the flow runs on 4 threads)
endif
override THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := engine-place
.PHONY: FORCE
FORCE:
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/common/asap7.mk
include flow/engine/engine.mk
include flow/cluster.mk
include signoff/flat.mk
include signoff/sim.mk
include signoff/spares.mk
include signoff/views.mk
include ci.mk
include flow/handoff.mk
include flow/stage_hashes.mk
