# HOLD TRACE
# Clock arrivals by branch before hold repair and the pins that the hold cells end on, for
# release 1.0 and release 2.0, beside a trial of release 2.0's tree stage with the spare flops
# off the tree while it is built and hung on its nearest leaves afterwards. Each layout's tree is
# built again from a copy of its placed database in the trace folder, and must come out as the
# tree stage's own reports. Nothing is written into a release's folder, and no release is rebuilt.
# A missing database fails the target.
TRACE_OUT := $(BUILD)/trace-hold
TRACE_SPARES ?= leaf

# trace folder, release folder, netlist, spare flops' clock pins during the tree
define trace_tree
	@for file in $(2)/place_detail.odb $(2)/cts.odb $(3); do \
	  test -f $$file || { echo "FAIL hold trace: $$file is missing"; exit 1; }; done
	@mkdir -p $(TRACE_OUT)/$(1)
	cp $(2)/place_detail.odb $(TRACE_OUT)/$(1)/
	TREE_SPARES=$(4) TREE_UNTIL=hold FLOW_OUT=$(TRACE_OUT)/$(1) FLOW_NETLIST=$(3) \
	  $(FLOW_RUN) scripts/tree_trial.tcl > $(TRACE_OUT)/$(1)/tree.log 2>&1 \
	  || { tail -n 20 $(TRACE_OUT)/$(1)/tree.log; exit 1; }
	BRANCH_DB=$(TRACE_OUT)/$(1)/tree.odb BRANCH_OUT=$(TRACE_OUT)/$(1)/tree FLOW_OUT=$(TRACE_OUT)/$(1) \
	  FLOW_NETLIST=$(3) $(FLOW_RUN) scripts/clock_branches.tcl > $(TRACE_OUT)/$(1)/branches.log 2>&1 \
	  || { tail -n 20 $(TRACE_OUT)/$(1)/branches.log; exit 1; }
endef

# trace folder, database, stage name
define trace_cells
	HOLD_DB=$(2) HOLD_OUT=$(TRACE_OUT)/$(1)/$(3) $(FLOW_RUN) scripts/hold_cell_ends.tcl \
	  > $(TRACE_OUT)/$(1)/$(3).hold_log 2>&1 || { tail -n 20 $(TRACE_OUT)/$(1)/$(3).hold_log; exit 1; }
	@tail -n 2 $(TRACE_OUT)/$(1)/$(3).hold_log
endef

# The tree built again must give the stage's own reports, byte for byte.
TRACE_SAME = for report in cts.tree cts.tree_clocks cts.hold_before_repair; do \
	  cmp -s $(TRACE_OUT)/$(1)/$$report $(2)/$$report \
	  || { echo "FAIL hold trace: $(TRACE_OUT)/$(1)/$$report differs from $(2)/$$report"; exit 1; }; done; \
	  echo "PASS hold trace: the tree of $(TRACE_OUT)/$(1) gives the reports of $(2)"

.PHONY: hold-trace hold-trace-release1.0 hold-trace-release2.0 hold-trace-trial hold-trace-same
hold-trace-release1.0:
	$(call trace_tree,release1.0,$(FLOW_OUT),$(FLOW_NETLIST),tree)
	@$(call TRACE_SAME,release1.0,$(FLOW_OUT))
	$(call trace_cells,release1.0,$(FLOW_OUT)/cts.odb,cts)
	$(call trace_cells,release1.0,$(FLOW_OUT)/final.odb,final)

hold-trace-release2.0:
	$(call trace_tree,release2.0,$(R2_FLOW),$(ECO_NETLIST),tree)
	@$(call TRACE_SAME,release2.0,$(R2_FLOW))
	$(call trace_cells,release2.0,$(R2_FLOW)/cts.odb,cts)
	$(call trace_cells,release2.0,$(R2_FLOW)/final.odb,final)

# The trial runs the whole tree stage, repair included, in a folder of its own.
hold-trace-trial:
	$(call trace_tree,trial,$(R2_FLOW),$(ECO_NETLIST),$(TRACE_SPARES))
	@mkdir -p $(TRACE_OUT)/trial-stage
	cp $(R2_FLOW)/place_detail.odb $(TRACE_OUT)/trial-stage/
	TREE_SPARES=$(TRACE_SPARES) TREE_UNTIL=end FLOW_OUT=$(TRACE_OUT)/trial-stage FLOW_NETLIST=$(ECO_NETLIST) \
	  $(FLOW_RUN) scripts/tree_trial.tcl > $(TRACE_OUT)/trial-stage/cts.log 2>&1 \
	  || { tail -n 20 $(TRACE_OUT)/trial-stage/cts.log; exit 1; }
	$(call trace_cells,trial,$(TRACE_OUT)/trial-stage/cts.odb,cts)
	@tail -n 3 $(TRACE_OUT)/trial-stage/cts.figures

hold-trace: hold-trace-release1.0 hold-trace-release2.0 hold-trace-trial
	python3 scripts/hold_trace.py $(TRACE_OUT)/release1.0 $(TRACE_OUT)/release2.0 --labels r1.0,r2.0 \
	  > $(TRACE_OUT)/releases.txt
	python3 scripts/hold_trace.py $(TRACE_OUT)/release2.0 $(TRACE_OUT)/trial --labels r2.0,trial \
	  > $(TRACE_OUT)/trial.txt
	@cat $(TRACE_OUT)/releases.txt $(TRACE_OUT)/trial.txt

# make hold-trace-same TRACE_NAME=release2.0 TRACE_FLOW=build/r2/flow
hold-trace-same:
	@$(call TRACE_SAME,$(TRACE_NAME),$(TRACE_FLOW))
