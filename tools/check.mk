# Equivalence and floorplan checks

EQUIVALENCE ?= eqcheck
EQUIVALENCE_WALL ?= 900
EQUIVALENCE_DIR ?= $(BUILD)/equivalence

# Scan is held off and its outputs left out of both sides
pwp_slice_EQ_CLOCKS ?= 'clk'
pwp_slice_EQ_CONSTANTS ?= scan_en: 0
pwp_slice_EQ_REMOVED ?= scan_out
pwp_slice_east_EQ_CLOCKS ?= $(pwp_slice_EQ_CLOCKS)
pwp_slice_east_EQ_CONSTANTS ?= $(pwp_slice_EQ_CONSTANTS)
pwp_slice_east_EQ_REMOVED ?= $(pwp_slice_EQ_REMOVED)

comma := ,
empty :=
space := $(empty) $(empty)
quoted_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(lib)'))

# Reference, netlist copy and job for stage $(2) of level $(1), in a real folder with the inputs one below;
# $(3) is a sed edit of the netlist copy, empty for the real check, and $(5) a line that the edit leaves
define equivalence_job
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTHESIS) ref --top $(1) --lib $(MACRO_LIBS) $(foreach port,$($(1)_EQ_REMOVED),--remove-port $(port)) \
	  -o $(4)/in/reference.v --findings $(4)/in/findings.txt $($(1)_RTL) > $(4)/reference.log 2>&1 \
	  || (tail -20 $(4)/reference.log; exit 1)
	@$(PYTHON) tools/remove_ports.py $($(1)_DIR)/$(2).v $(4)/in/netlist.v $($(1)_EQ_REMOVED)
	@$(if $(3),sed -i '$(3)' $(4)/in/netlist.v && grep -q '$(5)' $(4)/in/netlist.v \
	  || (echo "equivalence: the edit changed nothing in the netlist"; exit 1))
	@cp -r $($(1)_DIR)/synth/stages $(4)/in/stages
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(quoted_libs)|" -e "s|@CLOCKS@|$($(1)_EQ_CLOCKS)|" \
	  -e "s|@CONSTANTS@|$($(1)_EQ_CONSTANTS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" \
	  tools/equivalence.yaml.in > $(4)/job.yaml
endef

# Prove the netlist of stage $(2) of level $(1) equal to the RTL; only exit 0 passes
define equivalence_rules
$(EQUIVALENCE_DIR)/$(1)_$(2)/pass: $($(1)_DIR)/$(2).odb $($(1)_RTL) tools/equivalence.yaml.in tools/remove_ports.py tools/check.mk
	@echo "equivalence: $(1) $(2) netlist against the RTL"
	$(call equivalence_job,$(1),$(2),,$(EQUIVALENCE_DIR)/$(1)_$(2))
	@cd "$$$$(realpath $$(@D))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" run.log | tail -1; \
	  if [ $$$$status -ne 0 ]; then tail -15 run.log; echo "equivalence: FAIL (exit $$$$status)"; exit 1; fi
	@touch $$@

# Swap one AND gate for an OR in a copy of the netlist; passes only when the check finds the difference
$(EQUIVALENCE_DIR)/$(1)_$(2)_fault/pass: $($(1)_DIR)/$(2).odb $($(1)_RTL) tools/equivalence.yaml.in tools/remove_ports.py tools/check.mk
	@echo "equivalence: $(1) $(2) netlist with one gate swapped"
	$(call equivalence_job,$(1),$(2),0$$(comma)/^ AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /,$(EQUIVALENCE_DIR)/$(1)_$(2)_fault,^  OR2x2_ASAP7_75t_R )
	@cd "$$$$(realpath $$(@D))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "suspect" run.log | head -2; grep -h "Verdict" run.log | tail -1; \
	  if [ $$$$status -ne 1 ]; then echo "equivalence fault: FAIL, exit $$$$status where 1 (not equivalent) was due"; exit 1; fi
	@echo "equivalence fault: caught"
	@touch $$@
endef

# Both slice layouts, placed and routed
$(foreach level,pwp_slice pwp_slice_east,$(foreach stage,global_place place final, \
  $(eval $(call equivalence_rules,$(level),$(stage)))))

# The placed netlists in CI, and the final netlists of both layouts where they are routed
.PHONY: check-equivalence check-equivalence-placed check-equivalence-fault
check-equivalence-placed: $(foreach level,pwp_slice pwp_slice_east,$(EQUIVALENCE_DIR)/$(level)_global_place/pass \
  $(EQUIVALENCE_DIR)/$(level)_place/pass)
check-equivalence: check-equivalence-placed $(EQUIVALENCE_DIR)/pwp_slice_final/pass $(EQUIVALENCE_DIR)/pwp_slice_east_final/pass
check-equivalence-fault: $(EQUIVALENCE_DIR)/pwp_slice_global_place_fault/pass $(EQUIVALENCE_DIR)/pwp_slice_east_global_place_fault/pass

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
TOP_FLOORPLAN_SLICE_LEF ?= $(SLICE_LEF)

.PHONY: check-floorplan-top check-floorplan-faults-top
check-floorplan-top: $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).odb
	@$(PYTHON) flow/check_floorplan.py --level top $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).def \
	  --settings flow/top/settings.tcl --limits signoff/pwp_top.limits.toml --lef $(FLOORPLAN_LEFS) $(TOP_FLOORPLAN_SLICE_LEF)

check-floorplan-faults-top: $(foreach level,$(SLICE_LAYOUTS),$($(level)_DIR)/global_place.odb $($(level)_DIR)/place.odb) \
  $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).odb
	@$(PYTHON) tests/floorplan_faults.py $(FLOORPLAN_FAULT_INPUTS) \
	  --top-def $(pwp_top_DIR)/$(TOP_FLOORPLAN_STAGE).def --top-settings flow/top/settings.tcl \
	  --top-lef $(TOP_FLOORPLAN_SLICE_LEF)
