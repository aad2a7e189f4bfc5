# Project checks beside sign-off

SIMULATOR ?= poppy
CHECKS_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON ?= timeout $(CHECK_TIMEOUT) $(VIEWER) -python -exit -no_splash
CHECK_CASES ?= tests/cases/check_faults.tsv
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
# Kit cells that the RTL instantiates behind its wrappers: the clock gate, and the reset bypass's inverter and AO22
SEQ_MODEL ?= $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
MACRO_MODEL ?= tb/fakeregfile_64x64.sv

# The checks read the databases as they stand and fail on a missing one; build the levels first
ROUTED_SLICE_DEF ?= $(pwp_slice_DIR)/final.def
ROUTED_TOP_DEF ?= $(pwp_top_DIR)/final.def
SLICE_NETLIST ?= $(pwp_slice_DIR)/final.v
SLICE_SPEF ?= $(pwp_slice_DIR)/final.spef
SLICE_CHAINS ?= $(pwp_slice_DIR)/scan_chains.txt
ROUTED_EAST_SLICE_DEF ?= $(pwp_slice_east_DIR)/final.def
EAST_SLICE_NETLIST ?= $(pwp_slice_east_DIR)/final.v
EAST_SLICE_SPEF ?= $(pwp_slice_east_DIR)/final.spef
EAST_SLICE_SETTINGS ?= flow/slice/settings.tcl
EAST_SLICE_CHAINS ?= $(pwp_slice_east_DIR)/scan_chains.txt
TOP_NETLIST ?= $(pwp_top_DIR)/final.v
TOP_CHAINS ?= $(pwp_top_DIR)/scan_chains.txt
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF) $(EAST_SLICE_LEF)
SLICE_LEVEL = --level slice $(ROUTED_SLICE_DEF) flow/slice/settings.tcl
EAST_SLICE_LEVEL = --level slice_east $(ROUTED_EAST_SLICE_DEF) $(EAST_SLICE_SETTINGS)
TOP_LEVEL = --level top $(ROUTED_TOP_DEF) flow/top/settings.tcl

# Netlists and parasitics for flat timing: each level's final netlist and per-corner parasitics from its sign-off
# run, or for the top an estimate from the global routes of an earlier stage's database
FLAT_TOP_STAGE ?= final
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_SIGNOFF_TOP ?= $(BUILD)/signoff/pwp_top
FLAT_SIGNOFF_SLICE ?= $(BUILD)/signoff/pwp_slice
FLAT_SIGNOFF_EAST_SLICE ?= $(BUILD)/signoff/pwp_slice_east
FLAT_ESTIMATE ?= $(if $(filter final,$(FLAT_TOP_STAGE)),,1)
ifeq ($(FLAT_ESTIMATE),1)
FLAT_TOP_NETLIST ?= $(pwp_top_DIR)/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF)
FLAT_SLICE_NETLIST ?= $(SLICE_NETLIST)
FLAT_SLICE_SPEF_SS ?= $(SLICE_SPEF)
FLAT_SLICE_SPEF_FF ?= $(SLICE_SPEF)
FLAT_EAST_SLICE_NETLIST ?= $(EAST_SLICE_NETLIST)
FLAT_EAST_SLICE_SPEF_SS ?= $(EAST_SLICE_SPEF)
FLAT_EAST_SLICE_SPEF_FF ?= $(EAST_SLICE_SPEF)
else
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_SIGNOFF_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_SIGNOFF_TOP)/parasitics/FF.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF_SLICE)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SIGNOFF_SLICE)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SIGNOFF_SLICE)/parasitics/FF.spef
FLAT_EAST_SLICE_NETLIST ?= $(FLAT_SIGNOFF_EAST_SLICE)/layout/final.v
FLAT_EAST_SLICE_SPEF_SS ?= $(FLAT_SIGNOFF_EAST_SLICE)/parasitics/SS.spef
FLAT_EAST_SLICE_SPEF_FF ?= $(FLAT_SIGNOFF_EAST_SLICE)/parasitics/FF.spef
endif
FLAT_SLICES := u_slice4 u_slice5 u_slice6 u_slice7
FLAT_EAST_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# Four-state simulation of the RTL, and of the synthesized netlists
FOUR_STATE_RTL = rtl/pwp_pkg.sv $(filter-out rtl/pwp_pkg.sv,$(wildcard rtl/*.sv))
FOUR_STATE_OPTIONS = --top pwp_xcheck_tb -nospecify --threads $(THREADS)

.PHONY: checks checks-faults check-rules check-targets check-flat-timing check-four-state check-four-state-netlist \
  check-scan-shift check-cell-models
checks: check-rules check-targets check-flat-timing check-four-state check-scan-shift check-narrow-sustained \
  check-horizontal-sustained check-narrow-sustained-16 check-horizontal-sustained-16

# Manufacturability rules on the three routed levels
check-rules:
	@echo "rules: $(ROUTED_SLICE_DEF), $(ROUTED_EAST_SLICE_DEF) and $(ROUTED_TOP_DEF)"
	@$(CHECK_PYTHON) checks/rules.py $(SLICE_LEVEL) $(EAST_SLICE_LEVEL) $(TOP_LEVEL) --lef $(CHECK_LEFS) \
	  --report $(CHECKS_DIR)/rules.rpt

# Utilization, channels and SLVT share from the routed levels
check-targets:
	@echo "targets: $(ROUTED_SLICE_DEF), $(ROUTED_EAST_SLICE_DEF) and $(ROUTED_TOP_DEF)"
	@$(CHECK_PYTHON) checks/targets.py layout $(SLICE_LEVEL) $(EAST_SLICE_LEVEL) $(TOP_LEVEL) --lef $(CHECK_LEFS) \
	  --report $(CHECKS_DIR)/targets.rpt

# One timing session a mode and corner: $(1) mode, $(2) corner, $(3) libraries, $(4) output, $(5) other northern slice
# parasitics, $(6) other constraints
define flat_session
	@echo "flat timing: $(1) at $(2)"
	@mkdir -p $(4)
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(4) FLAT_SLICES="$(FLAT_SLICES)" FLAT_MACROS=fakeregfile_64x64 \
	FLAT_EAST_SLICES="$(FLAT_EAST_SLICES)" FLAT_EAST_SLICE_NETLIST=$(FLAT_EAST_SLICE_NETLIST) \
	FLAT_EAST_SLICE_SPEF=$(FLAT_EAST_SLICE_SPEF_$(2)) \
	FLAT_LIBS="$(3)" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SDC=$(if $(6),$(6),constraints/pwp_top_$(1).sdc) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(if $(5),$(5),$(FLAT_SLICE_SPEF_$(2))) \
	timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(4)/session.log checks/flat_timing.tcl \
	  > /dev/null 2>&1; status=$$?; grep -h "^flat timing: setup\|^flat timing: annotation\|^flat timing: [0-9]* register\|^flat timing: done" \
	  $(4)/session.log; if [ $$status -ne 0 ]; then grep -h "Error\|ERROR\|no file" $(4)/session.log | tail -3; \
	  echo "flat timing: $(1) at $(2) did not finish (exit $$status)"; fi
endef

check-flat-timing:
	$(if $(filter 1,$(FLAT_ESTIMATE)),$(estimate_top_spef))
	@rm -rf $(FLAT_DIR)/func_SS $(FLAT_DIR)/func_FF $(FLAT_DIR)/shift_SS $(FLAT_DIR)/shift_FF
	@echo "flat timing: top $(FLAT_TOP_NETLIST) with $(FLAT_TOP_SPEF_SS) and $(FLAT_TOP_SPEF_FF)"
	@echo "flat timing: northern slices $(FLAT_SLICE_NETLIST) with $(FLAT_SLICE_SPEF_SS) and $(FLAT_SLICE_SPEF_FF)"
	@echo "flat timing: eastern slices $(FLAT_EAST_SLICE_NETLIST) with $(FLAT_EAST_SLICE_SPEF_SS) and $(FLAT_EAST_SLICE_SPEF_FF)"
	$(call flat_session,func,SS,$(SS_LIBS),$(FLAT_DIR)/func_SS)
	$(call flat_session,func,FF,$(FF_LIBS),$(FLAT_DIR)/func_FF)
	$(call flat_session,shift,SS,$(SS_LIBS),$(FLAT_DIR)/shift_SS)
	$(call flat_session,shift,FF,$(FF_LIBS),$(FLAT_DIR)/shift_FF)
	@$(PYTHON) checks/targets.py timing --flat $(FLAT_DIR) --report $(FLAT_DIR)/timing.rpt

# Hold at the output ports in flat timing, functional mode at FF: the flat check's own session, then the output
# ports' slack split into clock spread, on-chip variation and data path. FLAT_PROBE_PORT names a port; the worst
# output port by default.
FLAT_PROBE_DIR ?= $(CHECKS_DIR)/flat_hold
FLAT_PROBE_SDC ?= constraints/pwp_top_func.sdc
.PHONY: flat-hold-probe
flat-hold-probe:
	@mkdir -p $(FLAT_PROBE_DIR)
	@echo "flat hold probe: top $(FLAT_TOP_NETLIST) with $(FLAT_TOP_SPEF_FF), constraints $(FLAT_PROBE_SDC)"
	@FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(FLAT_PROBE_DIR) FLAT_SLICES="$(FLAT_SLICES)" FLAT_MACROS=fakeregfile_64x64 \
	FLAT_EAST_SLICES="$(FLAT_EAST_SLICES)" FLAT_EAST_SLICE_NETLIST=$(FLAT_EAST_SLICE_NETLIST) \
	FLAT_EAST_SLICE_SPEF=$(FLAT_EAST_SLICE_SPEF_FF) FLAT_LIBS="$(FF_LIBS)" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SDC=$(FLAT_PROBE_SDC) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FF) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_FF) $(if $(FLAT_PROBE_PORT),FLAT_PROBE_PORT='$(FLAT_PROBE_PORT)') \
	timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(FLAT_PROBE_DIR)/session.log \
	  checks/flat_hold_probe.tcl > /dev/null 2>&1; status=$$?; grep -h "^flat hold probe:" $(FLAT_PROBE_DIR)/session.log; \
	  if [ $$status -ne 0 ]; then grep -h "Error\|ERROR\|no file" $(FLAT_PROBE_DIR)/session.log | tail -3; \
	  echo "flat hold probe: did not finish (exit $$status)"; exit 1; fi

# Parasitics estimated from the global routes of an earlier top database, while the routed one is missing
define estimate_top_spef
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: estimating the top's parasitics from $(pwp_top_DIR)/$(FLAT_TOP_STAGE).odb"
	@ESTIMATE_LIBS="$(SS_LIBS) $(SLICE_LIB_SLOW) $(EAST_SLICE_LIB_SLOW)" ESTIMATE_DB=$(pwp_top_DIR)/$(FLAT_TOP_STAGE).odb \
	ESTIMATE_SPEF=$(FLAT_TOP_SPEF) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(FLAT_DIR)/estimate_$(FLAT_TOP_STAGE).log checks/estimate_spef.tcl > /dev/null 2>&1 \
	  || (tail -5 $(FLAT_DIR)/estimate_$(FLAT_TOP_STAGE).log; exit 1)
endef

# Kit cell models in every threshold flavor, as run-time copies
check-cell-models: $(CHECKS_DIR)/cells/cells.f
$(CHECKS_DIR)/cells/cells.f: checks/cell_models.py
	@$(PYTHON) checks/cell_models.py --models $(CELL_MODELS) --out $(@D)

# Four-state run of the RTL from the unknown state through both resets
check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state/rtl
	@echo "four-state: RTL of pwp_top from the unknown state"
	@cd $(CHECKS_DIR)/four_state/rtl && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim $(abspath $(SEQ_MODEL) $(MACRO_MODEL) $(FOUR_STATE_RTL)) \
	  $(abspath tb/pwp_xcheck_tb.sv) $(FOUR_STATE_OPTIONS) > sim.log 2>&1; status=$$?; \
	  grep -h "^xcheck\|ERROR\|FATAL" sim.log; grep -q "^xcheck: pass" sim.log && [ $$status -eq 0 ]

# The same on the synthesized netlists of the three levels with the kit's cell models
SLICE_SYNTH_NETLIST ?= $(pwp_slice_DIR)/synth/pwp_slice.v
EAST_SLICE_SYNTH_NETLIST ?= $(pwp_slice_east_DIR)/synth/pwp_slice_east.v
TOP_SYNTH_NETLIST ?= $(pwp_top_DIR)/synth/pwp_top.v

# The eastern netlist carries its own copy of pwp_slice, so rename that copy, or the simulator would keep only the
# last definition of pwp_slice for all eight slices
check-four-state-netlist: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(CHECKS_DIR)/four_state/netlist
	@echo "four-state: synthesized netlists of pwp_top, pwp_slice and pwp_slice_east from the unknown state"
	@$(PYTHON) checks/rename_module.py --netlist $(EAST_SLICE_SYNTH_NETLIST) --module pwp_slice \
	  --name pwp_slice_east_core --out $(CHECKS_DIR)/four_state/netlist/pwp_slice_east.v
	@cd $(CHECKS_DIR)/four_state/netlist && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(abspath $<) $(abspath $(MACRO_MODEL)) \
	  $(abspath $(SLICE_SYNTH_NETLIST)) pwp_slice_east.v $(abspath $(TOP_SYNTH_NETLIST) tb/pwp_xcheck_tb.sv) \
	  $(FOUR_STATE_OPTIONS) > sim.log 2>&1; status=$$?; \
	  grep -h "^xcheck\|ERROR\|FATAL\|error:\|declared twice" sim.log; \
	  grep -q "^xcheck: pass" sim.log && ! grep -q "declared twice" sim.log && [ $$status -eq 0 ]

# Shift a pattern through every chain of a level's final netlist: $(1) level, $(2) netlists, $(3) chain options,
# $(4) defines
define scan_shift
	@mkdir -p $(CHECKS_DIR)/scan/$(1)
	@echo "scan shift: $(1)"
	@$(PYTHON) checks/scan_chains.py --level $(1) $(3) --out $(CHECKS_DIR)/scan/$(1)
	@cd $(CHECKS_DIR)/scan/$(1) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(abspath $(CHECKS_DIR)/cells/cells.f) $(abspath $(MACRO_MODEL) $(2)) \
	  $(abspath tb/pwp_scan_tb.sv) +incdir+. $(4) --top pwp_scan_tb -nospecify --threads $(THREADS) > sim.log 2>&1; \
	  status=$$?; grep -h "^scan shift\|ERROR\|error:\|declared twice" sim.log | grep -v "cycles, "; \
	  grep -q "^scan shift: pass" sim.log && ! grep -q "declared twice" sim.log && [ $$status -eq 0 ]
endef

# The top links both slice netlists, and each slice chain takes its length from its instance's own layout
SCAN_SLICE_LAYOUTS = --slice pwp_slice $(SLICE_CHAINS) $(SLICE_NETLIST) \
  --slice pwp_slice_east $(EAST_SLICE_CHAINS) $(EAST_SLICE_NETLIST)

check-scan-shift: $(CHECKS_DIR)/cells/cells.f
	$(call scan_shift,slice,$(SLICE_NETLIST),--chains $(SLICE_CHAINS) --netlist $(SLICE_NETLIST),)
	$(call scan_shift,slice_east,$(EAST_SLICE_NETLIST),--chains $(EAST_SLICE_CHAINS) --netlist $(EAST_SLICE_NETLIST),\
	  +define+SCAN_SLICE_EAST)
	$(call scan_shift,top,$(SLICE_NETLIST) $(EAST_SLICE_NETLIST) $(TOP_NETLIST),--chains $(TOP_CHAINS) \
	  --netlist $(TOP_NETLIST) $(SCAN_SLICE_LAYOUTS),+define+SCAN_TOP)

# Fault runs: each damages one input as its case says, runs the check on it, and passes only when the check fails
# with the case's message
CHECK_FAULTS := $(shell grep -v '^\#' $(CHECK_CASES) 2>/dev/null | cut -f1)
CHECK_FAULTS_DIR ?= $(CHECKS_DIR)/faults
fault_check = $(shell grep '^$(1)	' $(CHECK_CASES) | cut -f2)

checks-faults: $(addprefix check-fault-,$(CHECK_FAULTS))

check-fault-%: $(CHECKS_DIR)/cells/cells.f
	@$(PYTHON) checks/faults.py prepare --cases $(CHECK_CASES) --case $* --out $(CHECK_FAULTS_DIR)/$* \
	  --slice-def $(ROUTED_SLICE_DEF) --top-def $(ROUTED_TOP_DEF) --slice-spef $(FLAT_SLICE_SPEF_SS) \
	  --slice-netlist $(SLICE_NETLIST) --slice-chains $(SLICE_CHAINS) --east-slice-netlist $(EAST_SLICE_NETLIST) \
	  --east-slice-chains $(EAST_SLICE_CHAINS) --lef $(CHECK_LEFS)
	$(call fault_run_$(call fault_check,$*),$(CHECK_FAULTS_DIR)/$*)
	@$(PYTHON) checks/faults.py judge --out $(CHECK_FAULTS_DIR)/$* --status $$(cat $(CHECK_FAULTS_DIR)/$*/status) \
	  --log $(CHECK_FAULTS_DIR)/$*/run.log $(CHECK_FAULTS_DIR)/$*/report.rpt

# Each check on the damaged input in folder $(1); the exit status is kept for the judgement
define fault_layout
	@input=$$(cat $(1)/input.txt); \
	case $$input in *top.def) level="--level top $$input flow/top/settings.tcl";; \
	  *) level="--level slice $$input flow/slice/settings.tcl";; esac; \
	$(CHECK_PYTHON) checks/$(2) $$level --lef $(CHECK_LEFS) --report $(1)/report.rpt > $(1)/run.log 2>&1; \
	echo $$? > $(1)/status; grep -v "^\[INFO\|^\[WARNING" $(1)/run.log | grep -v "^    VIOLATION" | head -40
endef

fault_run_rules = $(call fault_layout,$(1),rules.py)
fault_run_targets = $(call fault_layout,$(1),targets.py layout)

define fault_run_flat
	$(if $(filter 1,$(FLAT_ESTIMATE)),$(estimate_top_spef))
	$(call flat_session,func,SS,$(SS_LIBS),$(1)/func_SS,$$(grep -hs '\.spef$$' $(1)/input.txt || echo $(FLAT_SLICE_SPEF_SS)),$$(grep -hs '\.sdc$$' $(1)/input.txt || echo constraints/pwp_top_func.sdc))
	@$(PYTHON) checks/targets.py timing --flat $(1) --session func_SS --report $(1)/report.rpt > $(1)/run.log 2>&1; \
	echo $$? > $(1)/status; grep -h "^flat timing: no \|^Error" $(1)/func_SS/session.log >> $(1)/run.log; cat $(1)/run.log
endef

# A damaged slice netlist alone at its own level (scan), or in place of its layout's netlist at the top (scan_top);
# the chain lengths come from the undamaged files
define fault_run_scan
	@mkdir -p $(1)/run
	@damaged=$$(cat $(1)/input.txt); case $$damaged in \
	  *slice_east.v) level="slice_east --chains $(EAST_SLICE_CHAINS) --netlist $(EAST_SLICE_NETLIST)"; \
	    define=+define+SCAN_SLICE_EAST;; \
	  *) level="slice --chains $(SLICE_CHAINS) --netlist $(SLICE_NETLIST)"; define=;; esac; \
	$(PYTHON) checks/scan_chains.py --level $$level --out $(1)/run || exit 1; \
	cd $(1)/run && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(abspath $(CHECKS_DIR)/cells/cells.f) $(abspath $(MACRO_MODEL)) \
	  $$damaged $(abspath tb/pwp_scan_tb.sv) +incdir+. $$define --top pwp_scan_tb -nospecify --threads $(THREADS) \
	  > ../run.log 2>&1; echo $$? > ../status; grep -h "^scan shift\|ERROR\|error:" ../run.log | grep -v "cycles, " | head -12
endef

define fault_run_scan_top
	@mkdir -p $(1)/run
	@$(PYTHON) checks/scan_chains.py --level top --chains $(TOP_CHAINS) --netlist $(TOP_NETLIST) $(SCAN_SLICE_LAYOUTS) \
	  --out $(1)/run
	@damaged=$$(cat $(1)/input.txt); case $$damaged in \
	  *slice_east.v) netlists="$(abspath $(SLICE_NETLIST)) $$damaged";; \
	  *) netlists="$$damaged $(abspath $(EAST_SLICE_NETLIST))";; esac; \
	cd $(1)/run && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(abspath $(CHECKS_DIR)/cells/cells.f) \
	  $(abspath $(MACRO_MODEL)) $$netlists $(abspath $(TOP_NETLIST) tb/pwp_scan_tb.sv) +incdir+. +define+SCAN_TOP \
	  --top pwp_scan_tb -nospecify --threads $(THREADS) > ../run.log 2>&1; echo $$? > ../status; \
	  grep -h "^scan shift\|ERROR\|error:" ../run.log | grep -v "cycles, " | grep -v " 0 wrong$$" | head -24
endef

define fault_run_xcheck
	@mkdir -p $(1)/run
	@rtl=$$(cat $(1)/input.txt); cd $(1)/run && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim $(abspath $(SEQ_MODEL) $(MACRO_MODEL)) \
	  $$rtl/pwp_pkg.sv $$(ls $$rtl/*.sv | grep -v pwp_pkg.sv) $(abspath tb/pwp_xcheck_tb.sv) $(FOUR_STATE_OPTIONS) \
	  > ../run.log 2>&1; echo $$? > ../status; grep -h "^xcheck" ../run.log | head -20
endef

# Sustained narrow primitive with completions returning, held to two quads per cycle
NARROW_BENCH = tb/fakeregfile_64x64.sv tb/pwp_tb_pkg.sv tb/pwp_tb_raster.sv tb/pwp_tb_bank.sv tb/pwp_tb_shader.sv \
  tb/pwp_tb_axil.sv tb/pwp_tb_check.sv tb/pwp_tb.sv

# The top's testbench on the damaged copies of rtl/ and tb/, run from a folder that holds the generated cases; the run
# passes only with BENCH PASS and exit 0, because an assertion in the RTL that fails does not end the run or change
# the bench's verdict, and only the simulator's exit status reports it
define fault_run_bench
	@mkdir -p $(1)/run/tests && rm -rf $(1)/run/tests/cases && cp -r tests/cases $(1)/run/tests/cases
	@rtl=$$(cat $(1)/input.txt); copy=$$(dirname $$rtl); \
	  cd $(1)/run && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim $(abspath $(SEQ_MODEL)) $$rtl/pwp_pkg.sv \
	  $$(ls $$rtl/*.sv | grep -v pwp_pkg.sv) $$(for file in $(NARROW_BENCH); do echo $$copy/$$file; done) \
	  --top pwp_tb --threads $(THREADS) +period_ns=1.176 $$(cat ../plusargs.txt) > ../run.log 2>&1; simulator=$$?; \
	  grep -q "^BENCH PASS" ../run.log && [ $$simulator -eq 0 ]; echo $$? > ../status; \
	  grep -h "^ERROR\|^BENCH" ../run.log | head -12
endef

# Sustained rates over enough bins of 1024 quads for the slice queues to fill, at the package's queue depth and at
# 16, the bottom of its range. SUSTAINED_RTL_DIR runs them on another copy of the RTL.
SUSTAINED_BINS ?= 30
SUSTAINED_RTL_DIR ?= rtl
SUSTAINED_RTL = $(filter-out $(SUSTAINED_RTL_DIR)/pwp_pkg.sv,$(wildcard $(SUSTAINED_RTL_DIR)/*.sv))
SMALL_QUEUE_DEPTH = 16

.PHONY: check-narrow-sustained check-horizontal-sustained check-narrow-sustained-16 check-horizontal-sustained-16
check-narrow-sustained:
	$(call sustained_run,vertical,narrow,two-pixel-wide vertical,$(SUSTAINED_RTL_DIR)/pwp_pkg.sv)

check-horizontal-sustained:
	$(call sustained_run,horizontal,horizontal,two-pixel-tall horizontal,$(SUSTAINED_RTL_DIR)/pwp_pkg.sv)

check-narrow-sustained-16:
	$(call small_queue_package,narrow_16)
	$(call sustained_run,vertical,narrow_16,two-pixel-wide vertical,$(CHECKS_DIR)/narrow_16/pwp_pkg.sv)

check-horizontal-sustained-16:
	$(call small_queue_package,horizontal_16)
	$(call sustained_run,horizontal,horizontal_16,two-pixel-tall horizontal,$(CHECKS_DIR)/horizontal_16/pwp_pkg.sv)

# Copy of the package with the queue depth at 16 in folder $(1), and a failure when the copy does not set it
define small_queue_package
	@mkdir -p $(CHECKS_DIR)/$(1)
	@sed 's/QUAD_QUEUE_DEPTH = [0-9]*;/QUAD_QUEUE_DEPTH = $(SMALL_QUEUE_DEPTH);/' $(SUSTAINED_RTL_DIR)/pwp_pkg.sv \
	  > $(CHECKS_DIR)/$(1)/pwp_pkg.sv
	@grep -q "QUAD_QUEUE_DEPTH = $(SMALL_QUEUE_DEPTH);" $(CHECKS_DIR)/$(1)/pwp_pkg.sv \
	  || (echo "$(1): no QUAD_QUEUE_DEPTH setting in $(SUSTAINED_RTL_DIR)/pwp_pkg.sv"; exit 1)
endef

# Sustained rate of one primitive with completions returning: $(1) the goal's plusarg value, $(2) the folder, $(3) the
# primitive, $(4) the package
define sustained_run
	@mkdir -p $(CHECKS_DIR)/$(2)
	@echo "$(2): sustained rate of a $(3) primitive with completions returning over $(SUSTAINED_BINS) bins," \
	  "$$(grep -o 'QUAD_QUEUE_DEPTH = [0-9]*' $(4)), RTL in $(SUSTAINED_RTL_DIR)"
	@cd $(CHECKS_DIR)/$(2) && timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim $(abspath $(SEQ_MODEL) $(4) $(SUSTAINED_RTL) $(NARROW_BENCH)) \
	  --top pwp_tb --threads $(THREADS) +test=narrow +sustained_goal=$(1) +sustained_bins=$(SUSTAINED_BINS) \
	  +period_ns=1.176 > sim.log 2>&1; status=$$?; \
	  grep -h "^narrow\|^horizontal\|ERROR\|BENCH" sim.log; grep -q "^BENCH PASS" sim.log && [ $$status -eq 0 ]
endef

# Hold buffers of each routed level by path class, from its final database and parasitics at SS; a report with no
# bar. The second session classes, in the shift mode, the buffers that the functional mode does not time.
HOLD_CENSUS_DIR ?= $(CHECKS_DIR)/hold
define hold_census
	@mkdir -p $(HOLD_CENSUS_DIR)
	@echo "hold census: $(1)"
	@LEVEL=$(1) MODE=func CORNER=SS LIB_FILES="$(4)" ODB=$(2)/final.odb SPEF=$(2)/final.spef SDC_FILE=$(3) \
	  REPORT=$(HOLD_CENSUS_DIR)/$(1)_func.rpt timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(HOLD_CENSUS_DIR)/$(1)_func.log checks/hold_census.tcl > /dev/null 2>&1 \
	  || (grep -h "Error\|ERROR" $(HOLD_CENSUS_DIR)/$(1)_func.log | tail -5; exit 1)
	@LEVEL=$(1) MODE=shift CORNER=SS LIB_FILES="$(4)" ODB=$(2)/final.odb SPEF=$(2)/final.spef \
	  SDC_FILE=$(subst _func.sdc,_shift.sdc,$(3)) FUNC_ROWS=$(HOLD_CENSUS_DIR)/$(1)_func.rpt.tsv \
	  REPORT=$(HOLD_CENSUS_DIR)/$(1).rpt timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(HOLD_CENSUS_DIR)/$(1).log checks/hold_census.tcl > /dev/null 2>&1 \
	  || (grep -h "Error\|ERROR" $(HOLD_CENSUS_DIR)/$(1).log | tail -5; exit 1)
	@cat $(HOLD_CENSUS_DIR)/$(1).rpt
endef

.PHONY: hold-census
hold-census:
	$(call hold_census,pwp_slice,$(pwp_slice_DIR),$(pwp_slice_SDC),$(SS_LIBS))
	$(call hold_census,pwp_slice_east,$(pwp_slice_east_DIR),$(pwp_slice_east_SDC),$(SS_LIBS))
	$(call hold_census,pwp_top,$(pwp_top_DIR),$(pwp_top_SDC),$(SS_LIBS) $(TOP_SLICE_LIBS_SLOW))

# Hold repair probe: the top's clock-tree stage replayed on its placed database, with the hold paths into
# PROBE_PIN reported in every scene before and after each repair (PROBE_ONE_PASS=1 repairs hold as release 1.1 did)
PROBE_DIR ?= $(CHECKS_DIR)/hold_repair_probe
PROBE_PIN ?= u_input.quad1_reg[25]$$_DFFE_PP_/D
PROBE_ONE_PASS ?= 0
.PHONY: hold-repair-probe
hold-repair-probe:
	@mkdir -p $(PROBE_DIR)
	@echo "hold repair probe: $(PROBE_PIN) on $(pwp_top_DIR)/place.odb into $(PROBE_DIR)"
	@LEVEL=pwp_top STAGE=cts RESULTS=$(PROBE_DIR) INPUT=$(pwp_top_DIR)/place.odb SDC_FILE=$(pwp_top_SDC) \
	  SHIFT_SDC_FILE=$(pwp_top_SHIFT_SDC) FLOW_DIR=$(pwp_top_FLOW) PROBE_PIN='$(PROBE_PIN)' PROBE_ONE_PASS=$(PROBE_ONE_PASS) \
	  LIB_FILES="$(SS_LIBS) $(TOP_SLICE_LIBS_SLOW)" FAST_LIB_FILES="$(FF_LIBS) $(TOP_SLICE_LIBS_FAST)" \
	  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
	  EAST_SLICE_LIB_SLOW=$(EAST_SLICE_LIB_SLOW) EAST_SLICE_LIB_FAST=$(EAST_SLICE_LIB_FAST) \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(TOP_SLICE_LEFS)" \
	  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(PROBE_DIR)/probe.log checks/hold_repair_probe.tcl > /dev/null 2>&1 \
	  || (grep -h "Error\|ERROR" $(PROBE_DIR)/probe.log | tail -5; exit 1)
	@grep -h "^hold repair probe:" $(PROBE_DIR)/probe.log

# Sign-off path probe: the hold and setup paths between two pins on a sign-off run's own timing inputs, read by the
# open timer (SIGNOFF_STA names the run's sta.tcl, for example build/signoff/pwp_top/timing/func/FF/sta.tcl)
SIGNOFF_STA ?= $(BUILD)/signoff/pwp_top/timing/func/FF/sta.tcl
PROBE_SDC ?= $(pwp_top_SDC)
PROBE_FROM ?= rast_quad1[25]
.PHONY: signoff-path-probe
signoff-path-probe:
	@mkdir -p $(PROBE_DIR)
	@SIGNOFF_STA=$(SIGNOFF_STA) SDC_FILE=$(PROBE_SDC) PROBE_FROM='$(PROBE_FROM)' PROBE_TO='$(PROBE_PIN)' \
	  timeout $(CHECK_TIMEOUT) $(VIEWER) -no_splash -no_init -threads $(THREADS) -exit checks/signoff_path_probe.tcl \
	  > $(PROBE_DIR)/signoff_path.log 2>&1; status=$$?; grep -v "STA-1212" $(PROBE_DIR)/signoff_path.log; exit $$status
