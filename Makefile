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
