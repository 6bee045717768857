# POWER ANALYSIS
# Release 2.1's standard-cell power of a sign-off power run, in tables beside each register
# group's clock and data activity on the workload. The release's files are read as they stand and
# are never prerequisites, so that no rule of the release can start from here, and every call runs
# the whole analysis again. BENCH_DIR and the RAM model's rule come from the bench's make file,
# which must be included first.
POWER_OUT := $(BUILD)/power
POWER_INSTANCES ?= $(BUILD)/signoff/ribwort_mpcp-r21/power/instances.tsv
POWER_REPORT ?= $(patsubst %/power/instances.tsv,%/report.json,$(POWER_INSTANCES))
POWER_SIGNOFF_ACTIVITY ?= $(patsubst %/power/instances.tsv,%/activity/activity.tcl,$(POWER_INSTANCES))
POWER_NETLIST ?= $(BUILD)/r21/flow/final.v
POWER_REGISTERS ?= $(BUILD)/r21/synth/registers.tsv
POWER_DESIGN := eco/r21-design.json
POWER_SOURCE := $(BUILD)/r21/src
POWER_CONDITIONS := scripts/power_conditions.tsv
POWER_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
POWER_SEED ?= 1
POWER_PERIOD_NS ?= 0.8

-include tools/simulate.mk
SIMULATE_RTL_RANDOM ?= echo "ERROR no simulator command, which tools/simulate.mk gives"; false

POWER_FILES = $(shell python3 -c 'import json; design = json.load(open("$(POWER_DESIGN)")); \
  print(" ".join(design["bench"]["files"] + design["files"]))') \
  $(POWER_SOURCE)/macros/dual_clock_ram_128x64.v $(BENCH_DIR)/fakeram_256x64.v \
  $(POWER_SOURCE)/tb/cells/ICGx1_ASAP7_75t_R.v

.PHONY: power-analysis
power-analysis: $(BENCH_DIR)/fakeram_256x64.v
	@for file in $(POWER_INSTANCES) $(POWER_REPORT) $(POWER_SIGNOFF_ACTIVITY) $(POWER_NETLIST) $(POWER_REGISTERS) $(POWER_KIT_LEF) $(POWER_FILES); do \
	  test -f $$file || { echo "FAIL power analysis: $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_OUT)

# groups and counting module
	python3 scripts/power_groups.py $(POWER_NETLIST) $(POWER_REGISTERS) --groups $(POWER_OUT)/groups.tsv
	python3 scripts/power_monitor.py $(POWER_OUT)/groups.tsv $(POWER_OUT)/activity.sv --conditions $(POWER_CONDITIONS)

# workload
	@printf '%s\n' $(abspath $(POWER_FILES) $(POWER_OUT)/activity.sv) > $(POWER_OUT)/files.f
	$(call SIMULATE_RTL_RANDOM,$(POWER_OUT)/files.f,ribwort_mpcp_tb,+test=workload +period_ns=$(POWER_PERIOD_NS),ribwort_mpcp,$(POWER_SEED)) \
	  > $(POWER_OUT)/workload.log 2>&1 || { tail -n 20 $(POWER_OUT)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER_OUT)/workload.log \
	  || { echo "FAIL power analysis: the workload did not pass, see $(POWER_OUT)/workload.log"; exit 1; }
	sed -n 's/^ACTIVITY //p' $(POWER_OUT)/workload.log > $(POWER_OUT)/counts.txt
	@expected=$$(( $$(wc -l < $(POWER_OUT)/groups.tsv) + $$(wc -l < $(POWER_CONDITIONS)) + 4 )); \
	  test $$(wc -l < $(POWER_OUT)/counts.txt) -eq $$expected \
	  || { echo "FAIL power analysis: $$(wc -l < $(POWER_OUT)/counts.txt) activity lines, expected $$expected"; exit 1; }

# tables
	python3 scripts/power_groups.py $(POWER_NETLIST) $(POWER_REGISTERS) --power $(POWER_INSTANCES) \
	  --report $(POWER_REPORT) --counts $(POWER_OUT)/counts.txt --signoff-activity $(POWER_SIGNOFF_ACTIVITY) \
	  --kit-lef $(POWER_KIT_LEF) \
	  --out $(POWER_OUT) | tee $(POWER_OUT)/summary.txt; \
	  test $${PIPESTATUS[0]} -eq 0
