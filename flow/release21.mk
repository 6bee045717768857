# RELEASE 2.1
# Release 2.0's routed layout changed in metal alone: an APB access starts in the access phase.
# The patches go on after release 1.1's, in a copy of their own, whose synthesis is the netlist
# that equivalence compares the changed layout with.
R21_OUT := $(BUILD)/r21
R21_SOURCE := $(R21_OUT)/src
R21_PATCHES := $(ECO_PATCHES) eco/r21-rtl.patch $(wildcard eco/r21-bench.patch)
R21_DESIGN := eco/r21-design.json
R21_NETLIST := $(R21_OUT)/synth/$(TOP).synth.v
R21_FLOW := $(R21_OUT)/flow
R21_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))')

.PHONY: r21-source r21-synth
r21-source: $(R21_SOURCE)/patched
r21-synth: $(R21_NETLIST)

# PATCHED COPY
$(R21_SOURCE)/patched: $(R21_PATCHES) $(ECO_COPIED)
	rm -rf $(R21_SOURCE)
	mkdir -p $(R21_SOURCE)
	cp -r rtl tb tests macros $(R21_SOURCE)/
	for patch in $(R21_PATCHES); do patch -s -d $(R21_SOURCE) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS
$(R21_NETLIST): $(R21_SOURCE)/patched tools/synth.tcl $(R21_DESIGN) constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(R21_DESIGN) constraints/func.sdc $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log

# ECO STAGE
# Redone when the content of its inputs changes. Release 2.0's layout is brought up to date
# first by its own make, so its files are summed only once they stand.
R21_ECO_INPUTS = flow/setup.tcl $(FLOW_HOOKS) $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS) $(R21_NETLIST) \
  $(R2_FLOW)/final.def $(R2_FLOW)/spares.txt flow/eco21.tcl scripts/flow_checks.tcl $(FLOW_MODE_SDCS)

.PHONY: r21 r21-layout
r21: $(R21_FLOW)/final.odb
r21-layout: $(R21_FLOW)/final.gds $(R21_FLOW)/routed.png $(R21_FLOW)/eco.png $(R21_FLOW)/timing.figures

$(R21_OUT)/inputs/eco.sum: FORCE | r2-layout $(R21_NETLIST)
	@mkdir -p $(@D)
	@{ for file in $(R21_ECO_INPUTS); do sha256sum < $$file || exit 1; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21_FLOW)/final.odb: $(R21_OUT)/inputs/eco.sum
	@mkdir -p $(@D)
	FLOW_OUT=$(R21_FLOW) FLOW_NETLIST=$(R21_NETLIST) ECO_START=$(R2_FLOW) \
	  $(FLOW_RUN) flow/eco21.tcl 2>&1 | tee $(R21_FLOW)/eco.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

# VIEWS
$(R21_FLOW)/final.gds: $(R21_FLOW)/final.odb flow/gds.py
	GDS_DEF=$(R21_FLOW)/final.def GDS_OUT=$@ GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS="$(FLOW_GDS_LEFS)" GDS_CELLS="$(FLOW_GDS_CELLS)" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(R21_FLOW)/gds.log; test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(R21_FLOW)/routed.png: $(R21_FLOW)/final.odb flow/routed_picture.tcl
	FLOW_OUT=$(R21_FLOW) FLOW_NETLIST=$(R21_NETLIST) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_PICTURE_RUN) flow/routed_picture.tcl 2>&1 | tee $(R21_FLOW)/routed_picture.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

$(R21_FLOW)/timing.figures: $(R21_FLOW)/final.odb flow/timing.tcl $(FLOW_MODE_SDCS)
	FLOW_OUT=$(R21_FLOW) FLOW_NETLIST=$(R21_NETLIST) $(FLOW_RUN) flow/timing.tcl 2>&1 | tee $(R21_FLOW)/timing.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@test -f $@

# CHECKS
# The project's checks on release 2.1's layout. The chains and floorplan are release 2.0's, and
# the spare check holds the spares that the ECO used to their new wiring.
R21_CHECK_SETTINGS = CHECK_OUT_DIR=$(R21_FLOW) CHECKS_DIR=$(R21_OUT)/checks CHECKS="$(R2_CHECKS)" \
  SCAN_CHAIN_LIST=$(R2_FLOW)/scan_chains.txt SPARES_USED=$(R21_FLOW)/spares_used.txt \
  FOUR_STATE_RTL="$(R21_RTL)" UTILIZATION_NETLIST=$(R21_NETLIST) UTILIZATION_FLOORPLAN=$(R2_FLOW)/floorplan.def

.PHONY: r21-checks r21-checks-faults
r21-checks: r21-layout
	$(MAKE) --no-print-directory -k checks $(R21_CHECK_SETTINGS)
	python3 scripts/check_async_resets.py $(R21_NETLIST)

r21-checks-faults: r21-layout
	$(MAKE) --no-print-directory checks-faults $(R21_CHECK_SETTINGS)
	$(MAKE) --no-print-directory spares-faults $(R21_CHECK_SETTINGS)

# DRC OVER THE CHANGE
# Sign-off samples the die's DRC windows, so the windows that the new wires cross are drawn by
# further runs with other seeds, each in a folder of its own, after the whole run. The check then
# reads which windows each passing run of release 2.1's configuration drew on its GDS as it stands.
R21_DRC_SEEDS ?= 1 2
R21_DRC_RUNS = $(SIGNOFF_R21_OUT) $(foreach seed,$(R21_DRC_SEEDS),$(BUILD)/signoff/r21-drc-seed$(seed))

.PHONY: r21-drc-draws r21-drc-windows
r21-drc-draws: r21-layout
	@mkdir -p $(BUILD)/signoff
	for seed in $(R21_DRC_SEEDS); do \
	  signoff run signoff/$(TOP)_r21.toml --only drc --seed $$seed -j $(THREADS) \
	    --out $(BUILD)/signoff/r21-drc-seed$$seed > $(BUILD)/signoff/r21-drc-seed$$seed.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff/r21-drc-seed$$seed.log; \
	done

r21-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --name $(TOP)-r21 --gds $(R21_FLOW)/final.gds \
	  $(R21_FLOW)/final.def $(R21_FLOW)/eco.changes $(R21_DRC_RUNS)

# PICTURE OF THE CHANGE
# The changed nets' wires over the cells around them, with the used spares filled, drawn from the
# routed DEF.
$(R21_FLOW)/eco.png: $(R21_FLOW)/final.odb flow/eco_picture.py
	python3 flow/eco_picture.py $(R21_FLOW)/final.def $(R21_FLOW)/eco.changes $(R21_FLOW)/spares_used.txt \
	  $(R21_FLOW)/eco.ppm $(ECO_LEFS)
	convert $(R21_FLOW)/eco.ppm $@

doc/eco_r21.png: $(R21_FLOW)/eco.png
	convert $< -colors 64 $@
