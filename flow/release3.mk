# RELEASE 3.0
# Release 2.1's RTL built again with the load conditions of its registers turned into clock
# gates. Synthesis takes no enable behind a clock mux, so it reads a copy of the RTL whose clock
# muxes pass the functional clock, and the netlist step then puts the four muxes back and ties the
# test enable of every inferred gate to scan_en. The restored netlist is release 3.0's.
R3_OUT := $(BUILD)/r3
R3_SOURCE := $(R3_OUT)/src
R3_DESIGN := $(R3_SOURCE)/design.json
R3_GATED_DIR := $(R3_OUT)/synth/gated
R3_GATED_NETLIST := $(R3_GATED_DIR)/$(TOP).synth.v
R3_NETLIST := $(R3_OUT)/synth/$(TOP).synth.v

-include tools/gated.mk

.PHONY: r3-source r3-synth
r3-source: $(R3_SOURCE)/copied
r3-synth: $(R3_NETLIST)

# SYNTHESIS COPY
# Taken from release 2.1's patched copy by its files rather than its stamp, because the stamp is
# older than any fresh checkout and remaking it would rebuild release 2.1's source folder and
# netlist. A missing copy is made through release 2.1's stamp, which then comes first. Only the RTL is copied, and the description
# still names release 2.1's bench, which holds for release 3.0. The power patch loads the
# registers of eco/r3-data-enables.txt only when their next value differs, which synthesis then
# gates; scripts/data_enables.py writes it from that list.
R3_PATCH := eco/r3-rtl.patch
R3_PATCHED_FILES = $(shell sed -n 's|^+++ b/rtl/||p' $(R3_PATCH))

$(filter $(R21_SOURCE)/%,$(R21_RTL)): | $(R21_SOURCE)/patched
	@test -f $@

$(R3_SOURCE)/copied: $(R21_RTL) eco/r3-clock-mux-wire.v $(R21_DESIGN) $(R3_PATCH)
	rm -rf $(R3_SOURCE)
	mkdir -p $(R3_SOURCE)
	cp -r $(R21_SOURCE)/rtl $(R3_SOURCE)/
	patch -s -d $(R3_SOURCE) -p1 < $(R3_PATCH)
	cp eco/r3-clock-mux-wire.v $(R3_SOURCE)/rtl/clock_mux.v
	sed 's|$(R21_SOURCE)/rtl/|$(R3_SOURCE)/rtl/|' $(R21_DESIGN) > $(R3_DESIGN)
	test "$$(grep -c '$(R3_SOURCE)/rtl/' $(R3_DESIGN))" = "$$(grep -c '/rtl/' $(R21_DESIGN))"
	touch $@

# SYNTHESIS
$(R3_GATED_NETLIST): $(R3_SOURCE)/copied tools/synth_gated.tcl tools/synth.tcl constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(GATED_SYNTHESIS) $(R3_DESIGN) constraints/func.sdc $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "$(GATED_SYNTHESIS_SUMMARY)" $(@D)/synth.log

# CLOCK MUXES AND TEST ENABLES
$(R3_NETLIST): $(R3_GATED_NETLIST) scripts/restore_clock_muxes.py
	python3 scripts/restore_clock_muxes.py $< $@.part --top $(TOP) | tee $(R3_OUT)/synth/restore.log; \
		test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# GATES AND RESETS
# Each inferred gate's enable and its registers' data, under each domain's reset alone and with
# the joint reset, against release 2.1's netlist. That netlist is read as it stands and is not a
# prerequisite, so that the check never remakes it.
R3_GATE_LIBERTY = $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*

.PHONY: r3-gate-resets
r3-gate-resets: $(R3_NETLIST) scripts/check_gate_resets.py
	test -f $(R21_NETLIST)
	python3 scripts/check_gate_resets.py $(R3_NETLIST) $(R21_NETLIST) --liberty '$(R3_GATE_LIBERTY)' \
	  | tee $(R3_OUT)/synth/gate_resets.log; test $${PIPESTATUS[0]} -eq 0

# RTL COPY
# The copy differs from release 2.1's RTL in its clock mux and in the files of the power patch.
# The mux equals release 2.1's while test_mode is low, as the equivalence jobs hold it, and the
# patched files leave every register's next value as it was, so the jobs' proof carries over to
# release 2.1's RTL. The checker reads no RTL as a candidate, so the two muxes are compared by a
# SAT proof of their miter, and the patched design by a register-matched proof of the whole
# flattened RTL against release 2.1's, with release 2.1's mux in both.
R3_RTL_PROOF_DIR := $(R3_OUT)/rtl-proof
R3_PROOF_LIBERTY = $(firstword $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*))

.PHONY: r3-copy-check r3-rtl-proof
r3-copy-check: $(R3_SOURCE)/copied r3-rtl-proof
	for file in $(filter-out %/clock_mux.v $(addprefix %/,$(R3_PATCHED_FILES)),$(R21_RTL)); do \
	  cmp $$file $(R3_SOURCE)/rtl/$$(basename $$file) || exit 1; \
	done
	yosys -q -p 'read_verilog $(R21_SOURCE)/rtl/clock_mux.v; rename clock_mux release' \
	  -p 'read_verilog $(R3_SOURCE)/rtl/clock_mux.v; rename clock_mux copy' \
	  -p 'miter -equiv -flatten -make_assert release copy miter; hierarchy -top miter' \
	  -p 'sat -verify -prove-asserts -set in_test_mode 0 miter'

R3_PROOF_READ = read_liberty -lib $(R3_RTL_PROOF_DIR)/cells.lib macros/dual_clock_ram_128x64.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib; read_slang --ignore-assertions $(1); \
  hierarchy -top $(TOP); proc; flatten; memory; opt_clean; rename $(TOP) $(2); design -stash $(2)

r3-rtl-proof: $(R3_SOURCE)/copied
	rm -rf $(R3_RTL_PROOF_DIR)
	mkdir -p $(R3_RTL_PROOF_DIR)
	zcat -f $(R3_PROOF_LIBERTY) > $(R3_RTL_PROOF_DIR)/cells.lib
	yosys -q -l $(R3_RTL_PROOF_DIR)/proof.log \
	  -p '$(call R3_PROOF_READ,$(R21_RTL),release)' \
	  -p '$(call R3_PROOF_READ,$(foreach file,$(R21_RTL),$(if $(filter $(notdir $(file)),$(R3_PATCHED_FILES)),$(R3_SOURCE)/rtl/$(notdir $(file)),$(file))),copy)' \
	  -p 'design -copy-from release -as release release; design -copy-from copy -as copy copy' \
	  -p 'equiv_make release copy proof; hierarchy -top proof; equiv_simple; equiv_simple -seq 4; equiv_status -assert' \
	  > /dev/null || { grep -E 'ERROR|Unproven' $(R3_RTL_PROOF_DIR)/proof.log | head -n 20; exit 1; }
	grep -E 'Equivalence successfully proven|are proven and' $(R3_RTL_PROOF_DIR)/proof.log

# EQUIVALENCE
# Release 3.0's netlist against the synthesis copy through the netlist of gated synthesis, after
# the copy is checked against release 2.1's RTL. R3_EQUIVALENCE_NETLIST takes a netlist of the
# layout in place of the synthesized one.
R3_EQUIVALENCE_NETLIST ?= $(R3_NETLIST)

.PHONY: r3-equivalence
r3-equivalence: $(R3_NETLIST) r3-copy-check
	$(MAKE) --no-print-directory DESIGN=$(R3_DESIGN) GATED_SYNTH_DIR=$(R3_GATED_DIR) \
	  GATED_CANDIDATE=$(R3_EQUIVALENCE_NETLIST) GATED_EQUIVALENCE_DIR=$(R3_OUT)/equivalence gated-equivalence

# LAYOUT
# Release 3.0's netlist laid out anew on release 2.0's outline and pins, with spares placed afresh.
# The tree stage takes the spare flops off the tree while it is built, hangs each on a leaf outside
# the gates and stitches the chains again leaf by leaf. Every hold repair mends only the ends that
# miss, and the route stage gives back the sizes and flavours that setup does not need. The final
# stage mends by ECO the hold ends that the routed database leaves under 3 ps of hold slack.
R3_FLOW := $(R3_OUT)/flow
R3_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(R3_FLOW) FLOW_NETLIST=$(R3_NETLIST) \
  FLOW_DIE="$(R2_DIE)" FLOW_SPARES=1 FLOW_HOOKS=$(FLOW_HOOKS_R3) \
  FLOW_SCRIPT_cts=flow/cts_r3.tcl FLOW_SCRIPT_route=flow/route_r3.tcl FLOW_SCRIPT_final=flow/final_r3.tcl

.PHONY: r3-place r3-route r3-layout r3-floorplan-check
r3-place: $(R3_NETLIST)
	$(R3_MAKE) place

r3-route: $(R3_NETLIST)
	$(R3_MAKE) final

r3-layout: $(R3_NETLIST)
	$(R3_MAKE) layout

# Release 3.0 keeps release 2.1's die and core, which release 2.0's synthesis fixed at 54 % starting
# utilization, so the check reads release 2.0's outline record for that figure.
r3-floorplan-check: r3-place
	$(R2_MAKE) floorplan
	$(R3_MAKE) FLOW_FROZEN_OUTLINE=$(R2_FLOW)/outline.txt check_floorplan

# CHECKS
# The project's checks on release 3.0's layout. Its chains are the ones that the tree stage
# stitched again, and its hold cells are held to release 3.0's own bound. The starting utilization
# is that of release 2.1's synthesis on release 3.0's floorplan, since the die and core are release
# 2.1's, fixed before release 3.0's smaller gated synthesis; the floorplan check gives release
# 3.0's own figure as a note.
R3_CHECK_SETTINGS = CHECK_OUT_DIR=$(R3_FLOW) CHECKS_DIR=$(R3_OUT)/checks CHECKS="$(R2_CHECKS)" \
  SCAN_CHAIN_LIST=$(R3_FLOW)/cts.scan_chains.txt HOLD_LIMIT_PCT=2.5 \
  FOUR_STATE_RTL="$(R21_RTL)" UTILIZATION_NETLIST=$(R21_NETLIST) UTILIZATION_FLOORPLAN=$(R3_FLOW)/floorplan.def

.PHONY: r3-checks r3-checks-faults
r3-checks: r3-layout
	$(MAKE) --no-print-directory -k checks $(R3_CHECK_SETTINGS)
	$(MAKE) --no-print-directory r3-gate-resets r3-equivalence r3-register-checks
	python3 scripts/check_async_resets.py $(R3_NETLIST)

r3-checks-faults: r3-layout
	$(MAKE) --no-print-directory checks-faults $(R3_CHECK_SETTINGS)
	$(MAKE) --no-print-directory spares-faults $(R3_CHECK_SETTINGS)

# REGISTER CHECKS
# Checks of registers that no port shows, bound into release 2.1's RTL and run through every run of
# the bench. Sign-off's mutant runs flatten the design and never see them, so they run here.
R3_REGISTER_DIR := $(R3_OUT)/register-checks
R3_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["bench"]["files"]))')

$(R3_REGISTER_DIR)/bench: tests/r3_register_checks.sv $(R21_RTL) $(R21_DESIGN) $(BENCH_DIR)/fakeram_256x64.v
	mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module ribwort_mpcp_tb -Mdir $(@D)/obj -o ../bench $(R3_BENCH_FILES) \
	  tests/r3_register_checks.sv macros/dual_clock_ram_128x64.v $(BENCH_DIR)/fakeram_256x64.v \
	  $(R21_SOURCE)/tb/cells/ICGx1_ASAP7_75t_R.v $(R21_RTL) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

.PHONY: r3-register-checks
r3-register-checks: $(R3_REGISTER_DIR)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(R21_DESIGN)"))["bench"]["plusargs"]))' \
	  | xargs -P $(BENCH_JOBS) -d '\n' -I{} sh -c \
	  'run=$$(echo "{}" | tr -d "+" | tr " " ","); \
	   $(R3_REGISTER_DIR)/bench {} +period_ns=$(BENCH_PERIOD) > $(R3_REGISTER_DIR)/$$run.log 2>&1; \
	   if grep -q "^BENCH PASS" $(R3_REGISTER_DIR)/$$run.log && ! grep -q "%Error" $(R3_REGISTER_DIR)/$$run.log; \
	   then echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m 1 "%Error" $(R3_REGISTER_DIR)/$$run.log)"; fi' \
	  | tee $(R3_REGISTER_DIR)/verdicts.txt
	@test $$(grep -c '^PASS' $(R3_REGISTER_DIR)/verdicts.txt) -eq \
	  $$(python3 -c 'import json; print(len(json.load(open("$(R21_DESIGN)"))["bench"]["plusargs"]))')
