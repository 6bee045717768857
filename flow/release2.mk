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
