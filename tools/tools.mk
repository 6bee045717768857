# TOOLS
SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TIMER := sta

DESIGN := design.json
SYNTH_DIR := $(BUILD)/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# MACRO VIEWS
MACRO_GENERATOR := macros/generate_dual_clock_ram.py
MACRO_VIEWS := $(addprefix macros/dual_clock_ram_128x64,.lef .lib .v)

.PHONY: macro-views check-macros
macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: $(MACRO_GENERATOR)
	python3 $(MACRO_GENERATOR)

check-macros:
	python3 $(MACRO_GENERATOR) --out $(SYNTH_DIR)/macros
	for view in $(notdir $(MACRO_VIEWS)); do cmp macros/$$view $(SYNTH_DIR)/macros/$$view || exit 1; done
	openroad -no_init -exit macros/check_views.tcl > $(SYNTH_DIR)/macros/check_views.log 2>&1 \
		|| { tail -n 5 $(SYNTH_DIR)/macros/check_views.log; exit 1; }
	tail -n 1 $(SYNTH_DIR)/macros/check_views.log
	yosys -q -p "read_liberty -lib macros/dual_clock_ram_128x64.lib; read_verilog rtl/queue_ram.v; hierarchy -check -top queue_ram"
	verilator --lint-only -Wall --top-module queue_ram rtl/queue_ram.v macros/dual_clock_ram_128x64.v

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN) $(RTL_FILES) constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN) constraints/func.sdc $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth-modules
synth-modules: $(SYNTH_DIR)/modules/summary.rpt

$(SYNTH_DIR)/modules/summary.rpt: tools/synth.tcl tools/module_summary.py $(DESIGN) $(RTL_FILES) constraints/func.sdc $(MACRO_VIEWS)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN) constraints/func.sdc $(@D) modules > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	python3 tools/module_summary.py $(@D)/$(TOP).modules.v $(@D)/cells.rpt > $@
	cat $@

# CONSTRAINTS
CONSTRAINT_DIR := $(BUILD)/constraints
MODES := func shift capture

.PHONY: check-constraints
check-constraints: $(addprefix $(CONSTRAINT_DIR)/,$(addsuffix .log,$(MODES)))

$(CONSTRAINT_DIR)/%.log: constraints/%.sdc constraints/check.tcl $(SYNTH_NETLIST)
	mkdir -p $(CONSTRAINT_DIR)
	TOP=$(TOP) NETLIST=$(SYNTH_NETLIST) MODE_SDC=$< $(TIMER) -no_init -exit constraints/check.tcl > $@.part 2>&1 \
		|| { sed -n '/^NOTES/,$$p' $@.part; exit 1; }
	mv $@.part $@
	sed -n '/^NOTES/,$$p' $@

# SIGN-OFF CONFIGURATION
# The early run and the crossing search want the scan chains stitched, so
# they read the placed layout unless told otherwise.
PLACED_LAYOUT ?= $(BUILD)/flow/place_detail

.PHONY: check-signoff-design check-signoff-early check-crossings
check-signoff-design:
	signoff validate signoff/$(TOP).toml
	signoff run signoff/$(TOP).toml --only lock,design --out $(BUILD)/signoff-design

check-signoff-early:
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACED_LAYOUT).def --out $(CONSTRAINT_DIR)/signoff-early

check-crossings:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only crossings -D layout=$(PLACED_LAYOUT) --out $(CONSTRAINT_DIR)/signoff-crossings
