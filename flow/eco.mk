# RELEASE 1.1 ECO
# Release 1.1 is release 1.0's routed layout changed in place. The patches turn a copy of the RTL
# and bench into release 1.1's, whose synthesis gives the cones that the ECO stage copies into the
# routed database.
ECO_OUT := $(BUILD)/eco1
ECO_SOURCE := $(ECO_OUT)/src
ECO_PATCHES := eco/eco1-rtl.patch $(wildcard eco/eco1-bench.patch)
ECO_DESIGN := eco/design.json
ECO_NETLIST := $(ECO_OUT)/synth/$(TOP).synth.v
ECO_FLOW := $(ECO_OUT)/flow
ECO_COPIED := $(wildcard rtl/*.v tb/*.sv tb/cells/*.v tests/*.sv macros/*)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_MACRO_LEFS)

.PHONY: eco1-source eco1-synth eco1 eco1-layout eco1-checks
eco1-source: $(ECO_SOURCE)/patched
eco1-synth: $(ECO_NETLIST)
eco1: $(ECO_FLOW)/final.odb
eco1-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/routed.png $(ECO_FLOW)/timing.figures

# PATCHED COPY
$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests macros $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The same script and constraints as release 1.0, on the patched copy.
$(ECO_NETLIST): $(ECO_SOURCE)/patched tools/synth.tcl $(ECO_DESIGN) constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(ECO_DESIGN) constraints/func.sdc $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log

# CONES
# New and changed registers against the netlist of release 1.0's routed layout.
$(ECO_OUT)/cones.tcl: $(ECO_NETLIST) $(FLOW_OUT)/final.odb flow/eco_cones.py
	python3 flow/eco_cones.py $(ECO_NETLIST) $(FLOW_OUT)/final.v $@ $(ECO_LEFS) > $(ECO_OUT)/cones.log 2>&1 \
		|| { cat $(ECO_OUT)/cones.log; rm -f $@; exit 1; }
	cat $(ECO_OUT)/cones.log

# ECO STAGE
# Redone when the content of its inputs changes, as the flow's stages are.
$(eval $(call flow_stamp,eco,$(FLOW_COMMON_INPUTS) $(ECO_NETLIST) $(ECO_OUT)/cones.tcl $(FLOW_OUT)/final.def \
  $(FLOW_OUT)/scan_chains.txt flow/eco.tcl scripts/flow_checks.tcl $(FLOW_MODE_SDCS),))

$(ECO_FLOW)/final.odb: $(FLOW_OUT)/inputs/eco.sum | $(FLOW_OUT)/final.odb
	@mkdir -p $(@D)
	FLOW_OUT=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) ECO_START=$(FLOW_OUT) ECO_CONES=$(ECO_OUT)/cones.tcl \
	  $(FLOW_RUN) flow/eco.tcl 2>&1 | tee $(ECO_FLOW)/eco.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

# ECO VIEWS
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/gds.py
	GDS_DEF=$(ECO_FLOW)/final.def GDS_OUT=$@ GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS="$(FLOW_GDS_LEFS)" GDS_CELLS="$(FLOW_GDS_CELLS)" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(ECO_FLOW)/gds.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(ECO_FLOW)/routed.png: $(ECO_FLOW)/final.odb flow/routed_picture.tcl
	FLOW_OUT=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE_RUN) flow/routed_picture.tcl 2>&1 | tee $(ECO_FLOW)/routed_picture.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(ECO_FLOW)/timing.figures: $(ECO_FLOW)/final.odb flow/timing.tcl $(FLOW_MODE_SDCS)
	FLOW_OUT=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) $(FLOW_RUN) flow/timing.tcl 2>&1 | tee $(ECO_FLOW)/timing.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

# ECO CHECKS
# The project's checks on the ECO's layout and netlists, in a folder of their own. The
# utilization is the patched netlist's on release 1.0's floorplan.
ECO_CHECK_SETTINGS = CHECK_OUT_DIR=$(ECO_FLOW) CHECKS_DIR=$(ECO_OUT)/checks \
  FOUR_STATE_RTL="$(ECO_RTL)" UTILIZATION_NETLIST=$(ECO_NETLIST) UTILIZATION_FLOORPLAN=$(FLOW_OUT)/floorplan.def

eco1-checks: eco1-layout
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_SETTINGS)
	python3 scripts/check_async_resets.py $(ECO_NETLIST)

.PHONY: eco1-checks-faults
eco1-checks-faults: eco1-layout
	$(MAKE) --no-print-directory checks-faults $(ECO_CHECK_SETTINGS)
