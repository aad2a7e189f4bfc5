# Top level rules

pwp_top_DIR ?= $(BUILD)/pwp_top
pwp_top_RTL ?= rtl/pwp_pkg.sv $(filter-out rtl/pwp_pkg.sv,$(wildcard rtl/*.sv))
pwp_top_SDC ?= constraints/pwp_top_func.sdc
pwp_top_SHIFT_SDC ?= constraints/pwp_top_shift.sdc
pwp_top_FLOW := flow/top
pwp_top_FLOW_DEPS := $(pwp_top_FLOW)/settings.tcl $(pwp_top_FLOW)/constraints.tcl $(wildcard flow/common/*.tcl)

# Slice views and stack rows from the slice flow
pwp_slice_DIR ?= $(BUILD)/pwp_slice
SLICE_VIEWS ?= $(pwp_slice_DIR)/views
SLICE_STACKS ?= $(pwp_slice_DIR)/via_stacks.tcl
SLICE_LEF ?= $(SLICE_VIEWS)/pwp_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/pwp_slice_SS.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/pwp_slice_FF.lib
SLICE_GDS ?= $(pwp_slice_DIR)/final.gds
SLICE_DEF ?= $(pwp_slice_DIR)/final.def

# Eastern slice views and stack rows from its own flow
pwp_slice_east_DIR ?= $(BUILD)/pwp_slice_east
EAST_SLICE_VIEWS ?= $(pwp_slice_east_DIR)/views
EAST_SLICE_STACKS ?= $(pwp_slice_east_DIR)/via_stacks.tcl
EAST_SLICE_LEF ?= $(EAST_SLICE_VIEWS)/pwp_slice_east.lef
EAST_SLICE_LIB_SLOW ?= $(EAST_SLICE_VIEWS)/pwp_slice_east_SS.lib
EAST_SLICE_LIB_FAST ?= $(EAST_SLICE_VIEWS)/pwp_slice_east_FF.lib
EAST_SLICE_GDS ?= $(pwp_slice_east_DIR)/final.gds
EAST_SLICE_DEF ?= $(pwp_slice_east_DIR)/final.def

# Each slice layout's abstract as the top reads it: its obstruction opened around each pin on the pin's layer, where
# the layout's routed DEF shows no wire of another net
TOP_SLICE_LEF := $(pwp_top_DIR)/slice_abstract/pwp_slice.lef
$(TOP_SLICE_LEF): $(SLICE_LEF) $(SLICE_DEF) $(pwp_top_FLOW)/slice_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) $(pwp_top_FLOW)/slice_abstract.py $(SLICE_LEF) $(SLICE_DEF) $@
TOP_EAST_SLICE_LEF := $(pwp_top_DIR)/slice_abstract/pwp_slice_east.lef
$(TOP_EAST_SLICE_LEF): $(EAST_SLICE_LEF) $(EAST_SLICE_DEF) $(pwp_top_FLOW)/slice_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) $(pwp_top_FLOW)/slice_abstract.py $(EAST_SLICE_LEF) $(EAST_SLICE_DEF) $@
TOP_SLICE_LEFS := $(TOP_SLICE_LEF) $(TOP_EAST_SLICE_LEF)
TOP_SLICE_LIBS_SLOW := $(SLICE_LIB_SLOW) $(EAST_SLICE_LIB_SLOW)
TOP_SLICE_LIBS_FAST := $(SLICE_LIB_FAST) $(EAST_SLICE_LIB_FAST)

# Synthesis with the slices as black boxes timed by their view
$(pwp_top_DIR)/synth/pwp_top.v: $(pwp_top_RTL) $(pwp_top_SDC) $(TOP_SLICE_LIBS_SLOW) tools/synth_top.tcl tools/top.mk
	@mkdir -p $(@D)
	@echo "synthesis: pwp_top"
	SYNTH_TOP=pwp_top SYNTH_OUT=$(@D) SYNTH_RTL="$(pwp_top_RTL)" SYNTH_SDC=$(pwp_top_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_BLOCK_LIBS="$(TOP_SLICE_LIBS_SLOW)" SYNTH_BLACKBOXES="pwp_slice pwp_slice_east" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	$(SYNTHESIS) tools/synth_top.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -h "^Cell count\|^SLVT" $(@D)/summary.rpt || true

# Layout stages; every stage reads both slices' abstracts and SS views, and from the clock tree on their FF views too
# The stage rule expands the LEF and Liberty lists when it is called, so the slice's views join them around the calls.
cell_macro_lefs := $(MACRO_LEFS)
cell_ss_libs := $(SS_LIBS)
cell_ff_libs := $(FF_LIBS)
MACRO_LEFS := $(cell_macro_lefs) $(TOP_SLICE_LEFS)
SS_LIBS := $(cell_ss_libs) $(TOP_SLICE_LIBS_SLOW)
FF_LIBS := $(cell_ff_libs) $(TOP_SLICE_LIBS_FAST)
$(eval $(call layout_stage,pwp_top,floorplan,$(pwp_top_DIR)/synth/pwp_top.v))
$(eval $(call layout_stage,pwp_top,pdn,$(pwp_top_DIR)/floorplan.odb))
$(eval $(call layout_stage,pwp_top,place,$(pwp_top_DIR)/pdn.odb))
$(eval $(call layout_stage,pwp_top,cts,$(pwp_top_DIR)/place.odb))
$(eval $(call layout_stage,pwp_top,global_route,$(pwp_top_DIR)/cts.odb))
$(eval $(call layout_stage,pwp_top,route,$(pwp_top_DIR)/global_route.odb))
$(eval $(call layout_stage,pwp_top,eco,$(pwp_top_DIR)/route.odb))
$(eval $(call layout_stage,pwp_top,final,$(pwp_top_DIR)/eco.odb))
MACRO_LEFS := $(cell_macro_lefs)
SS_LIBS := $(cell_ss_libs)
FF_LIBS := $(cell_ff_libs)
$(pwp_top_DIR)/floorplan.odb: $(pwp_top_FLOW)/floorplan.py
$(pwp_top_DIR)/pdn.odb: $(pwp_top_FLOW)/pdn.py $(SLICE_STACKS) $(EAST_SLICE_STACKS)
$(pwp_top_DIR)/pdn.odb: export SLICE_STACKS := $(SLICE_STACKS)
$(pwp_top_DIR)/pdn.odb: export EAST_SLICE_STACKS := $(EAST_SLICE_STACKS)
$(pwp_top_DIR)/floorplan.odb $(pwp_top_DIR)/pdn.odb $(pwp_top_DIR)/place.odb: $(TOP_SLICE_LEFS) $(TOP_SLICE_LIBS_SLOW)
$(pwp_top_DIR)/place.odb: $(pwp_top_FLOW)/scan.tcl $(pwp_top_FLOW)/repeaters.tcl $(pwp_top_FLOW)/strips.tcl
$(pwp_top_DIR)/global_route.odb: $(pwp_top_FLOW)/strips.tcl
$(pwp_top_DIR)/cts.odb $(pwp_top_DIR)/global_route.odb $(pwp_top_DIR)/route.odb $(pwp_top_DIR)/eco.odb $(pwp_top_DIR)/final.odb: \
  $(TOP_SLICE_LEFS) $(TOP_SLICE_LIBS_SLOW) $(TOP_SLICE_LIBS_FAST)
$(pwp_top_DIR)/cts.odb: export SLICE_LIB_SLOW := $(SLICE_LIB_SLOW)
$(pwp_top_DIR)/cts.odb: export SLICE_LIB_FAST := $(SLICE_LIB_FAST)
$(pwp_top_DIR)/cts.odb: export EAST_SLICE_LIB_SLOW := $(EAST_SLICE_LIB_SLOW)
$(pwp_top_DIR)/cts.odb: export EAST_SLICE_LIB_FAST := $(EAST_SLICE_LIB_FAST)

# Hold repair times the shift mode beside the functional one
$(pwp_top_DIR)/cts.odb $(pwp_top_DIR)/global_route.odb: $(pwp_top_SHIFT_SDC)
$(pwp_top_DIR)/cts.odb $(pwp_top_DIR)/global_route.odb: export SHIFT_SDC_FILE := $(pwp_top_SHIFT_SDC)

# Pictures of each stage's DEF, whole and at the notch corner
$(pwp_top_DIR)/%.png: $(pwp_top_DIR)/%.odb $(pwp_top_FLOW)/image.tcl
	DEF_FILE=$(pwp_top_DIR)/$*.def IMAGE=$@ TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit $(pwp_top_FLOW)/image.tcl \
	> $(pwp_top_DIR)/$*.image.log 2>&1 || (tail -20 $(pwp_top_DIR)/$*.image.log; exit 1)

.PHONY: top-synth top-floorplan top-pdn top-place top-images top-ci
top-synth: $(pwp_top_DIR)/synth/pwp_top.v
top-floorplan: $(pwp_top_DIR)/floorplan.odb $(pwp_top_DIR)/floorplan.png
top-pdn: $(pwp_top_DIR)/pdn.odb $(pwp_top_DIR)/pdn.png
top-place: $(pwp_top_DIR)/place.odb $(pwp_top_DIR)/place.png
top-images: $(pwp_top_DIR)/floorplan.png $(pwp_top_DIR)/pdn.png $(pwp_top_DIR)/place.png
top-ci: top-place

# Final database and netlist; the mesh layers get their resistance in the final stage
$(pwp_top_DIR)/final.def $(pwp_top_DIR)/final.v: $(pwp_top_DIR)/final.odb

# Parasitics of the final database and the routed timing of both corners, in a session of its own
$(pwp_top_DIR)/final.spef: $(pwp_top_DIR)/final.odb $(pwp_top_FLOW)/parasitics.tcl $(pwp_top_FLOW_DEPS) $(pwp_top_SDC) \
  $(TOP_SLICE_LIBS_SLOW) $(TOP_SLICE_LIBS_FAST)
	@echo "parasitics: pwp_top"
	@LEVEL=pwp_top STAGE=parasitics RESULTS=$(pwp_top_DIR) INPUT=$(pwp_top_DIR)/final.odb SDC_FILE=$(pwp_top_SDC) \
	FLOW_DIR=$(pwp_top_FLOW) LIB_FILES="$(SS_LIBS) $(TOP_SLICE_LIBS_SLOW)" FAST_LIB_FILES="$(FF_LIBS) $(TOP_SLICE_LIBS_FAST)" \
	TECH_LEF=$(TECH_LEF) PYTHON=$(PYTHON) \
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(pwp_top_DIR)/parasitics.log $(pwp_top_FLOW)/parasitics.tcl \
	> /dev/null 2>&1 || (grep -h "ERROR\|Error" $(pwp_top_DIR)/parasitics.log | tail -20; rm -f $@; exit 1)

# Routed timing from the extracted parasitics in both modes, one corner a session
$(pwp_top_DIR)/reports/final_slow_summary.rpt $(pwp_top_DIR)/reports/final_fast_summary.rpt: \
  $(pwp_top_DIR)/reports/final_%_summary.rpt: $(pwp_top_DIR)/final.spef $(pwp_top_FLOW)/timing.tcl $(pwp_top_SHIFT_SDC)
	@echo "timing: pwp_top $*"
	@LEVEL=pwp_top STAGE=timing CORNER=$* RESULTS=$(pwp_top_DIR) INPUT=$(pwp_top_DIR)/final.odb SDC_FILE=$(pwp_top_SDC) \
	SHIFT_SDC_FILE=$(pwp_top_SHIFT_SDC) \
	FLOW_DIR=$(pwp_top_FLOW) LIB_FILES="$(if $(filter slow,$*),$(SS_LIBS) $(TOP_SLICE_LIBS_SLOW),$(FF_LIBS) $(TOP_SLICE_LIBS_FAST))" \
	TECH_LEF=$(TECH_LEF) PYTHON=$(PYTHON) \
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(pwp_top_DIR)/timing_$*.log $(pwp_top_FLOW)/timing.tcl \
	> /dev/null 2>&1 || (grep -h "ERROR\|Error" $(pwp_top_DIR)/timing_$*.log | tail -20; exit 1)

# GDS: the final DEF streamed by KLayout with the cells' layouts and both slices' GDS merged in; the slices' register
# files have no layout and stay empty cells
$(pwp_top_DIR)/final.gds: $(pwp_top_DIR)/final.odb $(SLICE_GDS) $(EAST_SLICE_GDS)
	@echo "gds: pwp_top"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	--output $(pwp_top_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEFS) \
	--reference-dir $(abspath $(pwp_top_DIR)) > $(pwp_top_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)" $(KLAYOUT) -zz -rd design_name=pwp_top -rd in_def=$(pwp_top_DIR)/final.def \
	-rd in_files="$(CELL_GDS) $(SLICE_GDS) $(EAST_SLICE_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(pwp_top_DIR)/klayout.lyt \
	-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(pwp_top_DIR)/gds.log 2>&1 || (tail -20 $(pwp_top_DIR)/gds.log; exit 1)
	@grep -h "ERROR" $(pwp_top_DIR)/gds.log && exit 1 || true

# Routed picture with the signal and clock wires and without the supply mesh, so that slices and channels show
$(pwp_top_DIR)/final.png: export IMAGE_WIRES := 1

# Routed picture from the merged GDS, with the bus layers in full and the supply mesh dimmed
$(pwp_top_DIR)/final_routed.png: $(pwp_top_DIR)/final.gds $(pwp_top_FLOW)/picture.py
	@$(KLAYOUT) -zz -rd gds=$(pwp_top_DIR)/final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ -rd width=2400 \
	-r $(pwp_top_FLOW)/picture.py > $(pwp_top_DIR)/final_routed.log 2>&1 && test -s $@ || (tail -20 $(pwp_top_DIR)/final_routed.log; exit 1)

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-spef top-picture
top-cts: $(pwp_top_DIR)/cts.odb
top-global-route: $(pwp_top_DIR)/global_route.odb
top-route: $(pwp_top_DIR)/route.odb
top-eco: $(pwp_top_DIR)/eco.odb
top-final: $(pwp_top_DIR)/final.gds $(pwp_top_DIR)/final.png $(pwp_top_DIR)/final_routed.png $(pwp_top_DIR)/final.spef \
  $(pwp_top_DIR)/reports/final_slow_summary.rpt $(pwp_top_DIR)/reports/final_fast_summary.rpt
top-gds: $(pwp_top_DIR)/final.gds
top-spef: $(pwp_top_DIR)/final.spef
top-picture: $(pwp_top_DIR)/final_routed.png
