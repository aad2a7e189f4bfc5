# Riohacha-PWP build

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

include tools/flow.mk
include tools/slice.mk
include tools/top.mk
include tools/check.mk
include model/model.mk

.DEFAULT_GOAL := place

# Placed layouts of both levels
.PHONY: place
place: slice-place slice-image top-place

# Continuous integration, the part that fits in about 20 minutes
.PHONY: ci
ci:
	.ci/run

# Sign-off of the testbench and the constraints alone
.PHONY: bench early
bench:
	$(SIGNOFF) run signoff/pwp_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/pwp_top.toml --only lock,design,bench

early: slice-global-place top-synth
	$(SIGNOFF) run signoff/pwp_slice.toml --early $(pwp_slice_DIR)/global_place.def
	$(SIGNOFF) run signoff/pwp_top.toml --early $(pwp_top_DIR)/synth/pwp_top.v

# Equivalence, floorplan and scan checks
.PHONY: check
check: check-floorplan check-floorplan-faults check-equivalence check-equivalence-fault
