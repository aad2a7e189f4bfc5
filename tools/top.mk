# Top level rules

pwp_top_DIR ?= $(BUILD)/pwp_top
pwp_top_RTL ?= rtl/pwp_pkg.sv $(filter-out rtl/pwp_pkg.sv,$(wildcard rtl/*.sv))
pwp_top_SDC ?= constraints/pwp_top_func.sdc
pwp_top_FLOW := flow/top
pwp_top_FLOW_DEPS := $(pwp_top_FLOW)/settings.tcl $(wildcard flow/common/*.tcl)

# Slice views and stack rows from the slice flow
pwp_slice_DIR ?= $(BUILD)/pwp_slice
SLICE_VIEWS ?= $(pwp_slice_DIR)/views
SLICE_STACKS ?= $(pwp_slice_DIR)/via_stacks.tcl
SLICE_LEF ?= $(SLICE_VIEWS)/pwp_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/pwp_slice_SS.lib

# Synthesis with the slices as black boxes timed by their view
$(pwp_top_DIR)/synth/pwp_top.v: $(pwp_top_RTL) $(pwp_top_SDC) $(SLICE_LIB_SLOW) tools/synth_top.tcl tools/top.mk
	@mkdir -p $(@D)
	@echo "synthesis: pwp_top"
	SYNTH_TOP=pwp_top SYNTH_OUT=$(@D) SYNTH_RTL="$(pwp_top_RTL)" SYNTH_SDC=$(pwp_top_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_BLOCK_LIBS="$(SLICE_LIB_SLOW)" SYNTH_BLACKBOXES=pwp_slice \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	$(SYNTHESIS) tools/synth_top.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -h "^Cell count\|^SLVT" $(@D)/summary.rpt || true

# Layout stages; every stage reads the slice's abstract and timing view
# The stage rule expands the LEF and Liberty lists when it is called, so the slice's views join them around the calls.
cell_macro_lefs := $(MACRO_LEFS)
cell_ss_libs := $(SS_LIBS)
MACRO_LEFS := $(cell_macro_lefs) $(SLICE_LEF)
SS_LIBS := $(cell_ss_libs) $(SLICE_LIB_SLOW)
$(eval $(call layout_stage,pwp_top,floorplan,$(pwp_top_DIR)/synth/pwp_top.v))
$(eval $(call layout_stage,pwp_top,pdn,$(pwp_top_DIR)/floorplan.odb))
$(eval $(call layout_stage,pwp_top,place,$(pwp_top_DIR)/pdn.odb))
MACRO_LEFS := $(cell_macro_lefs)
SS_LIBS := $(cell_ss_libs)
$(pwp_top_DIR)/floorplan.odb: $(pwp_top_FLOW)/floorplan.py
$(pwp_top_DIR)/pdn.odb: $(pwp_top_FLOW)/pdn.py $(SLICE_STACKS)
$(pwp_top_DIR)/pdn.odb: export SLICE_STACKS := $(SLICE_STACKS)
$(pwp_top_DIR)/floorplan.odb $(pwp_top_DIR)/pdn.odb $(pwp_top_DIR)/place.odb: $(SLICE_LEF) $(SLICE_LIB_SLOW)

# Pictures of each stage's DEF, whole and at the notch corner
$(pwp_top_DIR)/%.png: $(pwp_top_DIR)/%.odb $(pwp_top_FLOW)/image.tcl
	DEF_FILE=$(pwp_top_DIR)/$*.def IMAGE=$@ TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit $(pwp_top_FLOW)/image.tcl \
	> $(pwp_top_DIR)/$*.image.log 2>&1 || (tail -20 $(pwp_top_DIR)/$*.image.log; exit 1)

.PHONY: top-synth top-floorplan top-pdn top-place top-images top-ci
top-synth: $(pwp_top_DIR)/synth/pwp_top.v
top-floorplan: $(pwp_top_DIR)/floorplan.odb $(pwp_top_DIR)/floorplan.png
top-pdn: $(pwp_top_DIR)/pdn.odb $(pwp_top_DIR)/pdn.png
top-place: $(pwp_top_DIR)/place.odb $(pwp_top_DIR)/place.png
top-images: $(pwp_top_DIR)/floorplan.png $(pwp_top_DIR)/pdn.png $(pwp_top_DIR)/place.png
top-ci: top-place
