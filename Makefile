# Riohacha-PWP build

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

include tools/flow.mk
include tools/slice.mk
include tools/top.mk
include tools/check.mk
include tools/checks.mk
include tools/handoff.mk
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

# Hand-off views of every level into build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF and SDC
# Build every view that can be built, then list each one and fail if any is missing
.PHONY: handoff
handoff:
	@status=0; $(MAKE) -k $(HANDOFF_FILES) || status=1; \
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  git log -1 --format="commit %H%n%s" > $(HANDOFF)/$$level/manifest.txt 2> /dev/null || status=1; \
	  git status --porcelain --untracked-files=no | sed 's/^/changed /' >> $(HANDOFF)/$$level/manifest.txt; \
	done; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then sha256sum $$file | sed "s| .*/| |" >> $$(dirname $$file)/manifest.txt; \
	  else echo "handoff: missing $$file"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff: every view of $(HANDOFF_LEVELS) in $(HANDOFF)"; \
	else echo "handoff: FAIL, views missing"; fi; exit $$status

# Every level from a clean checkout to GDS, then the sign-off command at each level and the project's own checks
# Run every part to its end and fail afterwards, so that one run lists every miss. One sign-off runs at a time, the
# slices first; SIGNOFF_SLICES_TOGETHER=1 runs the two slice levels side by side where memory allows.
SIGNOFF_LEVELS := pwp_slice pwp_slice_east pwp_top
SIGNOFF_SLICES_TOGETHER ?= 0
SIGNOFF_LOGS := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -k $(foreach level,$(SIGNOFF_LEVELS),$($(level)_DIR)/final.gds) || status=1; \
	$(MAKE) handoff || status=1; \
	echo "signoff: pwp_slice and pwp_slice_east"; \
	if [ "$(SIGNOFF_SLICES_TOGETHER)" = 1 ]; then \
	  ( $(call signoff_run,pwp_slice) ) & north=$$!; ( $(call signoff_run,pwp_slice_east) ) & east=$$!; \
	  wait $$north || status=1; wait $$east || status=1; \
	else \
	  $(call signoff_run,pwp_slice) || status=1; $(call signoff_run,pwp_slice_east) || status=1; \
	fi; \
	echo "signoff: pwp_top"; \
	$(call signoff_run,pwp_top) || status=1; \
	for level in $(SIGNOFF_LEVELS); do echo "signoff: $$level: $$(tail -1 $(SIGNOFF_LOGS)/$$level.log)"; done; \
	$(MAKE) -k checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and check passed"; else echo "signoff: FAIL"; fi; \
	exit $$status

# A release: every level built and signed off as above with the release bars, under which an open item fails and
# only the project's own bench counts toward the mutant bars; then the project's own checks
.PHONY: release
release:
	@$(MAKE) signoff SIGNOFF_FLAGS=--release && echo "release: every level passed the release bars and every check passed" \
	  || (echo "release: FAIL"; exit 1)

# Report excerpts for runs/reports from the last sign-off runs and checks; RUN names the run in their headers
RUN ?= $(error name the run, for example make reports RUN=signoff-05)
.PHONY: reports
reports:
	$(PYTHON) flow/handoff/reports.py --run $(RUN) --levels $(SIGNOFF_LEVELS) --signoff $(SIGNOFF_LOGS) \
	  --checks $(CHECKS_DIR) --out runs/reports

# Fault case of the IR excerpt: the top's power and IR drop from the damaged configuration, read beside the slice
# levels' own runs in $(SIGNOFF_LOGS). The case gives each slice 1 nW, since sign-off refuses a macro_mw of zero.
define fault_run_ir
	@rm -rf $(1)/signoff && mkdir -p $(1)/signoff
	@for level in $(filter-out pwp_top,$(SIGNOFF_LEVELS)); do ln -s $(abspath $(SIGNOFF_LOGS))/$$level $(1)/signoff/$$level; done
	@echo "faults: sign-off power and IR drop of pwp_top from $$(cat $(1)/input.txt)"
	@$(SIGNOFF) run $$(cat $(1)/input.txt) --only power,ir -D build=$(BUILD) -j $(THREADS) --out $(1)/signoff/pwp_top \
	  > $(1)/signoff.log 2>&1; tail -1 $(1)/signoff.log
	@$(PYTHON) flow/handoff/reports.py --run $(notdir $(1)) --levels $(SIGNOFF_LEVELS) --signoff $(1)/signoff \
	  --checks $(CHECKS_DIR) --out $(1)/reports --only ir > $(1)/run.log 2>&1; echo $$? > $(1)/status; cat $(1)/run.log
endef

# The README's picture, drawn from the routed top with its power mesh dimmed
.PHONY: picture
picture: $(pwp_top_DIR)/final_routed.png
	convert $< -resize 640x640 -colors 64 doc/layout.png
