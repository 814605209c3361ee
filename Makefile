# Charadrius-HIU build

SHELL := /bin/bash
export BUILD := build
THREADS ?= 8

.PHONY: all test ci model signoff
all: place

include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include murphi/murphi.mk
-include scripts/scripts.mk
-include scripts/measure.mk
-include scripts/dft_checks.mk
-include scripts/views_check.mk
include eco/eco.mk
-include grade/grade.mk
-include eco/eco_layout.mk
-include grade/grade_layout.mk
-include compact/compact.mk
include eco/meco.mk
-include spare/spare.mk
-include meco/meco_layout.mk
include eco/eco2.mk
-include eco2/eco2_layout.mk
