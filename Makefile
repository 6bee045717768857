# RIBWORT-MPCP BUILD
SHELL := /bin/bash
TOP := ribwort_mpcp
BUILD := build
THREADS ?= 4

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include ci.mk
-include flow/eco.mk
-include flow/release2.mk
-include flow/handoff.mk

# RESETS
# Every register must take its reset synchronously, so that a reset asserted
# at any time can never tear a register that survives it.
.PHONY: async_resets
async_resets: $(BUILD)/synth/$(TOP).synth.v
	python3 scripts/check_async_resets.py $<

# PICTURE
# The README's picture is the latest release's routed layout, scaled down.
doc/layout.png: $(ECO_FLOW)/routed.png
	convert $< -resize 330x -colors 64 $@

# SIGN-OFF
# Release 1.0's layout and release 1.1's ECO on it, each through the project's own checks and
# the sign-off command side by side. A failed check does not stop the sign-off run, but fails the
# target at its end. A run that moves the main figures is made with SIGNOFF_FLAGS=--record, which
# rewrites runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)-eco1
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-release1.0 signoff-eco1
signoff: signoff-release1.0 signoff-eco1

signoff-release1.0: layout check-macros
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k checks async_resets > $(BUILD)/signoff/checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/checks.status; } & \
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on release 1.0's layout, see above"; exit 1; }

signoff-eco1: eco1-layout check-macros
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k eco1-checks > $(BUILD)/signoff/eco1-checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/eco1-checks.status; } & \
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/eco1-checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/eco1-checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on the ECO's layout, see above"; exit 1; }
