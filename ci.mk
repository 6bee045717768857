# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_LOGS := $(CI_DIR)/logs

# Every check of the function runs on release 3.1's configuration, whose bench and RTL are the
# patched copy's.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

-include tools/equivalence.mk

# STEPS
# Each step records its verdict and wall time in a result file and never stops make itself, so
# that every step reports. The function checks run beside the layout, and the steps that read
# the placed design wait for it. The equivalence check waits for the floorplan check as well, so
# that no two runs of make judge the layout stamps at once.
CI_STEPS := function place floorplan equivalence early

CI_COMMAND_function = $(MAKE) --no-print-directory r31-release-source \
  && signoff run signoff/$(TOP)_r31.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function
CI_COMMAND_place = $(MAKE) --no-print-directory r31-place
CI_COMMAND_floorplan = $(MAKE) --no-print-directory r31-floorplan-check
CI_COMMAND_equivalence = $(MAKE) --no-print-directory r31-equivalence R31_EQUIVALENCE_NETLIST=$(R31_FLOW)/place_detail.v
CI_COMMAND_early = signoff run signoff/$(TOP)_r31.toml -j $(THREADS) --early $(R31_FLOW)/place_detail.def \
  --out $(CI_DIR)/early

CI_NEEDS_floorplan := place
CI_NEEDS_equivalence := place
CI_NEEDS_early := place
CI_AFTER_equivalence := floorplan

define ci_step
$(CI_DIR)/$(1).result: $(foreach step,$(CI_NEEDS_$(1)),$(CI_DIR)/$(step).result) \
  | $(foreach step,$(CI_AFTER_$(1)),$(CI_DIR)/$(step).result)
	@mkdir -p $(CI_LOGS)
	@start=$$$$(date +%s); \
	blocked=""; \
	for need in $(CI_NEEDS_$(1)); do \
		grep -q '^pass ' $(CI_DIR)/$$$$need.result || blocked="$$$$blocked $$$$need"; \
	done; \
	if [ -n "$$$$blocked" ]; then \
		echo "not run: failed step$$$$blocked" > $(CI_LOGS)/$(1).log; \
		verdict=fail; \
	elif $$(CI_COMMAND_$(1)) > $(CI_LOGS)/$(1).log 2>&1; then \
		verdict=pass; \
	else \
		verdict=fail; \
	fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "$$$$verdict $$$$seconds" > $$@; \
	echo "$(1): $$$$verdict after $$$$seconds s"
endef

$(foreach step,$(CI_STEPS),$(eval $(call ci_step,$(step))))

# SUMMARY
# The patched copy is made once, before the steps that read it run side by side.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)/*.result $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	-@$(MAKE) --no-print-directory r31-release-source > $(CI_LOGS)/source.log 2>&1
	-@$(MAKE) --no-print-directory -j 3 $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).result)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		verdict=missing; seconds=0; \
		test -f $(CI_DIR)/$$step.result && read verdict seconds < $(CI_DIR)/$$step.result; \
		if [ "$$verdict" != pass ]; then \
			echo "---- $$step, last lines of $(CI_LOGS)/$$step.log"; \
			grep -v 'the search is at work' $(CI_LOGS)/$$step.log | tail -n 25; \
		fi; \
	done; \
	for step in $(CI_STEPS); do \
		verdict=missing; seconds=0; \
		test -f $(CI_DIR)/$$step.result && read verdict seconds < $(CI_DIR)/$$step.result; \
		printf '%-12s %-4s %6s s\n' $$step "$$verdict" "$$seconds"; \
		if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
