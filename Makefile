SHELL := /bin/bash
BUILD ?= build

.PHONY: all lint sim synth place signoff model clean early ci

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

# constraints of every level before routing, on the placed DEF where there is one
EARLY_LEVELS := dmc_channel dmc_port dmc_top

early: synth
	@for level in $(EARLY_LEVELS); do \
		input=$$(ls $(BUILD)/pnr/$$level/place.def 2>/dev/null || echo $(BUILD)/syn/$$level/netlist.v); \
		signoff run signoff/$$level.toml --early $$input > $(BUILD)/syn/early_$$level.txt 2>&1; \
		tail -1 $(BUILD)/syn/early_$$level.txt; \
		grep -q '^SIGNOFF PARTIAL' $(BUILD)/syn/early_$$level.txt || exit 1; \
	done

# the checks that run on every landing, with one closing line
ci:
	CI_TOP_CHECKS=,coverage,mutants scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
