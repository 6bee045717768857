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
# The README's picture is the latest signed-off release's routed layout, scaled down.
doc/layout.png: $(R21_FLOW)/routed.png
	convert $< -resize 330x -colors 64 $@

# Release 3.0's routed layout, while it is not signed off.
doc/layout_r3.png: $(R3_FLOW)/routed.png
	convert $< -resize 330x -colors 64 $@

# SIGN-OFF
# Release 1.0's layout, release 1.1's ECO on it, release 2.0's layout, release 2.1's ECO on it and
# release 3.0's layout, each through the project's own checks and the sign-off command side by
# side. A failed check does not stop the sign-off run, but fails the target at its end. A run that moves the main figures is made with
# SIGNOFF_FLAGS=--record, which rewrites runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)-eco1
SIGNOFF_R2_OUT := $(BUILD)/signoff/$(TOP)-r2
SIGNOFF_R21_OUT := $(BUILD)/signoff/$(TOP)-r21
SIGNOFF_R3_OUT := $(BUILD)/signoff/$(TOP)-r3
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-release1.0 signoff-eco1 signoff-r2 signoff-r21 signoff-r3
.PHONY: release1.0-identity release2.0-identity release2.1-identity
signoff: signoff-release1.0 signoff-eco1 signoff-r2 signoff-r21 signoff-r3

signoff-release1.0: layout check-macros release1.0-identity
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

# Release 2.0's drop-in is judged against release 1.1's routed DEF, so the ECO is built first.
signoff-r2: r2-layout eco1 check-macros
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k r2-checks > $(BUILD)/signoff/r2-checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/r2-checks.status; } & \
	signoff run signoff/$(TOP)_r2.toml -j $(THREADS) --out $(SIGNOFF_R2_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/r2-checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/r2-checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on release 2.0's layout, see above"; exit 1; }

# Release 2.1 is judged against release 2.0's routed DEF, which must be run r20's.
signoff-r21: r21-layout check-macros release2.0-identity release2.1-identity
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k r21-checks > $(BUILD)/signoff/r21-checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/r21-checks.status; } & \
	signoff run signoff/$(TOP)_r21.toml -j $(THREADS) --out $(SIGNOFF_R21_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/r21-checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/r21-checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on release 2.1's layout, see above"; exit 1; }
	$(MAKE) --no-print-directory r21-drc-draws
	$(MAKE) --no-print-directory r21-drc-windows

# Release 3.0's drop-in is judged against release 2.1's routed DEF, which must be run r24's.
signoff-r3: r3-layout check-macros release2.1-identity
	@mkdir -p $(BUILD)/signoff
	{ $(MAKE) --no-print-directory -k r3-checks > $(BUILD)/signoff/r3-checks.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/r3-checks.status; } & \
	signoff run signoff/$(TOP)_r3.toml -j $(THREADS) --out $(SIGNOFF_R3_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	wait; cat $(BUILD)/signoff/r3-checks.log; exit $$status
	@test "$$(cat $(BUILD)/signoff/r3-checks.status)" = 0 \
	  || { echo "FAIL: a project check failed on release 3.0's layout, see above"; exit 1; }

# RELEASE 1.0 REBUILT
# Release 1.0's routed DEF must come out of the shared scripts exactly as in run r15.
RELEASE_1_0_DEF_SHA256 := 8c6c028bc49b0693e2a8ae55ca2923d5f6f3abc33efd5d91477d00103a73196b

release1.0-identity: $(FLOW_OUT)/final.def
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_1_0_DEF_SHA256) ]; then echo "PASS release 1.0 rebuilt: final.def $$sum"; \
	else echo "FAIL release 1.0 rebuilt: final.def $$sum, run r15 had $(RELEASE_1_0_DEF_SHA256)"; exit 1; fi

# RELEASE 2.0 REBUILT
# Release 2.1's ECO starts from release 2.0's routed DEF as run r20 wrote it.
RELEASE_2_0_DEF_SHA256 := 343c08a7304a1ded16d9c6619b82c0bcbae61193b30ec8e98f4b33f9211eea0f

release2.0-identity: r2-layout
	@sum=$$(sha256sum < $(R2_FLOW)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_2_0_DEF_SHA256) ]; then echo "PASS release 2.0 rebuilt: final.def $$sum"; \
	else echo "FAIL release 2.0 rebuilt: final.def $$sum, run r20 had $(RELEASE_2_0_DEF_SHA256)"; exit 1; fi

# RELEASE 2.1 REBUILT
# Release 3.0's frozen pins are read from release 2.1's routed DEF as run r24 wrote it.
RELEASE_2_1_DEF_SHA256 := 7388c8a378412a0c879e3adc9141964a64cc139b8fe256ea161d2ca6d23744cd

release2.1-identity: r21-layout
	@sum=$$(sha256sum < $(R21_FLOW)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_2_1_DEF_SHA256) ]; then echo "PASS release 2.1 rebuilt: final.def $$sum"; \
	else echo "FAIL release 2.1 rebuilt: final.def $$sum, run r24 had $(RELEASE_2_1_DEF_SHA256)"; exit 1; fi
