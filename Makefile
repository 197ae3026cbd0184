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

# every level from a clean checkout to GDS, then one whole sign-off run at a
# time, partitions first because the top's levels check reads their runs
SIGNOFF_JOBS ?= 8
SIGNOFF_LEVELS := dmc_channel dmc_port dmc_top
PROJECT_CHECKS := check-targets flat-timing scan-shift xstate

signoff: final views final-dmc_top
	@mkdir -p $(BUILD)/signoff
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff/$$level.txt 2>&1; \
		tail -1 $(BUILD)/signoff/$$level.txt; \
		grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$level.txt || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# hand-off views of every level
HANDOFF := $(BUILD)/handoff

handoff: final views final-dmc_top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in $(PARTITIONS); do \
		mkdir -p $(HANDOFF)/$$level && \
		cp $(PNR_DIR)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
		cp $(PNR_DIR)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef && \
		for corner in $(VIEW_CORNERS); do cp $(PNR_DIR)/$$level/$${level}_$$corner.lib $(HANDOFF)/$$level/; done && \
		cp $(PNR_DIR)/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
		cp $(PNR_DIR)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef && \
		cp constraints/$$level.sdc $(HANDOFF)/$$level/$$level.sdc || exit 1; \
	done
	mkdir -p $(HANDOFF)/dmc_top
	cp $(PNR_DIR)/dmc_top/final.gds $(HANDOFF)/dmc_top/dmc_top.gds
	cp $(PNR_DIR)/dmc_top/final.v $(HANDOFF)/dmc_top/dmc_top.v
	cp $(PNR_DIR)/dmc_top/final.spef $(HANDOFF)/dmc_top/dmc_top.spef
	cp constraints/dmc_top.sdc $(HANDOFF)/dmc_top/dmc_top.sdc
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

clean:
	rm -rf $(BUILD)/*
