FLAT_DIR := $(BUILD)/flat_timing
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_SDC ?= constraints/dmc_top.sdc

# inputs, the top's routed netlist once there is one
FLAT_NETLIST_dmc_channel ?= $(BUILD)/pnr/dmc_channel/final.v
FLAT_NETLIST_dmc_port ?= $(BUILD)/pnr/dmc_port/final.v
FLAT_NETLIST_dmc_top ?= $(firstword $(wildcard $(BUILD)/pnr/dmc_top/final.v) $(BUILD)/pnr/dmc_top/place.v)
FLAT_SPEF_dmc_channel ?= $(BUILD)/pnr/dmc_channel/final.spef
FLAT_SPEF_dmc_port ?= $(BUILD)/pnr/dmc_port/final.spef
FLAT_SPEF_dmc_top ?= $(BUILD)/pnr/dmc_top/final.spef
FLAT_SPEF_u_ch0 ?= $(FLAT_SPEF_dmc_channel)
FLAT_SPEF_u_ch1 ?= $(FLAT_SPEF_dmc_channel)
FLAT_SPEF_u_ch2 ?= $(FLAT_SPEF_dmc_channel)
FLAT_SPEF_u_ch3 ?= $(FLAT_SPEF_dmc_channel)
FLAT_SPEF_u_port ?= $(FLAT_SPEF_dmc_port)

FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_SPEF := $(FLAT_FAULT_DIR)/u_ch2_resistance_x20.spef
FLAT_FAULT_SCALE := 20

# folder, run (mode_corner), development flag, parasitics of u_ch2
flat_session = mkdir -p $(1)/$(2) && FLAT_MODE=$(word 1,$(subst _, ,$(2))) FLAT_CORNER=$(word 2,$(subst _, ,$(2))) \
  FLAT_OUT=$(1)/$(2) FLAT_DEVELOPMENT=$(3) FLAT_SDC=$(FLAT_SDC) \
  FLAT_NETLIST_dmc_channel=$(FLAT_NETLIST_dmc_channel) FLAT_NETLIST_dmc_port=$(FLAT_NETLIST_dmc_port) \
  FLAT_NETLIST_dmc_top=$(FLAT_NETLIST_dmc_top) FLAT_SPEF_dmc_top=$(FLAT_SPEF_dmc_top) \
  FLAT_SPEF_u_ch0=$(FLAT_SPEF_u_ch0) FLAT_SPEF_u_ch1=$(FLAT_SPEF_u_ch1) FLAT_SPEF_u_ch2=$(4) \
  FLAT_SPEF_u_ch3=$(FLAT_SPEF_u_ch3) FLAT_SPEF_u_port=$(FLAT_SPEF_u_port) \
  $(PNR) scripts/flat_timing.tcl > $(1)/$(2)/flat_timing.log 2>&1; echo $$? > $(1)/$(2)/status

# The four sessions run side by side, one thread each, once the old
# results are gone: in one list with them, rm took the new logs.
flat_runs = rm -rf $(addprefix $(1)/,$(FLAT_RUNS)); \
  $(foreach run,$(FLAT_RUNS),( $(call flat_session,$(1),$(run),$(2),$(FLAT_SPEF_u_ch2)) ) &) wait

.PHONY: flat-timing flat-timing-development flat-timing-fault

flat-timing:
	@$(call flat_runs,$(FLAT_DIR),0)
	@python3 scripts/flat_timing_summary.py --title "flat timing, extracted parasitics of every level" \
	  --out $(FLAT_DIR)/summary.txt $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)) || { grep ^FAIL $(FLAT_DIR)/summary.txt | head -20; exit 1; }

# The top's nets go without parasitics here, so the summary fails on them
# and the figures only show where the partitions stand.
flat-timing-development:
	@$(call flat_runs,$(FLAT_DIR)/development,1)
	@python3 scripts/flat_timing_summary.py --title "DEVELOPMENT, top without parasitics, not a result" \
	  --out $(FLAT_DIR)/development/summary.txt $(addprefix $(FLAT_DIR)/development/,$(FLAT_RUNS)) \
	  || { grep ^FAIL $(FLAT_DIR)/development/summary.txt | head -20; exit 1; }

# u_ch2 gets parasitics with every resistance raised twentyfold, and the run
# must fail on u_ch2's own paths while u_ch0, with the same netlist, passes.
# It runs without the top's parasitics so that the fault is the only change
# between the copies.
flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_DIR)
	@python3 tests/cases/flat_timing_bad/scale_spef.py --factor $(FLAT_FAULT_SCALE) $(FLAT_SPEF_dmc_channel) $(FLAT_FAULT_SPEF)
	@rm -rf $(FLAT_FAULT_DIR)/func_SS && $(call flat_session,$(FLAT_FAULT_DIR),func_SS,1,$(FLAT_FAULT_SPEF))
	@python3 scripts/flat_timing_summary.py --title "fault case, u_ch2 resistances x $(FLAT_FAULT_SCALE)" \
	  --out $(FLAT_FAULT_DIR)/summary.txt $(FLAT_FAULT_DIR)/func_SS; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q '^FAIL func SS setup within u_ch2 ' $(FLAT_FAULT_DIR)/summary.txt \
	    && grep -q '^PASS func SS setup within u_ch0 ' $(FLAT_FAULT_DIR)/summary.txt; then \
	    grep 'setup within u_ch[02] ' $(FLAT_FAULT_DIR)/summary.txt; \
	    echo "flat-timing-fault: the raised resistances of u_ch2 fail its own paths"; \
	  else cat $(FLAT_FAULT_DIR)/summary.txt; echo "flat-timing-fault: the fault went undetected"; exit 1; fi

# Worst setup paths of every level by class of the timing plan, on the
# routed layout with its parasitics once there is one, on the placed one
# with estimated wires until then.
PATH_DIR := $(BUILD)/timing/paths
PATH_COUNT := 3000
PATH_LEVELS := dmc_channel dmc_port dmc_top

.PHONY: path-classes path-classes-fault

path-classes:
	@mkdir -p $(PATH_DIR)
	@status=0; for level in $(PATH_LEVELS); do \
	  if [ -f $(BUILD)/pnr/$$level/final.odb ]; then db=final.odb spef=$(BUILD)/pnr/$$level/final.spef; \
	  else db=place.odb spef=; fi; \
	  LEVEL=$$level OUT=$(BUILD)/pnr/$$level PNR_DIR=$(BUILD)/pnr FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) \
	    PATH_DB=$(BUILD)/pnr/$$level/$$db PATH_SPEF=$$spef SDC=constraints/$$level.sdc PATH_COUNT=$(PATH_COUNT) \
	    PATH_OUT=$(PATH_DIR)/$$level.tsv $(PNR) scripts/path_classes.tcl > $(PATH_DIR)/$$level.log 2>&1 \
	    || { echo "$$level: path report failed ($(PATH_DIR)/$$level.log)"; status=1; continue; }; \
	  echo "$$level, $$db"; python3 scripts/path_classes.py --level $$level $(PATH_DIR)/$$level.tsv || status=1; \
	done; exit $$status

# a path that no class takes and a line without a slack must each fail it
path-classes-fault:
	@python3 scripts/path_classes.py --level dmc_channel tests/cases/path_classes_bad/dmc_channel.tsv \
	  > $(BUILD)/path_classes_fault.log 2>&1; status=$$?; cat $(BUILD)/path_classes_fault.log; \
	  if [ $$status -ne 0 ] && grep -q "no class for somewhere_new" $(BUILD)/path_classes_fault.log \
	    && grep -q "unreadable line" $(BUILD)/path_classes_fault.log; then echo "path-classes-fault: both faults found"; \
	  else echo "path-classes-fault: a fault went undetected"; exit 1; fi
