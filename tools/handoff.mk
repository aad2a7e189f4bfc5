# Hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= pwp_slice pwp_slice_east pwp_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF)/logs

# Views that each level's flow writes: layout, netlist, extraction and, for the slices, abstract and timing views
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_DIR ?= $(BUILD)/$(level)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_SDC ?= constraints/$(level)_func.sdc))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_HANDOFF_SPEF ?= $($(level)_DIR)/final.spef))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_HANDOFF_VIEWS ?= $($(level)_DIR)/views))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_func_HANDOFF_SDC ?= $($(level)_SDC)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(level)_shift_HANDOFF_SDC ?= $(or $($(level)_SHIFT_SDC),$(subst _func.sdc,_shift.sdc,$($(level)_SDC)))))

# Libraries of each corner for the top's sessions: the cells and register file, then the slices' own views
handoff_cell_libs = $(if $(filter SS,$(1)),$(SS_LIBS),$(if $(filter TT,$(1)),$(TT_LIBS),$(FF_LIBS)))
pwp_top_HANDOFF_BLOCK_LIBS_SS ?= $(TOP_SLICE_LIBS_SLOW)
pwp_top_HANDOFF_BLOCK_LIBS_TT ?= $(SLICE_VIEWS)/pwp_slice_TT.lib $(EAST_SLICE_VIEWS)/pwp_slice_east_TT.lib
pwp_top_HANDOFF_BLOCK_LIBS_FF ?= $(TOP_SLICE_LIBS_FAST)

# One session on the final database of level $(1): view $(2) (sdc or lib), output $(3), constraints $(4),
# libraries $(5), further environment $(6)
define handoff_session
	@mkdir -p $(dir $(3)) $(HANDOFF_LOGS)
	@LEVEL=$(1) VIEW=$(2) OUTPUT=$(3) SDC_FILE=$(4) LIB_FILES="$(5)" INPUT=$($(1)_DIR)/final.odb \
	SPEF_FILE=$($(1)_HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_LOGS) PLATFORM_DIR=$(PLATFORM_DIR) $(6) \
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF_LOGS)/$(notdir $(basename $(3)))_$(2).log \
	flow/handoff/views.tcl > /dev/null 2>&1 || (grep -h "ERROR\|Error\|handoff:" $(HANDOFF_LOGS)/$(notdir $(basename $(3)))_$(2).log | tail -20; \
	rm -f $(3); exit 1)
	@test -s $(3) || (echo "handoff: $(3) not written"; exit 1)
endef

# Files of level $(1) in its hand-off folder: copies of the flow's views, and the constraints of each mode resolved on
# the final layout
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $($(1)_DIR)/final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $($(1)_DIR)/final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).spef: $($(1)_HANDOFF_SPEF)
	@mkdir -p $$(@D) && cp $$< $$@)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1)_$(mode).sdc: $($(1)_DIR)/final.odb $($(1)_HANDOFF_SPEF) $($(1)_$(mode)_HANDOFF_SDC) \
  $(if $(filter pwp_top,$(1)),$(pwp_top_HANDOFF_BLOCK_LIBS_SS)) flow/handoff/views.tcl tools/handoff.mk
	@echo "handoff: $(1) $(mode) constraints"
	$$(call handoff_session,$(1),sdc,$$@,$($(1)_$(mode)_HANDOFF_SDC),$(SS_LIBS) $(if $(filter pwp_top,$(1)),$(pwp_top_HANDOFF_BLOCK_LIBS_SS))))
endef

# Abstract and timing views of a slice from its own flow
define handoff_slice_views
$(HANDOFF)/$(1)/$(1).lef: $($(1)_HANDOFF_VIEWS)/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib: $($(1)_HANDOFF_VIEWS)/$(1)_$(corner).lib
	@mkdir -p $$(@D) && cp $$< $$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(filter-out pwp_top,$(HANDOFF_LEVELS)),$(eval $(call handoff_slice_views,$(level))))

# Timing views of the top, one session a corner, each with the slices' views of its corner; the abstract comes with
# the slow corner's, and its obstructions are then cut to the L outline with the reserved tracks open
define handoff_top_view
$(HANDOFF)/pwp_top/pwp_top_$(1).lib: $(pwp_top_DIR)/final.odb $(pwp_top_HANDOFF_SPEF) $(pwp_top_func_HANDOFF_SDC) \
  $(pwp_top_HANDOFF_BLOCK_LIBS_$(1)) flow/handoff/views.tcl tools/handoff.mk
	@echo "handoff: pwp_top timing view at $(1)"
	$$(call handoff_session,pwp_top,lib,$$@,$(pwp_top_func_HANDOFF_SDC),$(call handoff_cell_libs,$(1)) \
	  $(pwp_top_HANDOFF_BLOCK_LIBS_$(1)),CORNER=$(1) $(if $(filter SS,$(1)),LEF_OUTPUT=$(HANDOFF_LOGS)/pwp_top_written.lef))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

$(HANDOFF_LOGS)/pwp_top_written.lef: $(HANDOFF)/pwp_top/pwp_top_SS.lib ;
$(HANDOFF)/pwp_top/pwp_top.lef: $(HANDOFF_LOGS)/pwp_top_written.lef $(pwp_top_DIR)/final.def flow/handoff/block_lef.py
	@echo "handoff: pwp_top abstract"
	@$(PYTHON) flow/handoff/block_lef.py --lef $< --def $(pwp_top_DIR)/final.def --tech-lef $(TECH_LEF) \
	  --reserved-layers M6 M7 --reserved-every 4 --supply-layer M9 --output $@

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
