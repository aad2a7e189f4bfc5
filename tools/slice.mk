# Slice partition rules: one synthesis of the slice's logic, laid out as the northern and the eastern slice

pwp_slice_DIR ?= $(BUILD)/pwp_slice
pwp_slice_east_DIR ?= $(BUILD)/pwp_slice_east
pwp_slice_RTL ?= rtl/pwp_pkg.sv rtl/pwp_clock_gate.sv rtl/pwp_sram_64x64.sv $(filter-out rtl/pwp_slice_east.sv,$(wildcard rtl/pwp_slice*.sv))
pwp_slice_east_RTL ?= $(pwp_slice_RTL) rtl/pwp_slice_east.sv
pwp_slice_SDC ?= constraints/pwp_slice_func.sdc
pwp_slice_east_SDC ?= $(pwp_slice_SDC)
SLICE_FLOW_DEPS := flow/slice/settings.tcl flow/common/load.tcl flow/common/checks.tcl flow/common/chains.tcl
pwp_slice_FLOW := flow/slice
pwp_slice_east_FLOW := flow/slice
pwp_slice_FLOW_DEPS := $(SLICE_FLOW_DEPS) flow/slice/pwp_slice.tcl
pwp_slice_east_FLOW_DEPS := $(SLICE_FLOW_DEPS) flow/slice/pwp_slice_east.tcl
pwp_slice_PLACEMENT := flow/slice/macros_north.tcl flow/slice/pins.py
pwp_slice_east_PLACEMENT := flow/slice/macros_east.tcl flow/slice/pins_east.py flow/slice/pins.py

$(eval $(call synthesis_rules,pwp_slice))

# The eastern slice's netlist is the slice's own inside a wrapper of the same ports, so that both layouts carry
# the same logic; the wrapper is also written alone for its equivalence proof
$(pwp_slice_east_DIR)/synth/pwp_slice_east.v: $(pwp_slice_DIR)/synth/pwp_slice.v flow/slice/east_netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/slice/east_netlist.py $< pwp_slice_east u_slice $@ $(@D)/pwp_slice_east_wrapper.v
$(pwp_slice_east_DIR)/synth/pwp_slice_east_wrapper.v: $(pwp_slice_east_DIR)/synth/pwp_slice_east.v ;

# Layout stages of slice level $(1), all from the same scripts, with the level's own settings file
define slice_layout
$(call layout_stage,$(1),floorplan,$($(1)_DIR)/synth/$(1).v)
$($(1)_DIR)/floorplan.odb: flow/slice/macros.tcl $($(1)_PLACEMENT) $($(1)_FLOW)/scan.tcl
$(call layout_stage,$(1),pdn,$($(1)_DIR)/floorplan.odb)
$(call layout_stage,$(1),global_place,$($(1)_DIR)/pdn.odb)
# The power grid stage also writes the via stack rows that the top's grid repeats
$($(1)_DIR)/via_stacks.tcl $($(1)_DIR)/power_sources.toml: $($(1)_DIR)/pdn.odb ;
$(call layout_stage,$(1),place,$($(1)_DIR)/global_place.odb)
$(call layout_image,$(1),place)
$(call layout_stage,$(1),cts,$($(1)_DIR)/place.odb)
$(call layout_stage,$(1),global_route,$($(1)_DIR)/cts.odb)
$(call layout_stage,$(1),route,$($(1)_DIR)/global_route.odb)
$($(1)_DIR)/route.odb: flow/slice/edge_wires.py flow/top/slice_abstract.py
$(call layout_stage,$(1),final,$($(1)_DIR)/route.odb)
$(call layout_image,$(1),final)
$(call layout_gds,$(1))
$(call layout_views,$(1))
$($(1)_DIR)/final.def $($(1)_DIR)/final.v $($(1)_DIR)/final.spef: $($(1)_DIR)/final.odb ;
$($(1)_DIR)/final.png: export IMAGE_WIRES := 1
endef
$(foreach level,pwp_slice pwp_slice_east,$(eval $(call slice_layout,$(level))))

# Northern slice
.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-image slice-ci slice-cts slice-route slice-final slice-gds slice-views
slice-synth: $(pwp_slice_DIR)/synth/pwp_slice.v
slice-floorplan: $(pwp_slice_DIR)/floorplan.odb
slice-pdn: $(pwp_slice_DIR)/pdn.odb
slice-global-place: $(pwp_slice_DIR)/global_place.odb
slice-place: $(pwp_slice_DIR)/place.odb
slice-image: $(pwp_slice_DIR)/place.png
slice-ci: slice-global-place
slice-cts: $(pwp_slice_DIR)/cts.odb
slice-route: $(pwp_slice_DIR)/route.odb
slice-final: $(pwp_slice_DIR)/final.odb $(pwp_slice_DIR)/final.png
slice-gds: $(pwp_slice_DIR)/final.gds
slice-views: $(pwp_slice_DIR)/views/pwp_slice.lef

# Eastern slice
.PHONY: slice-east-synth slice-east-floorplan slice-east-pdn slice-east-global-place slice-east-place slice-east-image
.PHONY: slice-east-cts slice-east-route slice-east-final slice-east-gds slice-east-views
slice-east-synth: $(pwp_slice_east_DIR)/synth/pwp_slice_east.v
slice-east-floorplan: $(pwp_slice_east_DIR)/floorplan.odb
slice-east-pdn: $(pwp_slice_east_DIR)/pdn.odb
slice-east-global-place: $(pwp_slice_east_DIR)/global_place.odb
slice-east-place: $(pwp_slice_east_DIR)/place.odb
slice-east-image: $(pwp_slice_east_DIR)/place.png
slice-east-cts: $(pwp_slice_east_DIR)/cts.odb
slice-east-route: $(pwp_slice_east_DIR)/route.odb
slice-east-final: $(pwp_slice_east_DIR)/final.odb $(pwp_slice_east_DIR)/final.png
slice-east-gds: $(pwp_slice_east_DIR)/final.gds
slice-east-views: $(pwp_slice_east_DIR)/views/pwp_slice_east.lef
