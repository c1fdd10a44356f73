THREADS ?= 8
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
