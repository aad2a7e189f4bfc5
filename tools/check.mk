# Equivalence and floorplan checks

EQUIVALENCE ?= eqcheck
EQUIVALENCE_WALL ?= 900
EQUIVALENCE_DIR ?= $(BUILD)/equivalence

# Scan is held off and its outputs left out of both sides
pwp_slice_EQ_CLOCKS ?= 'clk'
pwp_slice_EQ_CONSTANTS ?= scan_en: 0
pwp_slice_EQ_REMOVED ?= scan_out

# The eastern slice is proved in two parts, because the slice's synthesis hints name no wrapper: its flat netlist,
# with the wrapper's instance taken off every name, against the slice's RTL, and the wrapper against its own RTL
# with the slice as a black box
pwp_slice_EQ_REFERENCE := pwp_slice
pwp_slice_east_EQ_REFERENCE := pwp_slice
equivalence_netlist = $(if $(filter pwp_slice_east,$(1)),$(pwp_slice_east_DIR)/unwrapped/$(2).v,$($(1)_DIR)/$(2).v)

$(pwp_slice_east_DIR)/unwrapped/%.v: $(pwp_slice_east_DIR)/%.odb flow/slice/east_unwrap.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/slice/east_unwrap.py $(pwp_slice_east_DIR)/$*.v pwp_slice_east pwp_slice u_slice $@

comma := ,
empty :=
space := $(empty) $(empty)
quoted_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(lib)'))

# Reference of level $(1), netlist copy of file $(2) and job, in a real folder $(4) with the inputs one below;
# $(3) is a sed edit of the netlist copy, empty for the real check, and $(5) a line that the edit leaves
define equivalence_job
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SS_LIBS),--lib $(lib)) $(foreach port,$($(1)_EQ_REMOVED),--remove-port $(port)) \
	  -o $(4)/in/reference.v --findings $(4)/in/findings.txt $($(1)_RTL) > $(4)/reference.log 2>&1 \
	  || (tail -20 $(4)/reference.log; exit 1)
	@$(PYTHON) tools/remove_ports.py $(2) $(4)/in/netlist.v $($(1)_EQ_REMOVED)
	@$(if $(3),sed -i '$(3)' $(4)/in/netlist.v && grep -q '$(5)' $(4)/in/netlist.v \
	  || (echo "equivalence: the edit changed nothing in the netlist"; exit 1))
	@cp -r $($(1)_DIR)/synth/stages $(4)/in/stages
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(quoted_libs)|" -e "s|@CLOCKS@|$($(1)_EQ_CLOCKS)|" \
	  -e "s|@CONSTANTS@|$($(1)_EQ_CONSTANTS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" \
	  tools/equivalence.yaml.in > $(4)/job.yaml
endef

# Run the job in folder $(1); $(2) is the exit status that passes, 0 (equivalent) or 1 (not equivalent)
define equivalence_run
	@cd "$$$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "suspect" run.log | head -2; grep -h "Verdict" run.log | tail -1; \
	  if [ "$$$$status" != "$(2)" ]; then tail -15 run.log; echo "equivalence: FAIL, exit $$$$status where $(2) was due"; exit 1; fi
endef

# Prove the netlist of stage $(2) of level $(1) equal to the RTL; only exit 0 passes
define equivalence_rules
$(EQUIVALENCE_DIR)/$(1)_$(2)/pass: $(call equivalence_netlist,$(1),$(2)) $($(1)_DIR)/$(2).odb $($($(1)_EQ_REFERENCE)_RTL) \
  tools/equivalence.yaml.in tools/remove_ports.py tools/check.mk
	@echo "equivalence: $(1) $(2) netlist against the RTL"
	$(call equivalence_job,$($(1)_EQ_REFERENCE),$(call equivalence_netlist,$(1),$(2)),,$(EQUIVALENCE_DIR)/$(1)_$(2))
	$(call equivalence_run,$$(@D),0)
	@touch $$@

# Swap one AND gate for an OR in a copy of the netlist; passes only when the check finds the difference
$(EQUIVALENCE_DIR)/$(1)_$(2)_fault/pass: $(call equivalence_netlist,$(1),$(2)) $($(1)_DIR)/$(2).odb \
  $($($(1)_EQ_REFERENCE)_RTL) tools/equivalence.yaml.in tools/remove_ports.py tools/check.mk
	@echo "equivalence: $(1) $(2) netlist with one gate swapped"
	$(call equivalence_job,$($(1)_EQ_REFERENCE),$(call equivalence_netlist,$(1),$(2)),0$$(comma)/^ AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /,$(EQUIVALENCE_DIR)/$(1)_$(2)_fault,^  OR2x2_ASAP7_75t_R )
	$(call equivalence_run,$$(@D),1)
	@echo "equivalence fault: caught"
	@touch $$@
endef

# Both slice layouts, placed and routed
$(foreach level,pwp_slice pwp_slice_east,$(foreach stage,global_place place final, \
  $(eval $(call equivalence_rules,$(level),$(stage)))))

# The eastern slice's wrapper against its RTL, the slice a black box on both sides, and with two inputs crossed
EAST_WRAPPER := $(pwp_slice_east_DIR)/synth/pwp_slice_east_wrapper.v
define wrapper_job
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/in/stages
	@$(SYNTHESIS) ref --top pwp_slice_east --lib $(MACRO_LIBS) --blackbox pwp_slice -o $(1)/in/reference.v \
	  --findings $(1)/in/findings.txt $(pwp_slice_east_RTL) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	@cp $(EAST_WRAPPER) $(1)/in/netlist.v
	@$(if $(2),sed -i '$(2)' $(1)/in/netlist.v && grep -q '$(3)' $(1)/in/netlist.v \
	  || (echo "equivalence: the edit changed nothing in the wrapper"; exit 1))
	@sed -e "s|@TOP@|pwp_slice_east|" -e "s|@LIBERTY@|'$(MACRO_LIBS)'|" -e "s|@CLOCKS@|'clk'|" -e "s|@CONSTANTS@||" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" -e "/^hints:/d" tools/equivalence.yaml.in > $(1)/job.yaml
endef

define wrapper_rules
$(EQUIVALENCE_DIR)/pwp_slice_east_wrapper/pass: $(EAST_WRAPPER) $(pwp_slice_east_RTL) tools/equivalence.yaml.in tools/check.mk
	@echo "equivalence: pwp_slice_east wrapper against its RTL"
	$(call wrapper_job,$$(@D))
	$(call equivalence_run,$$(@D),0)
	@touch $$@

$(EQUIVALENCE_DIR)/pwp_slice_east_wrapper_fault/pass: $(EAST_WRAPPER) $(pwp_slice_east_RTL) tools/equivalence.yaml.in tools/check.mk
	@echo "equivalence: pwp_slice_east wrapper with two inputs crossed"
	$(call wrapper_job,$$(@D),s/\.quad_eob(quad_eob)/.quad_eob(quad_eob_parity)/,quad_eob(quad_eob_parity))
	$(call equivalence_run,$$(@D),1)
	@echo "equivalence fault: caught"
	@touch $$@
endef
$(eval $(wrapper_rules))

# The placed netlists in CI, and the final netlists of both layouts where they are routed
EQUIVALENCE_PLACED := $(foreach level,pwp_slice pwp_slice_east,$(EQUIVALENCE_DIR)/$(level)_global_place/pass \
  $(EQUIVALENCE_DIR)/$(level)_place/pass) $(EQUIVALENCE_DIR)/pwp_slice_east_wrapper/pass
.PHONY: check-equivalence check-equivalence-placed check-equivalence-fault
check-equivalence-placed: $(EQUIVALENCE_PLACED)
check-equivalence: $(EQUIVALENCE_PLACED) $(EQUIVALENCE_DIR)/pwp_slice_final/pass $(EQUIVALENCE_DIR)/pwp_slice_east_final/pass
check-equivalence-fault: $(EQUIVALENCE_DIR)/pwp_slice_global_place_fault/pass \
  $(EQUIVALENCE_DIR)/pwp_slice_east_global_place_fault/pass $(EQUIVALENCE_DIR)/pwp_slice_east_wrapper_fault/pass

# Floorplan and scan targets on both slice layouts, placed
FLOORPLAN_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_STAGES ?= global_place place
SLICE_LAYOUTS := pwp_slice pwp_slice_east

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(foreach level,$(SLICE_LAYOUTS),$(foreach stage,$(FLOORPLAN_STAGES),$($(level)_DIR)/$(stage).odb))
	@for level in $(SLICE_LAYOUTS); do for stage in $(FLOORPLAN_STAGES); do \
	  $(PYTHON) flow/check_floorplan.py $(BUILD)/$$level/$$stage.def --settings flow/slice/settings.tcl flow/slice/$$level.tcl \
	    --limits signoff/$$level.limits.toml --lef $(FLOORPLAN_LEFS) || exit 1; \
	done; done

FLOORPLAN_FAULT_INPUTS = --def $(pwp_slice_DIR)/global_place.def --placed-def $(pwp_slice_DIR)/place.def \
  --east-def $(pwp_slice_east_DIR)/global_place.def --east-placed-def $(pwp_slice_east_DIR)/place.def \
  --lef $(FLOORPLAN_LEFS) --out $(BUILD)/floorplan_faults
check-floorplan-faults: $(foreach level,$(SLICE_LAYOUTS),$($(level)_DIR)/global_place.odb $($(level)_DIR)/place.odb)
	@$(PYTHON) tests/floorplan_faults.py $(FLOORPLAN_FAULT_INPUTS)

# The same where it applies on the placed top, with the slice's abstract
TOP_FLOORPLAN_STAGE ?= place
TOP_FLOORPLAN_SLICE_LEF ?= $(SLICE_LEF) $(EAST_SLICE_LEF)

.PHONY: check-floorplan-top check-floorplan-faults-top
check-floorplan-top: $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).odb
	@$(PYTHON) flow/check_floorplan.py --level top $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).def \
	  --settings flow/top/settings.tcl --limits signoff/pwp_top.limits.toml --lef $(FLOORPLAN_LEFS) $(TOP_FLOORPLAN_SLICE_LEF)

check-floorplan-faults-top: $(foreach level,$(SLICE_LAYOUTS),$($(level)_DIR)/global_place.odb $($(level)_DIR)/place.odb) \
  $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).odb
	@$(PYTHON) tests/floorplan_faults.py $(FLOORPLAN_FAULT_INPUTS) \
	  --top-def $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).def --top-settings flow/top/settings.tcl \
	  --top-lef $(TOP_FLOORPLAN_SLICE_LEF)
