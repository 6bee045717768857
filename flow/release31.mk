# RELEASE 3.1
# Release 2.1's RTL with the repairs of eco/r31-rtl.patch, built with the load conditions of its
# registers turned into clock gates and laid out anew on release 2.1's die and pins. Synthesis takes
# no enable behind a clock mux, so it reads a copy of the RTL whose clock muxes pass the functional
# clock, and the netlist step then puts the four muxes back and ties the test enable of every
# inferred gate to scan_en. The restored netlist is release 3.1's.
R31_OUT := $(BUILD)/r31
R31_RTL_SOURCE := $(R31_OUT)/src
R31_RTL_DESIGN := eco/r31-design.json
R31_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R31_RTL_DESIGN)"))["files"]))')
R31_SOURCE := $(R31_OUT)/copy
R31_DESIGN := $(R31_SOURCE)/design.json
R31_GATED_DIR := $(R31_OUT)/synth/gated
R31_GATED_NETLIST := $(R31_GATED_DIR)/$(TOP).synth.v
R31_NETLIST := $(R31_OUT)/synth/$(TOP).synth.v
R31_PLAIN_NETLIST := $(R31_OUT)/synth/plain/$(TOP).synth.v


.PHONY: r31-release-source r31-source r31-synth
r31-release-source: $(R31_RTL_SOURCE)/patched
r31-source: $(R31_SOURCE)/copied
r31-synth: $(R31_NETLIST)

# PATCHED COPY
# Release 2.1's patches and then the repairs, on a copy of the tree's RTL, bench and tests.
R31_PATCHES := $(R21_PATCHES) eco/r31-rtl.patch eco/r31-bench.patch

$(R31_RTL_SOURCE)/patched: $(R31_PATCHES) $(ECO_COPIED)
	rm -rf $(R31_RTL_SOURCE)
	mkdir -p $(R31_RTL_SOURCE)
	cp -r rtl tb tests macros $(R31_RTL_SOURCE)/
	for patch in $(R31_PATCHES); do patch -s -d $(R31_RTL_SOURCE) -p1 < $$patch || exit 1; done
	touch $@

$(filter $(R31_RTL_SOURCE)/%,$(R31_RTL)): $(R31_RTL_SOURCE)/patched
	@test -f $@

# PLAIN SYNTHESIS
# The repaired RTL without inferred gates, which the gate and reset check compares with.
$(R31_PLAIN_NETLIST): $(R31_RTL_SOURCE)/patched tools/synth.tcl $(R31_RTL_DESIGN) constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(R31_RTL_DESIGN) constraints/func.sdc $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log

# SYNTHESIS COPY
# Only the RTL is copied, and the description still names the release's bench. The power patch
# loads the registers of eco/r3-data-enables.txt only when their next value differs, which
# synthesis then gates. scripts/data_enables.py writes it from that list into the build.
R31_PATCH := $(R31_OUT)/power.patch
R31_PATCHED_FILES = $(shell sed -n 's|^+++ b/rtl/||p' $(R31_PATCH))

$(R31_PATCH): $(R31_RTL_SOURCE)/patched eco/r3-data-enables.txt scripts/data_enables.py
	python3 scripts/data_enables.py $(R31_RTL_SOURCE)/rtl eco/r3-data-enables.txt > $@.part 2> $(R31_OUT)/power.log \
		|| { cat $(R31_OUT)/power.log; exit 1; }
	mv $@.part $@

$(R31_SOURCE)/copied: $(R31_RTL) eco/r3-clock-mux-wire.v $(R31_RTL_DESIGN) $(R31_PATCH)
	rm -rf $(R31_SOURCE)
	mkdir -p $(R31_SOURCE)
	cp -r $(R31_RTL_SOURCE)/rtl $(R31_SOURCE)/
	patch -s -d $(R31_SOURCE) -p1 < $(R31_PATCH)
	cp eco/r3-clock-mux-wire.v $(R31_SOURCE)/rtl/clock_mux.v
	sed 's|$(R31_RTL_SOURCE)/rtl/|$(R31_SOURCE)/rtl/|' $(R31_RTL_DESIGN) > $(R31_DESIGN)
	test "$$(grep -c '$(R31_SOURCE)/rtl/' $(R31_DESIGN))" = "$$(grep -c '/rtl/' $(R31_RTL_DESIGN))"
	touch $@

# SYNTHESIS
$(R31_GATED_NETLIST): $(R31_SOURCE)/copied tools/synth_gated.tcl tools/synth.tcl constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(GATED_SYNTHESIS) $(R31_DESIGN) constraints/func.sdc $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "$(GATED_SYNTHESIS_SUMMARY)" $(@D)/synth.log

# CLOCK MUXES AND TEST ENABLES
$(R31_NETLIST): $(R31_GATED_NETLIST) scripts/restore_clock_muxes.py
	python3 scripts/restore_clock_muxes.py $< $@.part --top $(TOP) | tee $(R31_OUT)/synth/restore.log; \
		test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# GATES AND RESETS
# Each inferred gate's enable and its registers' data, under each domain's reset alone and with
# the joint reset, against the plain synthesis of the same RTL.
R31_GATE_LIBERTY = $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*

.PHONY: r31-gate-resets
r31-gate-resets: $(R31_NETLIST) $(R31_PLAIN_NETLIST) scripts/check_gate_resets.py
	python3 scripts/check_gate_resets.py $(R31_NETLIST) $(R31_PLAIN_NETLIST) --liberty '$(R31_GATE_LIBERTY)' --joint handshake \
	  | tee $(R31_OUT)/synth/gate_resets.log; test $${PIPESTATUS[0]} -eq 0

# RTL COPY
# The copy differs from the release's RTL in its clock mux and in the files of the power patch.
# The mux equals the release's while test_mode is low, as the equivalence jobs hold it, and the
# patched files leave every register's next value as it was, so the jobs' proof carries over to
# the release's RTL. The checker reads no RTL as a candidate, so the two muxes are compared by a
# SAT proof of their miter, and the patched design by a register-matched proof of the whole
# flattened RTL against the release's, with the release's mux in both.
R31_RTL_PROOF_DIR := $(R31_OUT)/rtl-proof
R31_PROOF_LIBERTY = $(firstword $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*))

.PHONY: r31-copy-check r31-rtl-proof
r31-copy-check: $(R31_SOURCE)/copied r31-rtl-proof
	for file in $(filter-out %/clock_mux.v $(addprefix %/,$(R31_PATCHED_FILES)),$(R31_RTL)); do \
	  cmp $$file $(R31_SOURCE)/rtl/$$(basename $$file) || exit 1; \
	done
	yosys -q -p 'read_verilog $(R31_RTL_SOURCE)/rtl/clock_mux.v; rename clock_mux release' \
	  -p 'read_verilog $(R31_SOURCE)/rtl/clock_mux.v; rename clock_mux copy' \
	  -p 'miter -equiv -flatten -make_assert release copy miter; hierarchy -top miter' \
	  -p 'sat -verify -prove-asserts -set in_test_mode 0 miter'

R31_PROOF_READ = read_liberty -lib $(R31_RTL_PROOF_DIR)/cells.lib macros/dual_clock_ram_128x64.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib; read_slang --ignore-assertions $(1); \
  hierarchy -top $(TOP); proc; flatten; memory; opt_clean; rename $(TOP) $(2); design -stash $(2)

r31-rtl-proof: $(R31_SOURCE)/copied
	rm -rf $(R31_RTL_PROOF_DIR)
	mkdir -p $(R31_RTL_PROOF_DIR)
	zcat -f $(R31_PROOF_LIBERTY) > $(R31_RTL_PROOF_DIR)/cells.lib
	yosys -q -l $(R31_RTL_PROOF_DIR)/proof.log \
	  -p '$(call R31_PROOF_READ,$(R31_RTL),release)' \
	  -p '$(call R31_PROOF_READ,$(foreach file,$(R31_RTL),$(if $(filter $(notdir $(file)),$(R31_PATCHED_FILES)),$(R31_SOURCE)/rtl/$(notdir $(file)),$(file))),copy)' \
	  -p 'design -copy-from release -as release release; design -copy-from copy -as copy copy' \
	  -p 'equiv_make release copy proof; hierarchy -top proof; equiv_simple; equiv_simple -seq 4; equiv_status -assert' \
	  > /dev/null || { grep -E 'ERROR|Unproven' $(R31_RTL_PROOF_DIR)/proof.log | head -n 20; exit 1; }
	grep -E 'Equivalence successfully proven|are proven and' $(R31_RTL_PROOF_DIR)/proof.log

# EQUIVALENCE
# Release 3.1's netlist against the synthesis copy through the netlist of gated synthesis, after
# the copy is checked against the release's RTL. R31_EQUIVALENCE_NETLIST takes a netlist of the
# layout in place of the synthesized one.
R31_EQUIVALENCE_NETLIST ?= $(R31_NETLIST)

.PHONY: r31-equivalence
r31-equivalence: $(R31_NETLIST) r31-copy-check
	$(MAKE) --no-print-directory DESIGN=$(R31_DESIGN) GATED_SYNTH_DIR=$(R31_GATED_DIR) \
	  GATED_CANDIDATE=$(R31_EQUIVALENCE_NETLIST) GATED_EQUIVALENCE_DIR=$(R31_OUT)/equivalence gated-equivalence

# LAYOUT
# Release 3.1's netlist laid out on release 2.0's outline and pins, with spares placed afresh.
# The tree stage takes the spare flops off the tree while it is built, hangs each on a leaf outside
# the gates and stitches the chains again leaf by leaf. Every hold repair mends only the ends that
# miss, and the route stage gives back the sizes and flavours that setup does not need. The final
# stage mends by ECO the hold ends that the routed database leaves under 3 ps of hold slack.
R31_FLOW := $(R31_OUT)/flow
R31_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(R31_FLOW) FLOW_NETLIST=$(R31_NETLIST) \
  FLOW_DIE="$(R2_DIE)" FLOW_SPARES=1 FLOW_HOOKS=$(FLOW_HOOKS_R3) \
  FLOW_SCRIPT_cts=flow/cts_r3.tcl FLOW_SCRIPT_route=flow/route_r3.tcl FLOW_SCRIPT_final=flow/final_r3.tcl

.PHONY: r31-place r31-route r31-layout r31-floorplan-check
r31-place: $(R31_NETLIST)
	$(R31_MAKE) place

r31-route: $(R31_NETLIST)
	$(R31_MAKE) final

r31-layout: $(R31_NETLIST)
	$(R31_MAKE) layout

# Release 3.1 keeps release 2.0's die and core, which release 2.0's synthesis fixed at 54 % starting
# utilization, so the check reads release 2.0's outline record for that figure.
r31-floorplan-check: r31-place
	$(R2_MAKE) floorplan
	$(R31_MAKE) FLOW_FROZEN_OUTLINE=$(R2_FLOW)/outline.txt check_floorplan

# CHECKS
# The project's checks on release 3.1's layout. Its chains are the ones that the tree stage
# stitched again, and its hold cells are held to release 3.1's own bound. The starting utilization
# is that of release 2.1's synthesis on release 3.1's floorplan, since the die and core were fixed
# before the gated synthesis and the repairs. The floorplan check gives release 3.1's own figure
# as a note.
R31_CHECK_SETTINGS = CHECK_OUT_DIR=$(R31_FLOW) CHECKS_DIR=$(R31_OUT)/checks CHECKS="$(R2_CHECKS)" \
  SCAN_CHAIN_LIST=$(R31_FLOW)/cts.scan_chains.txt HOLD_LIMIT_PCT=2.5 \
  FOUR_STATE_RTL="$(R31_RTL)" UTILIZATION_NETLIST=$(R21_NETLIST) UTILIZATION_FLOORPLAN=$(R31_FLOW)/floorplan.def

.PHONY: r31-checks r31-checks-faults
r31-checks: r31-layout $(R21_NETLIST)
	$(MAKE) --no-print-directory -k checks $(R31_CHECK_SETTINGS)
	$(MAKE) --no-print-directory r31-gate-resets r31-equivalence r31-register-checks
	python3 scripts/check_async_resets.py $(R31_NETLIST)

r31-checks-faults: r31-layout
	$(MAKE) --no-print-directory checks-faults $(R31_CHECK_SETTINGS)
	$(MAKE) --no-print-directory spares-faults $(R31_CHECK_SETTINGS)

# REGISTER CHECKS
# Checks of registers that no port shows, bound into the release's RTL and run through every run of
# the bench. Sign-off's mutant runs flatten the design and never see them, so they run here.
R31_REGISTER_DIR := $(R31_OUT)/register-checks
R31_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R31_RTL_DESIGN)"))["bench"]["files"]))')

$(R31_REGISTER_DIR)/bench: tests/r3_register_checks.sv $(R31_RTL) $(R31_RTL_DESIGN) $(BENCH_DIR)/fakeram_256x64.v
	mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module ribwort_mpcp_tb -Mdir $(@D)/obj -o ../bench $(R31_BENCH_FILES) \
	  tests/r3_register_checks.sv macros/dual_clock_ram_128x64.v $(BENCH_DIR)/fakeram_256x64.v \
	  $(R31_RTL_SOURCE)/tb/cells/ICGx1_ASAP7_75t_R.v $(R31_RTL) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

.PHONY: r31-register-checks
r31-register-checks: $(R31_REGISTER_DIR)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(R31_RTL_DESIGN)"))["bench"]["plusargs"]))' \
	  | xargs -P $(BENCH_JOBS) -d '\n' -I{} sh -c \
	  'run=$$(echo "{}" | tr -d "+" | tr " " ","); \
	   $(R31_REGISTER_DIR)/bench {} +period_ns=$(BENCH_PERIOD) > $(R31_REGISTER_DIR)/$$run.log 2>&1; \
	   if grep -q "^BENCH PASS" $(R31_REGISTER_DIR)/$$run.log && ! grep -q "%Error" $(R31_REGISTER_DIR)/$$run.log; \
	   then echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m 1 "%Error" $(R31_REGISTER_DIR)/$$run.log)"; fi' \
	  | tee $(R31_REGISTER_DIR)/verdicts.txt
	@test $$(grep -c '^PASS' $(R31_REGISTER_DIR)/verdicts.txt) -eq \
	  $$(python3 -c 'import json; print(len(json.load(open("$(R31_RTL_DESIGN)"))["bench"]["plusargs"]))')
