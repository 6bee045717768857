# RIBWORT-MPCP BUILD
SHELL := /bin/bash
TOP := ribwort_mpcp
BUILD := build
THREADS ?= 4

.PHONY: all
all: r31-layout

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/power.mk
-include scripts/checks.mk
-include ci.mk
-include flow/eco.mk
-include flow/release2.mk
-include flow/release21.mk
-include flow/release3.mk
-include flow/release31.mk
-include flow/handoff.mk
-include scripts/hold_trace.mk

# RESETS
# Every register must take its reset synchronously, so that a reset asserted
# at any time can never tear a register that survives it.
.PHONY: async_resets
async_resets: $(BUILD)/synth/$(TOP).synth.v
	python3 scripts/check_async_resets.py $<

# PICTURE
# The README's picture is release 3.1's routed layout, scaled down.
doc/layout.png: $(R31_FLOW)/routed.png
	convert $< -resize 330x -colors 64 $@

# SIGN-OFF
# Release 3.1's layout through the project's own checks and the sign-off command side by side. A
# failed check does not stop the sign-off run, but fails the target at its end. A run that moves
# the main figures is made with SIGNOFF_FLAGS=--record, which rewrites runs/signoff.csv. Releases
# 1.0 to 3.0 have configurations of their own in signoff/, which make no longer runs.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-r31
SIGNOFF_FLAGS ?=

.PHONY: signoff release2.0-identity
signoff: r31-layout check-macros release2.0-identity
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k r31-checks > $(BUILD)/signoff/r31-checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/r31-checks.status; } & \
	signoff run signoff/$(TOP)_r31.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/r31-checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/r31-checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on release 3.1's layout, see above"; exit 1; }

# RELEASE 2.0 REBUILT
# Release 3.1's frozen pins and outline are read from release 2.0's routed DEF as run r20 wrote it.
RELEASE_2_0_DEF_SHA256 := 343c08a7304a1ded16d9c6619b82c0bcbae61193b30ec8e98f4b33f9211eea0f

release2.0-identity: r2-layout
	@sum=$$(sha256sum < $(R2_FLOW)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_2_0_DEF_SHA256) ]; then echo "PASS release 2.0 rebuilt: final.def $$sum"; \
	else echo "FAIL release 2.0 rebuilt: final.def $$sum, run r20 had $(RELEASE_2_0_DEF_SHA256)"; exit 1; fi
