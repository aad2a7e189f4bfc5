# Slice partition rules

pwp_slice_DIR ?= $(BUILD)/pwp_slice
pwp_slice_RTL ?= rtl/pwp_pkg.sv rtl/pwp_sram_64x64.sv $(wildcard rtl/pwp_slice*.sv)
pwp_slice_SDC ?= constraints/pwp_slice_func.sdc
pwp_slice_FLOW := flow/slice
pwp_slice_FLOW_DEPS := $(pwp_slice_FLOW)/settings.tcl flow/common/load.tcl flow/common/checks.tcl flow/common/chains.tcl

$(eval $(call synthesis_rules,pwp_slice))
$(eval $(call layout_stage,pwp_slice,floorplan,$(pwp_slice_DIR)/synth/pwp_slice.v))
$(pwp_slice_DIR)/floorplan.odb: $(pwp_slice_FLOW)/pins.py $(pwp_slice_FLOW)/macros.tcl $(pwp_slice_FLOW)/scan.tcl
$(eval $(call layout_stage,pwp_slice,pdn,$(pwp_slice_DIR)/floorplan.odb))
$(eval $(call layout_stage,pwp_slice,global_place,$(pwp_slice_DIR)/pdn.odb))
# The power grid stage also writes the via stack rows that the top's grid repeats
$(pwp_slice_DIR)/via_stacks.tcl: $(pwp_slice_DIR)/pdn.odb ;
$(eval $(call layout_stage,pwp_slice,place,$(pwp_slice_DIR)/global_place.odb))
$(eval $(call layout_image,pwp_slice,place))

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-image slice-ci slice-cts slice-route slice-final slice-gds slice-views
slice-synth: $(pwp_slice_DIR)/synth/pwp_slice.v
slice-floorplan: $(pwp_slice_DIR)/floorplan.odb
slice-pdn: $(pwp_slice_DIR)/pdn.odb
slice-global-place: $(pwp_slice_DIR)/global_place.odb
slice-place: $(pwp_slice_DIR)/place.odb
slice-image: $(pwp_slice_DIR)/place.png
slice-ci: slice-global-place

# Clock tree, routing and final views
$(eval $(call layout_stage,pwp_slice,cts,$(pwp_slice_DIR)/place.odb))
$(eval $(call layout_stage,pwp_slice,global_route,$(pwp_slice_DIR)/cts.odb))
$(eval $(call layout_stage,pwp_slice,route,$(pwp_slice_DIR)/global_route.odb))
$(eval $(call layout_stage,pwp_slice,final,$(pwp_slice_DIR)/route.odb))
$(eval $(call layout_image,pwp_slice,final))
$(eval $(call layout_gds,pwp_slice))
$(eval $(call layout_views,pwp_slice))
slice-cts: $(pwp_slice_DIR)/cts.odb
slice-route: $(pwp_slice_DIR)/route.odb
$(pwp_slice_DIR)/final.def: $(pwp_slice_DIR)/final.odb ;
slice-final: $(pwp_slice_DIR)/final.odb $(pwp_slice_DIR)/final.png
$(pwp_slice_DIR)/final.png: export IMAGE_WIRES := 1
slice-gds: $(pwp_slice_DIR)/final.gds
slice-views: $(pwp_slice_DIR)/views/pwp_slice.lef
