# Riohacha-PWP build

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

include tools/flow.mk
include tools/slice.mk
include tools/top.mk
include tools/check.mk
include tools/checks.mk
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

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: slice-gds slice-views top-final
	@mkdir -p $(HANDOFF)/pwp_slice $(HANDOFF)/pwp_top
	cp $(pwp_slice_DIR)/final.gds $(pwp_slice_DIR)/final.v $(pwp_slice_DIR)/final.spef $(HANDOFF)/pwp_slice/
	cp $(pwp_slice_DIR)/views/pwp_slice.lef $(pwp_slice_DIR)/views/pwp_slice_*.lib $(HANDOFF)/pwp_slice/
	cp constraints/pwp_slice_func.sdc constraints/pwp_slice_shift.sdc $(HANDOFF)/pwp_slice/
	cp $(pwp_top_DIR)/final.gds $(pwp_top_DIR)/final.v $(pwp_top_DIR)/final.spef $(HANDOFF)/pwp_top/
	cp constraints/pwp_top_func.sdc constraints/pwp_top_shift.sdc $(HANDOFF)/pwp_top/
	@echo "handoff: views of both levels in $(HANDOFF)"

# Every level from a clean checkout to GDS, then the sign-off command and the project's own checks
.PHONY: signoff
# Run every part to its end and fail afterwards, so that one run lists every miss. The sign-off command needs only the
# routed layouts, so a hand-off view that fails (the top's own extraction) does not stop it
signoff: slice-gds slice-views top-gds
	status=0; \
	$(MAKE) handoff || status=1; \
	$(SIGNOFF) run signoff/pwp_slice.toml -D build=$(BUILD) -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/pwp_top.toml -D build=$(BUILD) -j $(THREADS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# The README's picture, drawn from the routed top with its power mesh dimmed
.PHONY: picture
picture: $(pwp_top_DIR)/final_routed.png
	convert $< -resize 640x640 -colors 64 doc/layout.png
