# Implementation flow rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3

# Tools
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad

# Slow corner, three thresholds, register file last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
SS_CELL_LIBS := $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib
SS_LIBS := $(SS_CELL_LIBS) $(MACRO_LIBS)

# Fast and typical corners; the register file has one typical view for all three
corner_cell_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FF_LIBS := $(call corner_cell_libs,FF) $(MACRO_LIBS)
TT_LIBS := $(call corner_cell_libs,TT) $(MACRO_LIBS)

# Router settings that OpenROAD lacks, sourced by the layout stages
LAYOUT_SETTINGS ?= tools/layout_settings.tcl

# KLayout stream-out: technology, cell layouts and the platform's merge script
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_CELLS := fakeregfile.*

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Cells kept out of synthesis: weak drives, flops without a scan twin, latches, scan flops and all gates but one
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*

export PLATFORM_DIR THREADS

# Synthesis of level $(1) from $(1)_RTL under $(1)_SDC into $(1)_DIR/synth
define synthesis_rules
$($(1)_DIR)/synth/$(1).v: $($(1)_RTL) $($(1)_SDC) tools/synth.tcl tools/flow.mk
	@mkdir -p $$(@D)
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	$(SYNTHESIS) tools/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	@grep -h "^Cell count\|^Chip area\|^SLVT" $$(@D)/summary.rpt || true
endef

# Layout stage $(2) of level $(1): runs $(1)_FLOW/$(2).tcl on $(3), writes $(2).odb and $(2).def
# Every file that the stage writes then takes the database's time, because the DEF, netlist and records are
# written before it and would otherwise look out of date to the rules that name them, at every later make.
define layout_stage
$($(1)_DIR)/$(2).odb: $(3) $($(1)_FLOW)/$(2).tcl $($(1)_FLOW_DEPS) $($(1)_SDC) tools/flow.mk $(LAYOUT_SETTINGS)
	@echo "layout: $(1) $(2)"
	@mkdir -p $($(1)_DIR) && touch $($(1)_DIR)/.$(2).started
	@LEVEL=$(1) STAGE=$(2) RESULTS=$($(1)_DIR) INPUT=$(3) SDC_FILE=$($(1)_SDC) FLOW_DIR=$($(1)_FLOW) \
	NETLIST=$($(1)_DIR)/synth/$(1).v LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" TECH_LEF=$(TECH_LEF) \
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PYTHON=$(PYTHON) \
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $($(1)_DIR)/$(2).log $($(1)_FLOW)/$(2).tcl \
	> /dev/null 2>&1 || (grep -h "ERROR\|Error" $($(1)_DIR)/$(2).log | tail -20; exit 1)
	@find $($(1)_DIR) -maxdepth 1 -type f -newer $($(1)_DIR)/.$(2).started -exec touch -c -r $$@ {} +
endef

# Picture of the DEF of stage $(2) of level $(1)
define layout_image
$($(1)_DIR)/$(2).png: $($(1)_DIR)/$(2).odb flow/common/image.tcl
	@DEF_FILE=$($(1)_DIR)/$(2).def IMAGE=$$@ TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl \
	> $($(1)_DIR)/$(2).image.log 2>&1 && test -s $$@ || (tail -20 $($(1)_DIR)/$(2).image.log; exit 1)
endef

# GDS of the final stage of level $(1): the DEF streamed by KLayout with the cells' layouts merged in; the register
# file has no layout and stays an empty cell
define layout_gds
$($(1)_DIR)/final.gds: $($(1)_DIR)/final.odb
	@echo "gds: $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	--output $($(1)_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--reference-dir $(abspath $($(1)_DIR)) > $($(1)_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)" $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$($(1)_DIR)/final.def \
	-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$($(1)_DIR)/klayout.lyt \
	-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $($(1)_DIR)/gds.log 2>&1 || (tail -20 $($(1)_DIR)/gds.log; exit 1)
	@grep -h "ERROR" $($(1)_DIR)/gds.log && exit 1 || true
endef

# Abstract and timing views of level $(1) from its final stage, one session per corner; one recipe writes them all,
# so that the abstract, written after the slow corner's view, does not make the views look out of date
define layout_views
$($(1)_DIR)/views/$(1).lef $($(1)_DIR)/views/$(1)_SS.lib $($(1)_DIR)/views/$(1)_TT.lib $($(1)_DIR)/views/$(1)_FF.lib &: \
  $($(1)_DIR)/final.odb $($(1)_FLOW)/views.tcl $($(1)_SDC) tools/flow.mk
	@mkdir -p $$(@D)
	@echo "views: $(1)"
	@for corner in SS TT FF; do \
	case $$$$corner in SS) libs="$(SS_LIBS)";; TT) libs="$(TT_LIBS)";; FF) libs="$(FF_LIBS)";; esac; \
	LEVEL=$(1) STAGE=views CORNER=$$$$corner RESULTS=$($(1)_DIR) INPUT=$($(1)_DIR)/final.odb SDC_FILE=$($(1)_SDC) \
	FLOW_DIR=$($(1)_FLOW) LIB_FILES="$$$$libs" TECH_LEF=$(TECH_LEF) PYTHON=$(PYTHON) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $($(1)_DIR)/views/views_$$$$corner.log \
	$($(1)_FLOW)/views.tcl > /dev/null 2>&1 || (grep -h "ERROR\|Error" $($(1)_DIR)/views/views_$$$$corner.log | tail -20; exit 1) \
	|| exit 1; done
endef
