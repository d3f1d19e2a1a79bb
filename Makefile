SHELL := /bin/bash
.DEFAULT_GOAL := ci

include $(sort $(wildcard mk/*.mk))

# sub-targets of every area, found by name in the make fragments
area_targets = $(sort $(shell sed -n -E 's/^($(1)-[A-Za-z0-9_.-]+)[[:space:]]*:([^=].*)?$$/\1/p' mk/*.mk))

LINT_TARGETS := $(call area_targets,lint)
SIM_TARGETS := $(call area_targets,sim)
OOC_TARGETS := $(call area_targets,ooc)
RELEASE_TARGETS := $(call area_targets,release)

CHECK_TARGETS := check-lpf check-lpf-negative check-io-budget check-io-budget-negative check-ci-steps

.PHONY: lint sim synth pack pnr ooc mutants release ci $(LINT_TARGETS) $(SIM_TARGETS) \
        $(OOC_TARGETS) $(RELEASE_TARGETS) $(CHECK_TARGETS)

lint: $(LINT_TARGETS) $(CHECK_TARGETS)

sim: $(SIM_TARGETS)

ooc: $(OOC_TARGETS)

release: pnr $(RELEASE_TARGETS)

CI_STEPS := $(LINT_TARGETS) $(CHECK_TARGETS) $(SIM_TARGETS) synth pack mutants

check-ci-steps:
	bash flow/check_ci_steps.sh

# a failing step passes ci only while flow/listed_misses.tsv lists it with its reason
ci:
	@python3 flow/ci_steps.py --early synth $(CI_STEPS)
