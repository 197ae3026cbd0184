SHELL := /bin/bash
BUILD ?= build

.PHONY: all lint sim synth place signoff handoff model clean early ci

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/timing.mk
-include scripts/sim.mk
-include scripts/cases.mk
-include scripts/reset_uses.mk
-include scripts/gate_bench.mk
-include scripts/handoff.mk
-include scripts/picture.mk
-include scripts/census.mk
-include tests/proofs/proofs.mk
-include tests/proofs/reload_stable.mk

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

# Every level from a clean checkout to GDS, then one whole sign-off run at a
# time, partitions first because the top's levels check reads their runs,
# and the project's checks on the same build. The runs hold each level to the
# release bars against the figures in runs/signoff.csv; SIGNOFF_RECORD=1
# writes those figures instead, after a change that moves them (a run with
# the release bars can't). make drc-draw draws other DRC windows on the same
# build. Earlier releases build from their own commits (README).
SIGNOFF_JOBS ?= 14
SIGNOFF_LEVELS := dmc_channel dmc_port dmc_top
SIGNOFF_LAYOUTS := final views final-dmc_top
SIGNOFF_FLAGS := $(if $(SIGNOFF_RECORD),--record,--release)
PROJECT_CHECKS := check-targets flat-timing scan-shift xstate gate-latency bench-credits

.PHONY: handoff
signoff: $(SIGNOFF_LAYOUTS)
	@mkdir -p $(BUILD)/signoff
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$level.txt 2>&1; \
		tail -1 $(BUILD)/signoff/$$level.txt; \
		grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$level.txt || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

DRC_SEED ?= 1
.PHONY: drc-draw
drc-draw:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only drc --seed $(DRC_SEED) \
		  --out $(BUILD)/signoff/$${level}_drc_seed$(DRC_SEED) > $(BUILD)/signoff/$${level}_drc_seed$(DRC_SEED).txt 2>&1; \
		grep -E '^(PASS|FAIL|ERROR) +drc' $(BUILD)/signoff/$${level}_drc_seed$(DRC_SEED).txt || status=1; \
		grep -qE '^PASS +drc' $(BUILD)/signoff/$${level}_drc_seed$(DRC_SEED).txt || status=1; \
	done; exit $$status

handoff: handoff-release

clean:
	rm -rf $(BUILD)/*
