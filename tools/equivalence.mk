# EQUIVALENCE
# eqcheck proves the last netlist of the layout flow equal to a reference that gatesyn writes
# from the RTL, with the macros compared at their pins. It refuses a path through a link and
# inputs in its working folder, so it runs in the real folder with every input one below.
EQUIVALENCE_DIR ?= $(BUILD)/ci/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_OUT)/place_detail.v
EQUIVALENCE_WALL_S ?= 900

# The resets are held for the shortest time that the interface allows.
EQUIVALENCE_RESET_CYCLES ?= 8
EQUIVALENCE_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))) \
  $(FLOW_MACRO_LIBS)
EQUIVALENCE_LIBERTY_COPIES = $(addprefix in/lib/,$(patsubst %.gz,%,$(notdir $(EQUIVALENCE_LIBERTY))))

# Scan is compared in functional mode. The scan outputs, which the RTL ties low until the
# chains are stitched, come off both designs.
EQUIVALENCE_REMOVED_PORTS := scan_out

# Clocks and resets as the design description lists them
EQUIVALENCE_CLOCKS = $(shell python3 -c 'import json; \
  print(", ".join(clock["port"] for clock in json.load(open("$(DESIGN)"))["clocks"]))')
EQUIVALENCE_RESETS = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN)")); \
  print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") \
  for reset in [design["reset"]] + design.get("more_resets", [])))')

# An x of the reference, such as a read past the end of an array, may take any value only where
# the findings name one.
EQUIVALENCE_X_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)

# The proof needs the inner stages of synthesis as hints, and the synthesis script writes none.
# It therefore runs again here with its synthesize command told to write them. The same inputs
# give the same netlist byte for byte, which is checked, so the stages belong to the netlist that
# the layout took.
.PHONY: equivalence
equivalence: $(FLOW_OUT)/place_detail.odb $(SYNTH_NETLIST) tools/equivalence.yaml tools/netlist_without_ports.py $(RTL_FILES)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib
	for lib in $(EQUIVALENCE_LIBERTY); do \
		case $$lib in \
			*.gz) gzip -dc $$lib > $(EQUIVALENCE_DIR)/in/lib/$$(basename $$lib .gz) ;; \
			*) cp $$lib $(EQUIVALENCE_DIR)/in/lib/ ;; \
		esac; \
	done
	$(SYNTHESIS) -e 'set argv {$(DESIGN) constraints/func.sdc $(EQUIVALENCE_DIR)/synth}' \
		'rename synthesize synthesize_plain' \
		'proc synthesize {args} {synthesize_plain {*}$$args -stages $(EQUIVALENCE_DIR)/in/stages}' \
		'source tools/synth.tcl' > $(EQUIVALENCE_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_DIR)/synth.log; exit 1; }
	cmp $(EQUIVALENCE_DIR)/synth/$(TOP).synth.v $(SYNTH_NETLIST)
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib $(EQUIVALENCE_DIR)/,$(EQUIVALENCE_LIBERTY_COPIES)) \
		$(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(THREADS) \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 tools/netlist_without_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v $(TOP) \
		$(EQUIVALENCE_REMOVED_PORTS)
	golden_x=free; \
	if grep -qE '$(EQUIVALENCE_X_FINDINGS)' $(EQUIVALENCE_DIR)/findings.txt; then \
		golden_x=dont_care; \
		grep -E '$(EQUIVALENCE_X_FINDINGS)' $(EQUIVALENCE_DIR)/findings.txt; \
	fi; \
	sed -e 's|@TOP@|$(TOP)|' \
		-e "s|@LIBERTY@|$(subst $(equivalence_space),$(equivalence_comma) ,$(foreach lib,$(EQUIVALENCE_LIBERTY_COPIES),'$(lib)'))|" \
		-e "s|@GOLDEN_X@|$$golden_x|" \
		-e 's|@CLOCKS@|$(EQUIVALENCE_CLOCKS)|' \
		-e 's|@RESETS@|$(EQUIVALENCE_RESETS)|' \
		-e 's|@RESET_CYCLES@|$(EQUIVALENCE_RESET_CYCLES)|' \
		-e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' \
		tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	! grep -n '@[A-Z_]*@' $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -v 'the search is at work' run.log | tail -n 6; exit $$status
