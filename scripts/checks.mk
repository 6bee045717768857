# PROJECT CHECKS
CHECKS := scan_shift four_state slvt_share utilization
CHECKS_DIR := $(BUILD)/checks
CHECK_OUT_DIR ?= $(BUILD)/flow
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_TIMER := openroad -no_init -no_splash -exit
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	macros/dual_clock_ram_128x64.lef $(CHECK_KIT)/lef/fakeram_256x64.lef

-include tools/simulate.mk
SIMULATE_RTL ?= iverilog -g2005 -o $(CHECKS_DIR)/$(2).vvp -c $(1) -s $(2) && vvp -n $(CHECKS_DIR)/$(2).vvp $(3)
SIMULATE_NETLIST ?= $(SIMULATE_RTL)

# INPUTS
# Each check reads the latest stage that exists: the final netlist and the routed layout once the
# flow writes them, the tree stage's layout before routing, and the placed layout before that.
# What synthesis and the flow write is read as it stands and never rebuilt from here.
FINAL_NETLIST ?= $(CHECK_OUT_DIR)/final.v
PLACED_NETLIST := $(CHECKS_DIR)/place_detail.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CHAIN_LIST ?= $(CHECK_OUT_DIR)/scan_chains.txt
SLVT_NETLIST ?= $(SCAN_NETLIST)
UTILIZATION_NETLIST ?= $(BUILD)/synth/$(TOP).synth.v
UTILIZATION_FLOORPLAN ?= $(CHECK_OUT_DIR)/floorplan.def
OWN_INPUTS = $(filter $(PLACED_NETLIST),$(1))
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
$(PLACED_NETLIST): $(CHECK_OUT_DIR)/place_detail.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@.part $(CHECK_TIMER) scripts/write_netlist.tcl > $(CHECKS_DIR)/place_detail.netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/place_detail.netlist.log; exit 1; }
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
	@printf '%s\n' $(abspath scripts/four_state_tb.v $(FOUR_STATE_RTL) macros/dual_clock_ram_128x64.v \
	  $(CHECKS_DIR)/cells.v) $(KIT_RAM_MODEL) > $(FOUR_STATE_DIR)/files.f
	$(call judge,four_state,$(call SIMULATE_RTL,$(FOUR_STATE_DIR)/files.f,four_state_tb,) \
	  && $(call SIMULATE_RTL,$(FOUR_STATE_DIR)/files.f,four_state_tb,+line),2)

# NETLIST AND FLOORPLAN FIGURES
slvt_share: $(call OWN_INPUTS,$(SLVT_NETLIST))
	$(call judge,slvt_share,python3 scripts/slvt_share.py $(SLVT_NETLIST))

utilization:
	$(call judge,utilization,python3 scripts/utilization.py $(UTILIZATION_NETLIST) $(UTILIZATION_FLOORPLAN) $(CHECK_LEFS))
