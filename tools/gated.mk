# GATED SYNTHESIS
# The wrapper around the synthesis script that infers clock gates, and the lines of its log that
# a build shows: the result, the self-check and the count of gates.
GATED_SYNTHESIS = $(SYNTHESIS) tools/synth_gated.tcl
GATED_SYNTHESIS_SUMMARY := FLOW-04[0-2]|PROOF-001|SEQ-011

ifeq ($(origin EQUIVALENCE_LIBERTY),undefined)
-include tools/equivalence.mk
endif

# EQUIVALENCE OF A GATED NETLIST
# eqcheck takes an inferred gate as the load enable of its registers only where the gate's clock
# comes from a clock port. Behind a restored clock mux it pairs no inferred gate, so the proof
# runs as two jobs. The first proves the netlist of gated synthesis, whose clocks come from the
# ports, against the RTL that $(DESIGN) names, which must be the copy that synthesis read. It
# needs the stages and the gates' hints, so gatesyn runs again with its stages written, and its
# netlist must equal the one in GATED_SYNTH_DIR byte for byte. The second proves the candidate
# (the netlist with its clock muxes back, or one of the layout) against the first job's netlist,
# with every gate as a cell. Each job runs in a real folder of its own, with its inputs below it.
GATED_EQUIVALENCE_DIR ?= $(BUILD)/ci/gated-equivalence
GATED_NETLIST = $(GATED_SYNTH_DIR)/$(TOP).synth.v

define gated_job
	sed -e 's|@TOP@|$(TOP)|' \
		-e "s|@LIBERTY@|$(subst $(equivalence_space),$(equivalence_comma) ,$(foreach lib,$(EQUIVALENCE_LIBERTY_COPIES),'$(lib)'))|" \
		-e "s|@GOLDEN_X@|$(2)|" \
		-e 's|@CLOCKS@|$(EQUIVALENCE_CLOCKS)|' \
		-e 's|@RESETS@|$(EQUIVALENCE_RESETS)|' \
		-e 's|@RESET_CYCLES@|$(EQUIVALENCE_RESET_CYCLES)|' \
		-e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' \
		tools/equivalence_$(1).yaml > $(GATED_EQUIVALENCE_DIR)/$(1)/job.yaml
	! grep -n '@[A-Z_]*@' $(GATED_EQUIVALENCE_DIR)/$(1)/job.yaml
	cd $$(realpath $(GATED_EQUIVALENCE_DIR)/$(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -v 'the search is at work' run.log | tail -n 6; exit $$status
endef

.PHONY: gated-equivalence
gated-equivalence: $(GATED_CANDIDATE) $(GATED_NETLIST) tools/synth_gated.tcl tools/synth.tcl \
  tools/equivalence_gates.yaml tools/equivalence_restore.yaml tools/netlist_without_ports.py $(RTL_FILES)
	rm -rf $(GATED_EQUIVALENCE_DIR)
	mkdir -p $(GATED_EQUIVALENCE_DIR)/gates/in/lib $(GATED_EQUIVALENCE_DIR)/restore/in
	for lib in $(EQUIVALENCE_LIBERTY); do \
		case $$lib in \
			*.gz) gzip -dc $$lib > $(GATED_EQUIVALENCE_DIR)/gates/in/lib/$$(basename $$lib .gz) ;; \
			*) cp $$lib $(GATED_EQUIVALENCE_DIR)/gates/in/lib/ ;; \
		esac; \
	done
	cp -r $(GATED_EQUIVALENCE_DIR)/gates/in/lib $(GATED_EQUIVALENCE_DIR)/restore/in/

# GATES AGAINST THE RTL
	$(SYNTHESIS) -e 'set argv {$(DESIGN) constraints/func.sdc $(GATED_EQUIVALENCE_DIR)/gates/in/synth}' \
		'rename synthesize synthesize_plain' \
		'proc synthesize {args} {synthesize_plain {*}$$args -stages $(GATED_EQUIVALENCE_DIR)/stages}' \
		'source tools/synth_gated.tcl' > $(GATED_EQUIVALENCE_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(GATED_EQUIVALENCE_DIR)/synth.log; exit 1; }
	cmp $(GATED_EQUIVALENCE_DIR)/gates/in/synth/$(TOP).synth.v $(GATED_NETLIST)
	grep -q 'clock_gates: as_enables' $(GATED_EQUIVALENCE_DIR)/gates/in/synth/hints/hints.lec
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib $(GATED_EQUIVALENCE_DIR)/gates/,$(EQUIVALENCE_LIBERTY_COPIES)) \
		$(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(THREADS) \
		--findings $(GATED_EQUIVALENCE_DIR)/findings.txt -o $(GATED_EQUIVALENCE_DIR)/gates/in/reference.v $(RTL_FILES) \
		> $(GATED_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(GATED_EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 tools/netlist_without_ports.py $(GATED_NETLIST) $(GATED_EQUIVALENCE_DIR)/gates/in/netlist.v $(TOP) \
		$(EQUIVALENCE_REMOVED_PORTS)
	if grep -E '$(EQUIVALENCE_X_FINDINGS)' $(GATED_EQUIVALENCE_DIR)/findings.txt; then \
		echo dont_care > $(GATED_EQUIVALENCE_DIR)/golden_x; \
	else \
		echo free > $(GATED_EQUIVALENCE_DIR)/golden_x; \
	fi
	$(call gated_job,gates,$$(cat $(GATED_EQUIVALENCE_DIR)/golden_x))

# CANDIDATE AGAINST THE GATED NETLIST
	cp $(GATED_EQUIVALENCE_DIR)/gates/in/netlist.v $(GATED_EQUIVALENCE_DIR)/restore/in/gated.v
	cp $(GATED_EQUIVALENCE_DIR)/gates/in/reference.v.boxes $(GATED_EQUIVALENCE_DIR)/restore/in/
	python3 tools/netlist_without_ports.py $(GATED_CANDIDATE) $(GATED_EQUIVALENCE_DIR)/restore/in/netlist.v $(TOP) \
		$(EQUIVALENCE_REMOVED_PORTS)
	$(call gated_job,restore,free)
