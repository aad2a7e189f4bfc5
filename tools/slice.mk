# Slice partition rules

pwp_slice_DIR ?= $(BUILD)/pwp_slice
pwp_slice_RTL ?= rtl/pwp_pkg.sv $(filter-out rtl/pwp_pkg.sv rtl/pwp_top%.sv,$(wildcard rtl/*.sv))
pwp_slice_SDC ?= constraints/pwp_slice_func.sdc
pwp_slice_FLOW := flow/slice
pwp_slice_FLOW_DEPS := $(pwp_slice_FLOW)/settings.tcl flow/common/load.tcl flow/common/checks.tcl flow/common/chains.tcl

$(eval $(call synthesis_rules,pwp_slice))
$(eval $(call layout_stage,pwp_slice,floorplan,$(pwp_slice_DIR)/synth/pwp_slice.v))
$(pwp_slice_DIR)/floorplan.odb: $(pwp_slice_FLOW)/pins.py $(pwp_slice_FLOW)/macros.tcl $(pwp_slice_FLOW)/scan.tcl
$(eval $(call layout_stage,pwp_slice,pdn,$(pwp_slice_DIR)/floorplan.odb))
$(eval $(call layout_stage,pwp_slice,global_place,$(pwp_slice_DIR)/pdn.odb))
$(eval $(call layout_stage,pwp_slice,place,$(pwp_slice_DIR)/global_place.odb))
$(eval $(call layout_image,pwp_slice,place))

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-image slice-ci
slice-synth: $(pwp_slice_DIR)/synth/pwp_slice.v
slice-floorplan: $(pwp_slice_DIR)/floorplan.odb
slice-pdn: $(pwp_slice_DIR)/pdn.odb
slice-global-place: $(pwp_slice_DIR)/global_place.odb
slice-place: $(pwp_slice_DIR)/place.odb
slice-image: $(pwp_slice_DIR)/place.png
slice-ci: slice-global-place
