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

# Steps run side by side on CI_JOBS slots. Each chain lists steps that write the same
# outputs, which run one after another: the lint negatives ahead of their lints, the sdram
# model ahead of sim-sdram, the bank testbench of sim-bank and sim-bank-cases, the
# instruction-set model and firmware of sim-core and sim-top, and the netlist of pack.
# The longest steps and chains start first.
CI_JOBS ?= 8
MUTANT_JOBS ?= 4
CI_CHAINS := lint-bank-negative,lint-bank lint-port-negative,lint-port lint-eth-negative,lint-eth \
             lint-host-negative,lint-host lint-rtl-cells,lint-top sim-sdram-model,sim-sdram \
             sim-bank,sim-bank-cases sim-core,sim-top synth,pack

# a failing step passes ci only while flow/listed_misses.tsv lists it with its reason
ci:
	@python3 flow/ci_steps.py --jobs $(CI_JOBS) --slots mutants=$(MUTANT_JOBS) \
	  $(addprefix --early ,synth mutants sim-bank-negative sim-core sim-top sim-sdram-model sim-bank) \
	  $(addprefix --chain ,$(CI_CHAINS)) $(CI_STEPS)
