# RELEASE 2.0
# Release 1.1's netlist laid out anew on the frozen outline, with spare cells. The flow runs in
# a make of its own, with its own build folder and settings.
R2_OUT := $(BUILD)/r2
R2_FLOW := $(R2_OUT)/flow
R2_DIE := 126.856 190.284
R2_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(R2_FLOW) FLOW_NETLIST=$(ECO_NETLIST) \
  FLOW_DIE="$(R2_DIE)" FLOW_SPARES=1

.PHONY: r2-place r2-route r2-layout
r2-place: $(ECO_NETLIST)
	$(R2_MAKE) place

r2-route: $(ECO_NETLIST)
	$(R2_MAKE) final

r2-layout: $(ECO_NETLIST)
	$(R2_MAKE) layout

# CI STEPS
r2-floorplan-check: r2-place
	$(R2_MAKE) check_floorplan

r2-equivalence: r2-place
	$(R2_MAKE) DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_OUT)/synth EQUIVALENCE_DIR=$(R2_OUT)/equivalence equivalence

# CHECKS
# The project's checks on release 2.0's layout, netlists and RTL, in a folder of their own, with
# the spare check among them. The utilization is the netlist's on release 2.0's own floorplan.
R2_CHECK_SETTINGS = CHECK_OUT_DIR=$(R2_FLOW) CHECKS_DIR=$(R2_OUT)/checks CHECKS="$(R2_CHECKS)" \
  FOUR_STATE_RTL="$(ECO_RTL)" UTILIZATION_NETLIST=$(ECO_NETLIST) UTILIZATION_FLOORPLAN=$(R2_FLOW)/floorplan.def

.PHONY: r2-floorplan-check r2-equivalence r2-checks r2-checks-faults
r2-checks: r2-layout
	$(MAKE) --no-print-directory -k checks $(R2_CHECK_SETTINGS)
	python3 scripts/check_async_resets.py $(ECO_NETLIST)

r2-checks-faults: r2-layout
	$(MAKE) --no-print-directory checks-faults $(R2_CHECK_SETTINGS)
	$(MAKE) --no-print-directory spares-faults $(R2_CHECK_SETTINGS)
