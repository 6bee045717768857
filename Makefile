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

# SIGN-OFF
# The whole flow to GDS, the project's own checks, then every check of the
# sign-off command. A failed own check does not stop the sign-off run.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

.PHONY: signoff
signoff: layout
	-$(MAKE) --no-print-directory -k checks
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(SIGNOFF_OUT)
