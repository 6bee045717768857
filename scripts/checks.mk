# PROJECT CHECKS
CHECKS := scan_shift four_state hold_buffers slvt_share clock_tree utilization east_spread
CHECKS_DIR := $(BUILD)/checks
CHECK_OUT_DIR ?= $(BUILD)/flow
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_TIMER := openroad -no_init -no_splash -exit
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	macros/dual_clock_ram_128x64.lef $(CHECK_KIT)/lef/fakeram_256x64.lef

-include tools/simulate.mk
SIMULATE_RTL ?= echo "ERROR no simulator command, which tools/simulate.mk gives"; false
SIMULATE_NETLIST ?= $(SIMULATE_RTL)

# INPUTS
# Each check reads the latest stage that exists: the final netlist and the routed layout once the
# flow writes them, the tree stage's layout before routing, and the placed layout before that.
# What synthesis and the flow write is read as it stands and never rebuilt from here.
FINAL_NETLIST ?= $(CHECK_OUT_DIR)/final.v
PLACED_NETLIST := $(CHECKS_DIR)/netlists/place_detail.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CHAIN_LIST ?= $(CHECK_OUT_DIR)/scan_chains.txt
SLVT_NETLIST ?= $(SCAN_NETLIST)
CHECK_LAYOUT ?= $(basename $(firstword $(wildcard $(addprefix $(CHECK_OUT_DIR)/,final.def route.def cts.def)) \
	$(CHECK_OUT_DIR)/place_detail.def))
UTILIZATION_NETLIST ?= $(BUILD)/synth/$(TOP).synth.v
UTILIZATION_FLOORPLAN ?= $(CHECK_OUT_DIR)/floorplan.def
OWN_INPUTS = $(filter $(CHECKS_DIR)/netlists/%,$(1))
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_SWAP ?=
FOUR_STATE_FILES = $(if $(FOUR_STATE_SWAP),$(patsubst $(word 1,$(subst :, ,$(FOUR_STATE_SWAP))),$(word 2,$(subst :, ,$(FOUR_STATE_SWAP))),$(FOUR_STATE_RTL)),$(FOUR_STATE_RTL))

CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift capture
TIMING_DIR := $(CHECKS_DIR)/timing/$(notdir $(CHECK_LAYOUT))
KIT_RAM_MODEL := $(CHECK_KIT)/verilog/fakeram_256x64.v

# Run a check's command and keep its report. It passes on a zero exit with as many PASS lines as
# runs asked for, and no FAIL or ERROR line.
define judge
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; grep -v 'warning' $(CHECKS_DIR)/$(1).log | tail -n 40; \
	  passes=$$(grep -c '^PASS $(1):' $(CHECKS_DIR)/$(1).log); \
	  if [ $$status -eq 0 ] && [ $$passes -eq $(or $(3),1) ] && ! grep -q '^\(FAIL\|ERROR\)' $(CHECKS_DIR)/$(1).log; then exit 0; fi; \
	  grep -q '^FAIL $(1):' $(CHECKS_DIR)/$(1).log || echo "FAIL $(1): the check did not finish, see $(CHECKS_DIR)/$(1).log"; exit 1
endef

.PHONY: checks $(CHECKS)
checks:
	@failed=0; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# NETLISTS AND CELL MODELS
# The netlist of any stage is written from its layout.
$(CHECKS_DIR)/netlists/%.v: $(CHECK_OUT_DIR)/%.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@.part $(CHECK_TIMER) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 5 $(@:.v=.log); exit 1; }
	mv $@.part $@

$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 $< $(CHECK_KIT)/verilog/stdcell $@

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan_shift

scan_shift: $(call OWN_INPUTS,$(SCAN_NETLIST)) $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_DIR)/chains.hex \
	  || { echo "FAIL scan_shift: the chains in $(SCAN_NETLIST) do not trace as listed"; exit 1; }
	@printf '%s\n' $(abspath scripts/scan_shift_tb.v $(SCAN_NETLIST) $(CHECKS_DIR)/cells.v \
	  macros/dual_clock_ram_128x64.v) $(KIT_RAM_MODEL) > $(SCAN_DIR)/files.f
	$(call judge,scan_shift,$(call SIMULATE_NETLIST,$(SCAN_DIR)/files.f,scan_shift_tb,+chains=$(SCAN_DIR)/chains.hex))

# FOUR-STATE RESET
# Once with every input still, and once with the PCS marking slots and the ToD running.
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state

four_state: $(CHECKS_DIR)/cells.v
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(abspath scripts/four_state_tb.v $(FOUR_STATE_FILES) macros/dual_clock_ram_128x64.v \
	  $(CHECKS_DIR)/cells.v) $(KIT_RAM_MODEL) > $(FOUR_STATE_DIR)/files.f
	$(call judge,four_state,$(call SIMULATE_RTL,$(FOUR_STATE_DIR)/files.f,four_state_tb,) \
	  && $(call SIMULATE_RTL,$(FOUR_STATE_DIR)/files.f,four_state_tb,+line),2)

# LAYOUT TIMING
# One extraction serves every corner. Each corner and mode is timed in a session of its own.
$(TIMING_DIR)/parasitics.spef: $(CHECK_LAYOUT).def scripts/parasitics.tcl scripts/layout_timing.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_SPEF=$@.part $(CHECK_TIMER) scripts/parasitics.tcl > $(@D)/parasitics.log 2>&1 \
	  || { tail -n 5 $(@D)/parasitics.log; exit 1; }
	mv $@.part $@

$(TIMING_DIR)/clocks_%.txt: $(TIMING_DIR)/parasitics.spef scripts/clock_arrivals.tcl scripts/layout_timing.tcl constraints/func.sdc
	CHECK_DEF=$(CHECK_LAYOUT).def CHECK_SPEF=$< CHECK_CORNER=$* CHECK_OUT=$@.part \
	  $(CHECK_TIMER) scripts/clock_arrivals.tcl > $(@:.txt=.log) 2>&1 || { grep -i -m 5 '^error' $(@:.txt=.log); exit 1; }
	mv $@.part $@

$(TIMING_DIR)/holds_%.txt: $(TIMING_DIR)/parasitics.spef scripts/hold_buffers.tcl scripts/layout_timing.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
	CHECK_DEF=$(CHECK_LAYOUT).def CHECK_SPEF=$< CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_OUT=$@.part $(CHECK_TIMER) scripts/hold_buffers.tcl > $(@:.txt=.log) 2>&1 || { grep -i -m 5 '^error' $(@:.txt=.log); exit 1; }
	mv $@.part $@

# A release may hold its hold cells to a bound below the specification's 8%.
HOLD_LIMIT_PCT ?=

hold_buffers: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(TIMING_DIR)/holds_$(corner)_$(mode).txt))
	$(call judge,hold_buffers,python3 scripts/hold_buffers.py $(SPARES_USED_OPTION) $(if $(HOLD_LIMIT_PCT),--limit $(HOLD_LIMIT_PCT)) \
	  $(TIMING_DIR) $(CHECKS_DIR)/hold_buffers.table)

clock_tree: $(foreach corner,$(CHECK_CORNERS),$(TIMING_DIR)/clocks_$(corner).txt)
	$(call judge,clock_tree,python3 scripts/clock_tree.py $(TIMING_DIR))

east_spread: $(foreach corner,$(CHECK_CORNERS),$(TIMING_DIR)/clocks_$(corner).txt)
	$(call judge,east_spread,python3 scripts/east_spread.py $(TIMING_DIR))

# SPARE CELLS
# SPARES_USED names the spares that a fix has taken, one a line, with the word delay after a
# buffer or delay cell used as a hold delay. The hold tally reads the same list.
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--used $(SPARES_USED))

.PHONY: spares
spares:
	$(call judge,spares,python3 scripts/check_spares.py $(SPARES_USED_OPTION) $(CHECK_LAYOUT).def $(SCAN_CHAIN_LIST) \
	  $(CHECK_LEFS))

# NETLIST AND FLOORPLAN FIGURES
slvt_share: $(call OWN_INPUTS,$(SLVT_NETLIST))
	$(call judge,slvt_share,python3 scripts/slvt_share.py $(SLVT_NETLIST))

utilization:
	$(call judge,utilization,python3 scripts/utilization.py $(UTILIZATION_NETLIST) $(UTILIZATION_FLOORPLAN) $(CHECK_LEFS))

# BAD INPUTS
# Each check runs once on a copy of its input with a planted defect, and must give its own FAIL
# verdict there. A check that passes or cannot run on its bad input is reported.
FAULTS_DIR := $(CHECKS_DIR)/faults
# The planted east port stands in for the RTL list's own copy, which is the patched one in
# release 1.1's and 2.0's checks.
FAULT_EAST_PORT := $(filter %rtl/east_port.v,$(FOUR_STATE_RTL))
FAULT_RUNS := scan_shift:SCAN_NETLIST=$(FAULTS_DIR)/scan_enable_low.v \
	four_state:FOUR_STATE_SWAP=$(FAULT_EAST_PORT):$(FAULTS_DIR)/east_port.v \
	hold_buffers:CHECK_LAYOUT=$(FAULTS_DIR)/buffers_as_hold \
	slvt_share:SLVT_NETLIST=$(FAULTS_DIR)/all_slvt.v \
	clock_tree:CHECK_LAYOUT=$(FAULTS_DIR)/east_clock_from_port \
	utilization:UTILIZATION_FLOORPLAN=$(FAULTS_DIR)/half_die.def \
	east_spread:CHECK_LAYOUT=$(FAULTS_DIR)/east_clock_from_port
FAULT_INPUTS := $(addprefix $(FAULTS_DIR)/,scan_enable_low.v east_port.v buffers_as_hold.def all_slvt.v \
	east_clock_from_port.def half_die.def)

# The bad inputs are written from the real ones before the runs, never inside a run that reads them.
ifndef IN_FAULT_RUN
$(FAULTS_DIR)/scan_enable_low.v: $(call OWN_INPUTS,$(SCAN_NETLIST)) scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py scan_enable_low $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $@

$(FAULTS_DIR)/east_port.v: $(FAULT_EAST_PORT) scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py east_port_unreset $< $@

$(FAULTS_DIR)/all_slvt.v: $(call OWN_INPUTS,$(SLVT_NETLIST)) scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py all_slvt $(SLVT_NETLIST) $@

$(FAULTS_DIR)/half_die.def: $(UTILIZATION_FLOORPLAN) scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py half_die $< $@

$(FAULTS_DIR)/buffers_as_hold.def: $(CHECK_LAYOUT).def scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py buffers_as_hold $< $@

$(FAULTS_DIR)/east_clock_from_port.def: $(CHECK_LAYOUT).def scripts/plant_fault.py
	@mkdir -p $(@D)
	python3 scripts/plant_fault.py east_clock_from_port $< $@
endif

.PHONY: checks-faults
checks-faults: $(FAULT_INPUTS)
	@caught=0; missed=0; for run in $(FAULT_RUNS); do \
	  check=$${run%%:*}; setting=$${run#*:}; log=$(FAULTS_DIR)/$$check.log; \
	  $(MAKE) --no-print-directory $$check $$setting IN_FAULT_RUN=1 > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FIGURE' $$log && grep -q "^FAIL $$check:" $$log \
	    && ! grep -q "^FAIL $$check: the check did not finish" $$log; then \
	    caught=$$((caught + 1)); echo "caught  $$check: $$(grep -m 1 "^FAIL $$check:" $$log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED  $$check with $$setting, see $$log"; \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# Each spare fault is planted in a copy of the layout and must add its own failure to what the
# check says of the layout itself. The used spare cases add a spare to the given list and break
# one rule of its wiring.
.PHONY: spares-faults
spares-faults:
	MAKE="$(MAKE)" bash scripts/spare_faults.sh $(CHECK_LAYOUT).def $(FAULTS_DIR)/spares $(SPARES_USED)

# Release 2.0's layout carries spare cells, so its checks add the spare check to the list that
# release 1.0 and 1.1 run.
R2_CHECKS := $(CHECKS) spares

# SPARE MAP
# Written from release 2.0's routed layout, for the run named in SPARE_MAP_RUN (r19, say). A later
# release's map marks the spares on its used list and goes to a file of its own.
SPARE_MAP_LAYOUT ?= $(BUILD)/r2/flow/final.def
SPARE_MAP_RUN ?=
SPARE_MAP_RELEASE ?= 2.0
SPARE_MAP_USED ?=
SPARE_MAP_OUT ?= doc/spare_map$(if $(filter-out 2.0,$(SPARE_MAP_RELEASE)),_r$(subst .,,$(SPARE_MAP_RELEASE))).rst

.PHONY: spare-map
spare-map:
	@test -n "$(SPARE_MAP_RUN)" || { echo "ERROR name the run that wrote $(SPARE_MAP_LAYOUT) in SPARE_MAP_RUN"; exit 1; }
	python3 scripts/spare_map.py --release $(SPARE_MAP_RELEASE) $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) \
	  $(SPARE_MAP_LAYOUT) $(SPARE_MAP_RUN) $(SPARE_MAP_OUT) $(CHECK_LEFS)
