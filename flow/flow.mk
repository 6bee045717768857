# LAYOUT FLOW
FLOW_OUT ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).synth.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_CAPTURE_SDC ?= constraints/capture.sdc
FLOW_MACRO_LEFS ?= macros/dual_clock_ram_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
FLOW_MACRO_LIBS ?= macros/dual_clock_ram_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FLOW_EXTRA_VTS ?=
FLOW_DIE ?=
FLOW_SPARES ?= 0
# A release held to an earlier release's die and core names that release's outline record.
FLOW_FROZEN_OUTLINE ?=
FLOW_PICTURE_RUN ?= openroad -no_init -no_splash -exit

-include tools/layout.mk
FLOW_RUN ?= openroad -no_init -no_splash -exit

export FLOW_OUT FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_CAPTURE_SDC FLOW_MACRO_LEFS FLOW_MACRO_LIBS FLOW_EXTRA_VTS \
  FLOW_DIE FLOW_SPARES

# A base with spares places them after global placement, before the chains are stitched.
FLOW_STAGES := floorplan pins macros pdn scan_swap place_global $(if $(filter 1,$(FLOW_SPARES)),spares) \
  scan_stitch place_detail cts route final
FLOW_LIBRARY_INPUTS := $(FLOW_NETLIST) $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS) flow/setup.tcl

# A release may run its own script for a stage, named by FLOW_SCRIPT_<stage>.
flow_script = $(or $(FLOW_SCRIPT_$(1)),flow/$(1).tcl)

# CONTENT STAMPS
# A stage's stamp is rewritten only when the sums of its inputs or settings change, so editing a
# file back, or touching it, does not rerun the stage. The inputs are brought up to date first,
# the netlist by synthesis among them. The sums leave out the files' paths, so that a build
# folder named otherwise keeps its stamps.
define flow_stamp
$(FLOW_OUT)/inputs/$(1).sum: FORCE | $(2)
	@mkdir -p $$(@D)
	@{ for file in $(2); do sha256sum < $$$$file; done; echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Every stage sources the setup and the layout tool's hooks, and reads the netlist and the
# memories' views for its libraries.
FLOW_COMMON_INPUTS := $(FLOW_LIBRARY_INPUTS) $(FLOW_HOOKS)
FLOW_MODE_SDCS := $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_CAPTURE_SDC)

$(eval $(call flow_stamp,floorplan,$(FLOW_COMMON_INPUTS) $(call flow_script,floorplan),$(FLOW_EXTRA_VTS) $(FLOW_DIE)))
$(eval $(call flow_stamp,pins,$(FLOW_COMMON_INPUTS) $(call flow_script,pins),))
$(eval $(call flow_stamp,macros,$(FLOW_COMMON_INPUTS) $(call flow_script,macros) scripts/flow_checks.tcl,))
$(eval $(call flow_stamp,pdn,$(FLOW_COMMON_INPUTS) $(call flow_script,pdn) scripts/flow_checks.tcl,))
$(eval $(call flow_stamp,scan_swap,$(FLOW_COMMON_INPUTS) $(call flow_script,scan_swap),))
$(eval $(call flow_stamp,place_global,$(FLOW_COMMON_INPUTS) $(call flow_script,place_global) scripts/flow_checks.tcl $(FLOW_SDC),))
$(eval $(call flow_stamp,spares,$(FLOW_COMMON_INPUTS) $(call flow_script,spares),))
$(eval $(call flow_stamp,scan_stitch,$(FLOW_COMMON_INPUTS) $(call flow_script,scan_stitch),$(FLOW_SPARES)))
$(eval $(call flow_stamp,place_detail,$(FLOW_COMMON_INPUTS) $(call flow_script,place_detail) flow/picture.tcl scripts/flow_checks.tcl $(FLOW_SDC),))
$(eval $(call flow_stamp,cts,$(FLOW_COMMON_INPUTS) $(call flow_script,cts) scripts/flow_checks.tcl $(FLOW_MODE_SDCS),))
$(eval $(call flow_stamp,route,$(FLOW_COMMON_INPUTS) $(call flow_script,route) scripts/flow_checks.tcl $(FLOW_MODE_SDCS),))
$(eval $(call flow_stamp,final,$(FLOW_COMMON_INPUTS) $(call flow_script,final) scripts/flow_checks.tcl,))

# STAGES
# Each stage reads the checkpoint of the one before and writes its own database and DEF.
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/inputs/floorplan.sum
$(FLOW_OUT)/pins.odb: $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/inputs/pins.sum
$(FLOW_OUT)/macros.odb: $(FLOW_OUT)/pins.odb $(FLOW_OUT)/inputs/macros.sum
$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/macros.odb $(FLOW_OUT)/inputs/pdn.sum
$(FLOW_OUT)/scan_swap.odb: $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/inputs/scan_swap.sum
$(FLOW_OUT)/place_global.odb: $(FLOW_OUT)/scan_swap.odb $(FLOW_OUT)/inputs/place_global.sum
$(FLOW_OUT)/spares.odb: $(FLOW_OUT)/place_global.odb $(FLOW_OUT)/inputs/spares.sum
$(FLOW_OUT)/scan_stitch.odb: $(FLOW_OUT)/$(if $(filter 1,$(FLOW_SPARES)),spares,place_global).odb \
  $(FLOW_OUT)/inputs/scan_stitch.sum
$(FLOW_OUT)/place_detail.odb: $(FLOW_OUT)/scan_stitch.odb $(FLOW_OUT)/inputs/place_detail.sum
$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/place_detail.odb $(FLOW_OUT)/inputs/cts.sum
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/cts.odb $(FLOW_OUT)/inputs/route.sum
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/route.odb $(FLOW_OUT)/inputs/final.sum

# Files that a stage writes beside its database, for rules that read them.
$(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/scan_stitch.odb
	@test -f $@
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb
	@test -f $@

$(FLOW_OUT)/%.odb:
	@mkdir -p $(@D)
	$(FLOW_RUN) $(call flow_script,$*) 2>&1 | tee $(FLOW_OUT)/$*.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(FLOW_OUT)/placed.png: $(FLOW_OUT)/place_detail.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(FLOW_OUT)/picture.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

# ROUTED VIEWS
# The GDS takes the kit's drawn cells and the platform's layer map at run time. The memories
# have no drawn layout and stay as abstracts.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_MACRO_LEFS)
FLOW_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	GDS_DEF=$(FLOW_OUT)/final.def GDS_OUT=$@ GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS="$(FLOW_GDS_LEFS)" GDS_CELLS="$(FLOW_GDS_CELLS)" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(FLOW_OUT)/gds.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(FLOW_OUT)/routed.png: $(FLOW_OUT)/final.odb flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_RUN) flow/routed_picture.tcl 2>&1 | tee $(FLOW_OUT)/routed_picture.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(FLOW_OUT)/timing.figures: $(FLOW_OUT)/final.odb flow/timing.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_CAPTURE_SDC)
	$(FLOW_RUN) flow/timing.tcl 2>&1 | tee $(FLOW_OUT)/timing.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

.PHONY: $(FLOW_STAGES) place layout timing check_floorplan signoff-timing FORCE
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_OUT)/$(stage).odb))
place: $(FLOW_OUT)/placed.png
timing: $(FLOW_OUT)/timing.figures
layout: $(FLOW_OUT)/final.gds $(FLOW_OUT)/routed.png timing

# The routed layout's slack, electrical limits and clock trees, short of a whole sign-off run.
signoff-timing: $(FLOW_OUT)/final.odb
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks -j $(THREADS) --out $(BUILD)/signoff-timing

check_floorplan: $(FLOW_OUT)/place_detail.odb
	CHECK_DEF=$(FLOW_OUT)/placed.def CHECK_OUTLINE=$(FLOW_OUT)/outline.txt CHECK_FROZEN_OUTLINE=$(FLOW_FROZEN_OUTLINE) \
	  CHECK_EAST_ORDER=$(FLOW_OUT)/east_pin_order.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

FORCE:
