CHECK_FLOORPLAN_LEVELS ?= dmc_channel dmc_port dmc_top
FLOORPLAN_FAULT_CASE := tests/cases/floorplan_bad/dmc_channel.def
FLOORPLAN_FAULTS := "FAIL macro .* orientation" "FAIL macro .* row" "FAIL macro .* pin edge" "FAIL macro halos" \
  "FAIL pins PHY" "FAIL routing layers pins" "FAIL scan coverage" "FAIL scan chain 0:"

.PHONY: check-floorplan check-floorplan-fault check-stage-log-fault

check-floorplan: $(foreach level,$(CHECK_FLOORPLAN_LEVELS),$(PNR_DIR)/$(level)/place.def)
	@status=0; for level in $(CHECK_FLOORPLAN_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --def $(PNR_DIR)/$$level/place.def --pnr-dir $(PNR_DIR) \
	    > $(PNR_DIR)/$$level/check_floorplan.txt; result=$$?; \
	  grep FAIL $(PNR_DIR)/$$level/check_floorplan.txt; tail -1 $(PNR_DIR)/$$level/check_floorplan.txt; \
	  [ $$result -eq 0 ] || status=1; done; exit $$status

# the deliberately wrong layout must fail with each of its faults named
check-floorplan-fault:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/check_floorplan.py --level dmc_channel --def $(FLOORPLAN_FAULT_CASE) --pnr-dir $(PNR_DIR) \
	  > $(BUILD)/checks/floorplan_fault.txt; result=$$?; missed=0; \
	  for fault in $(FLOORPLAN_FAULTS); do grep -q "$$fault" $(BUILD)/checks/floorplan_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "check-floorplan: $(FLOORPLAN_FAULT_CASE) fails on every fault it holds"; \
	  else cat $(BUILD)/checks/floorplan_fault.txt; echo "check-floorplan: a fault went undetected"; exit 1; fi

# a stage log with every kind of fault must fail, each one named
STAGE_LOG_FAULT_CASE := tests/cases/stage_log_bad/place.log
STAGE_LOG_FAULTS := "constraint matches nothing" "illegal macro" "unconstrained endpoint" "unconnected supply" "check did not run"

check-stage-log-fault:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/check_stage_log.py $(STAGE_LOG_FAULT_CASE) > $(BUILD)/checks/stage_log_fault.txt; result=$$?; missed=0; \
	  for fault in $(STAGE_LOG_FAULTS); do grep -q "$$fault" $(BUILD)/checks/stage_log_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "check-stage-log: $(STAGE_LOG_FAULT_CASE) fails on every fault it holds"; \
	  else cat $(BUILD)/checks/stage_log_fault.txt; echo "check-stage-log: a fault went undetected"; exit 1; fi

# targets that sign-off does not judge, on the routed partitions, the top's layout and the sign-off reports
TARGETS_OUT ?= $(BUILD)/checks
TARGETS_SIGNOFF_DIR ?= $(BUILD)/signoff
TARGETS_REPORTS ?= $(foreach level,dmc_top dmc_port dmc_channel,$(level)=$(TARGETS_SIGNOFF_DIR)/$(level))
TARGETS_FAULT_CASE := tests/cases/targets_bad
TARGETS_FAULTS := "utilization dmc_channel" "utilization dmc_port" "channels" "slvt dmc_top" "slvt dmc_port" \
  "slvt dmc_channel" "slvt strip" "cells" "macros" "ir VDD" "ir VSS"

.PHONY: check-targets check-targets-fault cell-census cell-census-fault

# cells of each routed level and of the strip by class, printed and kept as a table
CELL_CENSUS = python3 scripts/cell_census.py --pnr-dir $(PNR_DIR) --tsv $(TARGETS_OUT)/cell_census.tsv

check-targets:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/check_targets.py --pnr-dir $(PNR_DIR) $(foreach report,$(TARGETS_REPORTS),--report $(report)) \
	  > $(TARGETS_OUT)/targets.txt; result=$$?; cat $(TARGETS_OUT)/targets.txt; \
	  $(CELL_CENSUS) || result=1; exit $$result

cell-census:
	@mkdir -p $(TARGETS_OUT)
	@$(CELL_CENSUS)

# hand-written DEFs, one fault in each level: masters in no LEF, a COMPONENTS section short of its count, an unplaced component
CELL_CENSUS_FAULT_CASE := tests/cases/census_bad
CELL_CENSUS_FAULTS := "FAIL dmc_channel: .*master SDFHx9_ASAP7_75t_L is in no LEF" \
  "FAIL dmc_channel: .*master fakeregfile_16x16 is in no LEF" "FAIL dmc_port: .*COMPONENTS states 6, 4 read" \
  "FAIL dmc_top: .*unparsed component: - u_spine.tie_lo"

cell-census-fault:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/cell_census.py --pnr-dir $(CELL_CENSUS_FAULT_CASE)/pnr --tsv $(TARGETS_OUT)/cell_census_fault.tsv \
	  > $(TARGETS_OUT)/cell_census_fault.txt; result=$$?; missed=0; \
	  for fault in $(CELL_CENSUS_FAULTS); do grep -q "$$fault" $(TARGETS_OUT)/cell_census_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if grep -q "^all " $(TARGETS_OUT)/cell_census_fault.txt || [ -e $(TARGETS_OUT)/cell_census_fault.tsv ]; then echo "counted the bad case"; missed=1; fi; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "cell-census: $(CELL_CENSUS_FAULT_CASE) fails on every fault it holds"; \
	  else cat $(TARGETS_OUT)/cell_census_fault.txt; echo "cell-census: a fault went undetected"; exit 1; fi

# every check must fail on the bad case, each by its name, and none may pass
check-targets-fault:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/check_targets.py --pnr-dir $(TARGETS_FAULT_CASE)/pnr --signoff-dir $(TARGETS_FAULT_CASE)/signoff \
	  > $(TARGETS_OUT)/targets_fault.txt; result=$$?; missed=0; \
	  for fault in $(TARGETS_FAULTS); do grep -q "^FAIL $$fault:" $(TARGETS_OUT)/targets_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if grep -q "^PASS" $(TARGETS_OUT)/targets_fault.txt; then echo "passed on the bad case: $$(grep '^PASS' $(TARGETS_OUT)/targets_fault.txt | cut -d: -f1)"; missed=1; fi; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "check-targets: $(TARGETS_FAULT_CASE) fails every check by name"; \
	  else cat $(TARGETS_OUT)/targets_fault.txt; echo "check-targets: a fault went undetected"; exit 1; fi

# the channel outline of the first routed layout (49.9%) must fail the band
TARGETS_OUTLINE_CASE := $(BUILD)/checks/targets_outline_bad

.PHONY: check-targets-outline-fault

check-targets-outline-fault:
	@python3 tests/cases/targets_outline_bad/make_case.py $(TARGETS_OUTLINE_CASE)/pnr/dmc_channel/final.def
	@python3 scripts/check_targets.py --pnr-dir $(TARGETS_OUTLINE_CASE)/pnr --signoff-dir $(TARGETS_OUTLINE_CASE)/signoff \
	  > $(TARGETS_OUTLINE_CASE)/targets.txt; \
	  if grep -q "^FAIL utilization dmc_channel: 49.90%" $(TARGETS_OUTLINE_CASE)/targets.txt; then \
	    grep "^FAIL utilization dmc_channel" $(TARGETS_OUTLINE_CASE)/targets.txt; \
	    echo "check-targets: the first layout's channel outline fails the utilization band"; \
	  else cat $(TARGETS_OUTLINE_CASE)/targets.txt; echo "check-targets: the old outline went undetected"; exit 1; fi
