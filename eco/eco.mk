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
