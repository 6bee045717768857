# HAND-OFF VIEWS

# LAYOUT TAKEN
# HANDOFF_LAYOUT_DIR names the folder of the layout handed off, which must hold its final.odb,
# final.def, final.v, final.gds and final.spef. Release 3.1's layout is taken unless another is
# named, HANDOFF_LAYOUT_DIR=$(R3_FLOW) takes release 3.0's, HANDOFF_LAYOUT_DIR=$(R21_FLOW) release 2.1's, HANDOFF_LAYOUT_DIR=$(R2_FLOW) release 2.0's, HANDOFF_LAYOUT_DIR=$(ECO_FLOW) release
# 1.1's and HANDOFF_LAYOUT_DIR=$(FLOW_OUT) release 1.0's. Each of these is brought up to date
# first, and the views are rewritten only where a file they come from changed. HANDOFF_AS_BUILT=1
# takes it as it stands, for a whole run copied in, whose sources make would otherwise find newer
# than its netlist. Any other folder is always taken as it stands. Files taken as they stand are
# named by their absolute paths, which no stage's rule matches.
HANDOFF_LAYOUT_DIR ?= $(R31_FLOW)
HANDOFF_FLOW_LAYOUT := $(if $(filter-out $(abspath $(FLOW_OUT)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1)
HANDOFF_ECO_LAYOUT := $(if $(filter-out $(abspath $(ECO_FLOW)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1)
HANDOFF_R2_LAYOUT := $(if $(HANDOFF_FLOW_LAYOUT),,$(if $(filter-out $(abspath $(R2_FLOW)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1))
HANDOFF_R21_LAYOUT := $(if $(HANDOFF_FLOW_LAYOUT),,$(if $(filter-out $(abspath $(R21_FLOW)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1))
HANDOFF_R3_LAYOUT := $(if $(HANDOFF_FLOW_LAYOUT),,$(if $(filter-out $(abspath $(R3_FLOW)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1))
HANDOFF_R31_LAYOUT := $(if $(HANDOFF_FLOW_LAYOUT),,$(if $(filter-out $(abspath $(R31_FLOW)),$(abspath $(HANDOFF_LAYOUT_DIR))),,1))
HANDOFF_KNOWN_LAYOUT := $(or $(if $(HANDOFF_FLOW_LAYOUT),$(FLOW_OUT)),$(if $(HANDOFF_ECO_LAYOUT),$(ECO_FLOW)),\
  $(if $(HANDOFF_R2_LAYOUT),$(R2_FLOW)),$(if $(HANDOFF_R21_LAYOUT),$(R21_FLOW)),$(if $(HANDOFF_R3_LAYOUT),$(R3_FLOW)),\
  $(if $(HANDOFF_R31_LAYOUT),$(R31_FLOW)))
HANDOFF_BUILT_LAYOUT := $(if $(HANDOFF_AS_BUILT),,$(HANDOFF_KNOWN_LAYOUT))
HANDOFF_LAYOUT := $(or $(HANDOFF_BUILT_LAYOUT),$(abspath $(HANDOFF_LAYOUT_DIR)))
HANDOFF_OUT ?= $(if $(HANDOFF_FLOW_LAYOUT),$(BUILD)/handoff,$(HANDOFF_LAYOUT_DIR)/handoff)
HANDOFF_CHECKS_DIR ?= $(if $(HANDOFF_FLOW_LAYOUT),$(CHECKS_DIR),$(HANDOFF_OUT)/checks)
HANDOFF_MASK_REFERENCE ?= $(if $(or $(HANDOFF_FLOW_LAYOUT),$(HANDOFF_ECO_LAYOUT),$(HANDOFF_R3_LAYOUT),$(HANDOFF_R31_LAYOUT)),,\
  $(R2_FLOW)/final.gds)

# The ECO's layout and the releases 2.0 and 2.1 are built whole, their pictures and timing
# included, before their views.
HANDOFF_LAYOUT_TARGET := $(if $(HANDOFF_BUILT_LAYOUT),$(if $(HANDOFF_ECO_LAYOUT),eco1-layout,\
  $(if $(HANDOFF_R2_LAYOUT),r2-layout,$(if $(HANDOFF_R21_LAYOUT),r21-layout,$(if $(HANDOFF_R3_LAYOUT),r3-layout,\
  $(if $(HANDOFF_R31_LAYOUT),r31-layout))))))

# Release 2.0's layout is built by a make of its own, whose folder is the flow's there, so its
# files have no rules here. The views reach them through r2-layout, and a stage whose inputs did
# not change keeps its files, so the views that read them are not written again. Releases 3.0 and
# 3.1 are reached the same way through their own targets, and release 2.1's files have rules of
# their own.
ifneq ($(and $(HANDOFF_R2_LAYOUT),$(HANDOFF_BUILT_LAYOUT)),)
$(R2_FLOW)/final.odb: r2-layout
	@test -f $@

$(R2_FLOW)/final.gds $(R2_FLOW)/timing.figures: $(R2_FLOW)/final.odb
	@test -f $@
endif

ifneq ($(and $(HANDOFF_R3_LAYOUT),$(HANDOFF_BUILT_LAYOUT)),)
$(R3_FLOW)/final.odb: r3-layout
	@test -f $@

$(R3_FLOW)/final.gds $(R3_FLOW)/timing.figures: $(R3_FLOW)/final.odb
	@test -f $@
endif

ifneq ($(and $(HANDOFF_R31_LAYOUT),$(HANDOFF_BUILT_LAYOUT)),)
$(R31_FLOW)/final.odb: r31-layout
	@test -f $@

$(R31_FLOW)/final.gds $(R31_FLOW)/timing.figures: $(R31_FLOW)/final.odb
	@test -f $@
endif

# The layout tool's sessions read the layout's folder, and load the cell flavours of its netlist.
HANDOFF_SESSION = env FLOW_OUT=$(abspath $(HANDOFF_LAYOUT_DIR)) FLOW_NETLIST=$(HANDOFF_LAYOUT_DIR)/final.v $(FLOW_RUN)

HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_TIMER := sta -threads 4 -no_init -no_splash -exit
HANDOFF_READER := openroad -threads 4 -no_init -no_splash -exit
HANDOFF_BARE := flow/without_signoff.sh

HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_SDCS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_OUT)/$(TOP).$(scene).sdc)
HANDOFF_MODEL_SDCS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_OUT)/$(TOP).$(scene).model.sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_OUT)/$(TOP),.gds .lef .v .pg.v .spef .east_pins .hold_tally) \
  $(HANDOFF_SDCS) $(HANDOFF_MODEL_SDCS) $(HANDOFF_MODELS) $(if $(HANDOFF_MASK_REFERENCE),$(HANDOFF_OUT)/$(TOP).mask_layers)

.PHONY: handoff handoff-check handoff-compare
handoff: $(HANDOFF_LAYOUT_TARGET) $(HANDOFF_VIEWS) handoff-check handoff-compare

# COPIED VIEWS
# The netlist is the final stage's, without supply pins and without taps and fillers. One
# extraction serves every corner, since the kit has one set of rules. In a folder that make builds,
# the timing run writes it. A net that the layout names as a cell is renamed in both netlists and
# the parasitics, because Verilog keeps nets and cells in one scope.
$(HANDOFF_OUT)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(TOP).v: $(HANDOFF_LAYOUT)/final.odb flow/handoff_names.py
	@mkdir -p $(@D)
	python3 flow/handoff_names.py verilog $(HANDOFF_LAYOUT_DIR)/final.v $@.part
	mv $@.part $@

$(HANDOFF_OUT)/$(TOP).spef: $(if $(HANDOFF_BUILT_LAYOUT),$(HANDOFF_LAYOUT)/timing.figures,$(HANDOFF_LAYOUT)/final.spef) \
    flow/handoff_names.py
	@mkdir -p $(@D)
	python3 flow/handoff_names.py spef $(HANDOFF_LAYOUT_DIR)/final.spef $@.part
	mv $@.part $@

# MASK LAYERS
# A release made on release 2.0's layout by an ECO may change its metal and via layers alone, so
# that the base layers' masks are reused. Every layer of the handed-off GDS is compared with
# release 2.0's by XOR, and the list of those that differ, with the number of differing areas,
# goes with the views. The releases 1.0 and 1.1 were laid out apart and are not compared.
# HANDOFF_MASK_REFERENCE, set where the layout is taken, names another reference, or none.
$(HANDOFF_OUT)/$(TOP).mask_layers: $(HANDOFF_MASK_REFERENCE) $(HANDOFF_OUT)/$(TOP).gds flow/mask_layers.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(PYTHON_EXE) flow/mask_layers.py $(HANDOFF_MASK_REFERENCE) $(HANDOFF_OUT)/$(TOP).gds $@.part \
	  > $(HANDOFF_LOGS)/mask_layers.log 2>&1 || { tail -n 8 $(HANDOFF_LOGS)/mask_layers.log; exit 1; }
	@tail -n 2 $(HANDOFF_LOGS)/mask_layers.log
	mv $@.part $@

# The netlist for LVS at the top has every cell of the layout, taps and fillers among them, with
# its supply pins on VDD and VSS.
$(HANDOFF_OUT)/$(TOP).pg.v: $(HANDOFF_LAYOUT)/final.odb flow/handoff_pg.tcl flow/setup.tcl flow/handoff_names.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_PG_NETLIST=$@.part $(HANDOFF_SESSION) flow/handoff_pg.tcl > $(HANDOFF_LOGS)/pg.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/pg.log; exit 1; }
	python3 flow/handoff_names.py verilog $@.part $@.named
	rm $@.part
	mv $@.named $@

# The east pins as the final layout places them, with their layers.
$(HANDOFF_OUT)/$(TOP).east_pins: $(HANDOFF_LAYOUT)/final.odb flow/handoff_tables.py
	@mkdir -p $(@D)
	python3 flow/handoff_tables.py east $(HANDOFF_LAYOUT_DIR)/final.def $@

# CONSTRAINTS
# The committed constraints count the port delays from the registers' mean clock arrival through
# the sign-off installation's procedures. Each mode and corner is resolved in a session of the
# layout's own, and the result is then read there again without that installation and must give
# every port the same slack. The models' constraints drop set_driving_cell and keep the rest.
define handoff_sdc
$(HANDOFF_OUT)/$(TOP).$(1).$(2).sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_OUT)/$(TOP).spef constraints/$(1).sdc \
    flow/handoff_sdc.tcl flow/setup.tcl $(HANDOFF_BARE)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP).spef HANDOFF_SDC_OUT=$$@.part \
	  HANDOFF_SLACKS=$(HANDOFF_LOGS)/$(1).$(2).slacks $(HANDOFF_SESSION) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP).spef HANDOFF_SDC_OUT=$$@.part \
	  HANDOFF_SLACKS=$(HANDOFF_LOGS)/$(1).$(2).slacks HANDOFF_SDC_VERIFY=1 \
	  $(HANDOFF_BARE) $(HANDOFF_SESSION) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).verify.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).verify.log; exit 1; }
	@grep -E '^$(1) $(2): ' $(HANDOFF_LOGS)/sdc_$(1)_$(2).verify.log
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF_MODEL_SDCS): %.model.sdc: %.sdc
	grep -v -E '^\s*set_driving_cell' $< > $@.part
	! grep -q set_driving_cell $@.part
	mv $@.part $@

# ABSTRACT
$(HANDOFF_OUT)/$(TOP).lef: $(HANDOFF_LAYOUT)/final.odb flow/handoff_lef.tcl flow/setup.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEF=$@ $(HANDOFF_SESSION) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	@test -f $@

# TIMING MODELS
# Each corner and mode is written in a session of its own. The layout tool's writer leaves the
# derates off the clock-to-output and clock tree arcs, where it keeps them in the setup and hold
# arcs, so those arcs are scaled by the constraints' derates after it.
define handoff_model
$(HANDOFF_OUT)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_OUT)/$(TOP).spef \
    $(HANDOFF_OUT)/$(TOP).$(1).$(2).model.sdc flow/handoff.tcl flow/handoff_derate.py flow/setup.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/written
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_OUT)/$(TOP).$(1).$(2).model.sdc HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP).spef \
	  HANDOFF_LIBERTY=$(HANDOFF_LOGS)/written/$(TOP)_$(1)_$(2).lib $(HANDOFF_SESSION) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
	@grep 'without driving cells' $(HANDOFF_LOGS)/$(1)_$(2).log
	python3 flow/handoff_derate.py $(HANDOFF_OUT)/$(TOP).$(1).$(2).model.sdc \
	  $(HANDOFF_LOGS)/written/$(TOP)_$(1)_$(2).lib $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# HOLD TALLY
# The hold buffer check times the final layout at each corner and mode alone, counts the hold
# buffers that each needs and writes its table. HANDOFF_HOLD_TABLE names another table. The tally
# takes the table's scenes, and its share of the standard cells of the final layout other than
# hold buffers and unused spares, with the sizes of the check's LEFs.
# Release 2.1's spares that its ECO used are named by the ECO's own list, so that they count in the
# base, and as hold buffers where the list takes them as delays.
HANDOFF_HOLD_TABLE ?= $(HANDOFF_CHECKS_DIR)/hold_buffers.table
HANDOFF_SPARES_USED ?= $(if $(HANDOFF_R21_LAYOUT),$(R21_FLOW)/spares_used.txt)
HANDOFF_CHECKS = CHECK_LAYOUT=$(HANDOFF_LAYOUT_DIR)/final CHECKS_DIR=$(HANDOFF_CHECKS_DIR) \
  $(if $(HANDOFF_SPARES_USED),SPARES_USED=$(HANDOFF_SPARES_USED))

$(HANDOFF_CHECKS_DIR)/hold_buffers.table: $(HANDOFF_LAYOUT)/final.odb
	$(MAKE) --no-print-directory hold_buffers $(HANDOFF_CHECKS)
	@test -f $@ || { echo "FAIL handoff: the hold buffer check wrote no $@"; exit 1; }

$(HANDOFF_OUT)/$(TOP).hold_tally: $(HANDOFF_HOLD_TABLE) $(HANDOFF_LAYOUT)/final.odb flow/handoff_tables.py
	@mkdir -p $(@D)
	python3 flow/handoff_tables.py holds $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED)) \
	  $(HANDOFF_HOLD_TABLE) $(HANDOFF_LAYOUT_DIR)/final.def $@.part $(CHECK_LEFS)
	mv $@.part $@
	cat $@

# READ-BACK
# The supply netlist must give every cell VDD and VSS, hold every component of the final layout
# and match the netlist's cells and connections otherwise, and neither netlist may name a net or
# port as a cell. The netlist is linked and annotated with the parasitics, each mode's and
# corner's constraints are read on it without the sign-off installation, each model is read and
# timed alone, and the abstract is read on the kit's technology against the final layout. Pins
# must match the netlist's ports in each.
# HANDOFF_CHECK_VIEWS points the read-back at another folder of views.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_OUT)
HANDOFF_CHECK_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CHECK_ENV = HANDOFF_VIEWS=$(HANDOFF_CHECK_VIEWS) HANDOFF_CHECK_DIR=$(@D) HANDOFF_DEF=$(HANDOFF_LAYOUT_DIR)/final.def \
  HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_SLACKS_DIR=$(HANDOFF_LOGS)

handoff-check: $(HANDOFF_CHECK_VIEWS)/readback/figures.txt

$(HANDOFF_CHECK_VIEWS)/readback/figures.txt: $(addprefix $(HANDOFF_CHECK_VIEWS)/$(TOP),.v .pg.v .spef .lef .east_pins) \
    $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_CHECK_VIEWS)/$(TOP).$(scene).sdc) \
    $(foreach model,$(HANDOFF_CHECK_MODELS),$(HANDOFF_CHECK_VIEWS)/$(TOP)_$(model).lib) flow/handoff_check.tcl \
    flow/handoff_pg.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 flow/handoff_pg.py $(HANDOFF_CHECK_VIEWS)/$(TOP).pg.v $(HANDOFF_CHECK_VIEWS)/$(TOP).v \
	  $(HANDOFF_LAYOUT_DIR)/final.def > $(@D)/pg.log 2>&1 || { cat $(@D)/pg.log; exit 1; }
	@cat $(@D)/pg.log
	$(HANDOFF_CHECK_ENV) HANDOFF_CHECK=netlist $(HANDOFF_TIMER) flow/handoff_check.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/netlist.log; exit 1; }
	@grep -E '^(netlist|parasitics|PASS)' $(@D)/netlist.log
	for scene in $(HANDOFF_SCENES); do \
	  $(HANDOFF_CHECK_ENV) HANDOFF_CHECK=sdc HANDOFF_MODE=$${scene%.*} HANDOFF_CORNER=$${scene#*.} \
	    HANDOFF_COMMITTED=constraints/$${scene%.*}.sdc $(HANDOFF_BARE) $(HANDOFF_TIMER) flow/handoff_check.tcl \
	    > $(@D)/sdc_$$scene.log 2>&1 || { tail -n 5 $(@D)/sdc_$$scene.log; exit 1; }; \
	  grep -E 'port slacks|not judged|^PASS' $(@D)/sdc_$$scene.log; \
	done
	for model in $(HANDOFF_CHECK_MODELS); do \
	  $(HANDOFF_CHECK_ENV) HANDOFF_CHECK=liberty HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model#*_} \
	    $(HANDOFF_TIMER) flow/handoff_check.tcl > $(@D)/$$model.log 2>&1 || { tail -n 5 $(@D)/$$model.log; exit 1; }; \
	  grep -E 'pins, netlist|^PASS' $(@D)/$$model.log; \
	done
	$(HANDOFF_CHECK_ENV) HANDOFF_CHECK=lef $(HANDOFF_READER) flow/handoff_check.tcl > $(@D)/lef.log 2>&1 \
	  || { tail -n 5 $(@D)/lef.log; exit 1; }
	@grep -E 'pins, netlist|^(layers|size|east|obstructions|supplies|sides|PASS)' $(@D)/lef.log
	$(HANDOFF_CHECK_ENV) HANDOFF_CHECK=summary $(HANDOFF_TIMER) flow/handoff_check.tcl > $(@D)/summary.log 2>&1 \
	  || { tail -n 5 $(@D)/summary.log; exit 1; }
	@cat $@

# MODELS AGAINST FLAT TIMING
# Every mode's model at every corner is timed at its ports beside flat timing of the netlist and
# parasitics, in OpenSTA, and of the final layout, in the layout tool. Each view of each scene is
# timed in a session of its own with only its corner loaded, since with several corners loaded the
# fast scene took the slow delays. Every port's hold, setup and clock-to-output, and each clock's
# insertion, must lie within 5 ps or 2% of the layout tool's. The table goes into the run's
# record, the figures that decide hold first. At the ports that the constraints bound without
# clock latency, the model's slack under the same bound is set beside flat timing's, and their
# difference by port, in bounds.txt, is the correction that the integration notes give a top.
HANDOFF_COMPARE_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_COMPARE_MODES ?= $(HANDOFF_MODES)
HANDOFF_COMPARE_SCENES := $(foreach mode,$(HANDOFF_COMPARE_MODES),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(mode)_$(corner)))
HANDOFF_COMPARE_VIEWS := layout flat model
HANDOFF_COMPARE_DIR := $(HANDOFF_OUT)/compare
HANDOFF_COMPARE_FILES := $(foreach view,$(HANDOFF_COMPARE_VIEWS),$(foreach scene,$(HANDOFF_COMPARE_SCENES),$(HANDOFF_COMPARE_DIR)/$(view)_$(scene).txt))
HANDOFF_COMPARE_ENV = HANDOFF_VIEWS=$(HANDOFF_OUT) HANDOFF_CHECK_DIR=$(HANDOFF_OUT)/readback \
  HANDOFF_DEF=$(HANDOFF_LAYOUT_DIR)/final.def

handoff-compare: $(HANDOFF_COMPARE_DIR)/models.rst

define handoff_compare
$(HANDOFF_COMPARE_DIR)/$(1)_$(2)_$(3).txt: $(HANDOFF_OUT)/readback/figures.txt flow/handoff_compare.tcl flow/handoff_check.tcl
	@mkdir -p $$(@D)
	$(HANDOFF_COMPARE_ENV) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_COMPARE=$(1) HANDOFF_COMPARE_OUT=$$@.part \
	  $(if $(filter layout,$(1)),$(HANDOFF_SESSION),$(HANDOFF_TIMER)) flow/handoff_compare.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -n 5 $$(@:.txt=.log); exit 1; }
	@tail -n 1 $$(@:.txt=.log)
	mv $$@.part $$@
endef
$(foreach view,$(HANDOFF_COMPARE_VIEWS),$(foreach mode,$(HANDOFF_COMPARE_MODES),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
  $(eval $(call handoff_compare,$(view),$(mode),$(corner))))))

$(HANDOFF_COMPARE_DIR)/models.rst: $(HANDOFF_COMPARE_FILES) flow/handoff_tables.py
	python3 flow/handoff_tables.py compare $(@D) "$(HANDOFF_COMPARE_SCENES)" > $@.part
	mv $@.part $@

# DOCUMENT TABLES
# The integration notes carry tables of the final layout: the east pin order, the hold buffers
# by corner and mode, the clock arrivals, the scan chains and the corrections to the models at the
# ports that the block bounds without clock latency. HANDOFF_RUN names the run that made the
# layout, as the tables say. With HANDOFF_AS_BUILT=1 the clock arrivals are taken as they stand.
# HANDOFF_CHAINS names the scan chain list where the layout's folder has none.
HANDOFF_RUN ?=
HANDOFF_CLOCKS := $(HANDOFF_CHECKS_DIR)/timing/final
HANDOFF_CLOCK_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLOCKS)/clocks_$(corner).txt)
# Release 2.1's ECO leaves the chains as release 2.0 stitched them.
HANDOFF_CHAINS ?= $(if $(HANDOFF_R3_LAYOUT),$(R3_FLOW)/cts.scan_chains.txt,$(if $(HANDOFF_R31_LAYOUT),\
  $(R31_FLOW)/cts.scan_chains.txt,$(if $(HANDOFF_R21_LAYOUT),$(R2_FLOW),$(HANDOFF_LAYOUT_DIR))/scan_chains.txt))

.PHONY: handoff-doc
handoff-doc: $(addprefix $(HANDOFF_OUT)/$(TOP),.east_pins .hold_tally) $(HANDOFF_COMPARE_DIR)/models.rst \
    flow/handoff_tables.py
	$(if $(HANDOFF_AS_BUILT),,$(MAKE) --no-print-directory $(HANDOFF_CLOCK_FILES) $(HANDOFF_CHECKS))
	python3 flow/handoff_tables.py doc doc/integration.rst "$(HANDOFF_RUN)" $(HANDOFF_OUT)/$(TOP).east_pins \
	  $(HANDOFF_OUT)/$(TOP).hold_tally $(HANDOFF_CLOCKS) $(HANDOFF_CHAINS) $(HANDOFF_COMPARE_DIR)/bounds.txt

# BAD INPUTS
# Each check of the hand-off runs once on a copy of the views with one planted defect, and must
# fail there: an SDC with an unmatched port, without a clock, sourcing the sign-off installation
# or with inputs 30 ps early; an abstract without its M5 obstruction, with a pin on M6 or with a
# supply strap missing; a model as the layout tool wrote it, the slow model in place of the fast
# one, or one without the arc of a bounded port; a supply netlist with a cell off VDD, or with a
# register's input moved, or with a net named as a cell; a hold table without a scene, and a layout
# with a hold buffer named as a spare, which the tally would leave out; a copy of release 2.0's GDS
# with one poly shape added, against release 2.0's. A copy with one M3 shape added must pass, with
# M3 alone listed.
.PHONY: handoff-faults
handoff-faults: $(HANDOFF_OUT)/readback/figures.txt $(HANDOFF_COMPARE_DIR)/models.rst $(HANDOFF_HOLD_TABLE) \
    $(if $(HANDOFF_MASK_REFERENCE),$(HANDOFF_OUT)/$(TOP).mask_layers)
	HANDOFF_TIMER="$(HANDOFF_TIMER)" HANDOFF_READER="$(HANDOFF_READER)" FLOW_RUN="$(HANDOFF_SESSION)" \
	  FLOW_OUT=$(HANDOFF_LAYOUT_DIR) HANDOFF_LEFS="$(CHECK_LEFS)" \
	  HANDOFF_HOLD_TABLE=$(HANDOFF_HOLD_TABLE) HANDOFF_MASK_REFERENCE=$(HANDOFF_MASK_REFERENCE) \
	  flow/handoff_faults.sh $(HANDOFF_OUT) $(HANDOFF_OUT)/faults $(HANDOFF_LOGS)

