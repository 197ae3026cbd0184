HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(PARTITIONS) dmc_top
HANDOFF_MODES := func shift
HANDOFF_CHECKS := $(BUILD)/checks
HANDOFF_LOGS := $(BUILD)/checks/handoff
PHY_PIN_ORDER := flow/dmc_channel/phy_pins.txt
PHY_FAULT_CASE := tests/cases/handoff_bad/phy_swapped.def
PHY_FAULTS := "FAIL ch2 order: ch2_phy_addr\[4\] and ch2_phy_addr\[5\] swapped"
SCAN_FAULT_CASE := tests/cases/handoff_bad/scan_mixed
SCAN_CLOCK_FAULTS := "FAIL chain 1 clock: flops of core_clk ring_clk" "FAIL chain 0 constraints: scan_out\[0\] is timed on ring_clk"
CLOCK_FAULT_CASE := tests/cases/handoff_bad/clocks/dmc_top_slow.lib
MANIFEST_FAULT_CASE := tests/cases/handoff_bad/manifest
MANIFEST_FAULTS := "differs dmc_top/dmc_top.gds" "only in b dmc_top/dmc_top_fast.lib" "FAIL unparsed"

.PHONY: handoff-release top-views handoff-fault handoff-phy-fault handoff-scan-fault handoff-clock-fault handoff-manifest-fault \
  handoff-compare

# top abstract and one timing model a corner, each in a session of its own
TOP_VIEW_FILES := $(PNR_DIR)/dmc_top/dmc_top.lef $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/dmc_top/dmc_top_$(corner).lib)
TOP_VIEW_INPUTS := $(PNR_DIR)/dmc_top/final.odb $(TOP_VIEWS) $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/$(level).lef) \
  $(TOP_LAYOUT) flow/dmc_top/views.tcl

top-views: $(TOP_VIEW_FILES)

$(PNR_DIR)/dmc_top/dmc_top.lef: $(TOP_VIEW_INPUTS)
	export VIEW=lef && $(call run_corner_stage,dmc_top,view_lef,flow/dmc_top/views.tcl,slow)

$(PNR_DIR)/dmc_top/dmc_top_%.lib: $(TOP_VIEW_INPUTS)
	export VIEW=liberty && $(call run_corner_stage,dmc_top,view_$*,flow/dmc_top/views.tcl,$*)

# The constraints of each mode are written as the timer resolves them on
# the routed layout, so that they need none of this project's files.
handoff-release: final views final-dmc_top top-views
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF)/budgets $(HANDOFF)/tables $(HANDOFF_LOGS)

	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(PNR_DIR)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(PNR_DIR)/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(PNR_DIR)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $(PNR_DIR)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef || exit 1; \
	  for corner in $(VIEW_CORNERS); do cp $(PNR_DIR)/$$level/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; done; \
	done

	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/sdc_$${level}_$$mode.log; \
	  LEVEL=$$level OUT=$(PNR_DIR)/$$level PNR_DIR=$(PNR_DIR) FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) CORNERS=slow \
	    SDC=constraints/$$level.sdc HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	    $(PNR) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done

	for level in $(PARTITIONS); do { \
	  echo "# $$level port budgets: the constraints that $$level is closed against in both modes,"; \
	  echo "# copied from constraints/$$level.sdc by scripts/handoff.mk at commit $$(git rev-parse --short HEAD)."; \
	  echo "# Their derivation is in the Pomelo-DMC Specification, section Timing budgets"; \
	  echo "# (Link budget, Budgets per partition). Each mode resolved on the routed layout"; \
	  echo "# is in $$level/$${level}_func.sdc and $$level/$${level}_shift.sdc."; \
	  echo; cat constraints/$$level.sdc; } > $(HANDOFF)/budgets/$$level.sdc || exit 1; \
	done

	python3 scripts/handoff_phy_pins.py --def $(PNR_DIR)/dmc_top/final.def --channel-def $(PNR_DIR)/dmc_channel/final.def \
	  --order $(PHY_PIN_ORDER) --table $(HANDOFF)/tables/phy_pins.csv > $(HANDOFF_LOGS)/phy_pins.log; \
	  status=$$?; grep -v '^PASS' $(HANDOFF_LOGS)/phy_pins.log; exit $$status
	python3 scripts/handoff_scan.py --top dmc_top --sdc $(HANDOFF)/dmc_top/dmc_top_shift.sdc \
	  --table $(HANDOFF)/tables/scan_chains.csv $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v) \
	  > $(HANDOFF_LOGS)/scan_chains.log; status=$$?; cat $(HANDOFF_LOGS)/scan_chains.log; exit $$status
	cp $(PNR_DIR)/dmc_top/power_sources.toml $(HANDOFF)/tables/power_sources.toml
	python3 scripts/handoff_clocks.py --table $(HANDOFF)/tables/clock_insertion.csv \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))

	python3 scripts/handoff_manifest.py --root $(HANDOFF) --levels "$(HANDOFF_LEVELS)" --corners "$(VIEW_CORNERS)" \
	  --modes "$(HANDOFF_MODES)"

# the checks of the hand-off must fail on their bad cases, each fault named
handoff-fault: handoff-phy-fault handoff-scan-fault handoff-clock-fault handoff-manifest-fault

handoff-phy-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/handoff_phy_pins.py --def $(PHY_FAULT_CASE) --order $(PHY_PIN_ORDER) \
	  --table $(HANDOFF_CHECKS)/phy_fault.csv > $(HANDOFF_CHECKS)/phy_fault.txt; result=$$?; missed=0; \
	  for fault in $(PHY_FAULTS); do grep -q "^$$fault" $(HANDOFF_CHECKS)/phy_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "handoff-phy-fault: $(PHY_FAULT_CASE) fails on its swapped pair"; \
	  else cat $(HANDOFF_CHECKS)/phy_fault.txt; echo "handoff-phy-fault: a fault went undetected (exit $$result)"; exit 1; fi

handoff-scan-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/handoff_scan.py --top dmc_top --sdc $(SCAN_FAULT_CASE).sdc --table $(HANDOFF_CHECKS)/scan_fault.csv \
	  $(SCAN_FAULT_CASE).v > $(HANDOFF_CHECKS)/scan_fault.txt; result=$$?; missed=0; \
	  for fault in $(SCAN_CLOCK_FAULTS); do grep -q "^$$fault" $(HANDOFF_CHECKS)/scan_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "handoff-scan-fault: $(SCAN_FAULT_CASE).v fails on its mixed chain and its wrong clock"; \
	  else cat $(HANDOFF_CHECKS)/scan_fault.txt; echo "handoff-scan-fault: a fault went undetected (exit $$result)"; exit 1; fi

handoff-clock-fault:
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/handoff_clocks.py --table $(HANDOFF_CHECKS)/clock_fault.csv $(CLOCK_FAULT_CASE) \
	  > $(HANDOFF_CHECKS)/clock_fault.txt; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "^FAIL .*no clock pin with clock tree tables" $(HANDOFF_CHECKS)/clock_fault.txt; then \
	    echo "handoff-clock-fault: $(CLOCK_FAULT_CASE) fails for its clock pin without tree tables"; \
	  else cat $(HANDOFF_CHECKS)/clock_fault.txt; echo "handoff-clock-fault: the fault went undetected (exit $$result)"; exit 1; fi

handoff-manifest-fault:
	@mkdir -p $(HANDOFF_CHECKS)/empty
	@python3 scripts/handoff_compare.py $(MANIFEST_FAULT_CASE)/a/MANIFEST $(MANIFEST_FAULT_CASE)/b/MANIFEST \
	  > $(HANDOFF_CHECKS)/compare_fault.txt; result=$$?; missed=0; \
	  for fault in $(MANIFEST_FAULTS); do grep -q "^$$fault" $(HANDOFF_CHECKS)/compare_fault.txt || { echo "not detected: $$fault"; missed=1; }; done; \
	  python3 scripts/handoff_manifest.py --root $(HANDOFF_CHECKS)/empty --levels "$(HANDOFF_LEVELS)" --corners "$(VIEW_CORNERS)" \
	    --modes "$(HANDOFF_MODES)" > $(HANDOFF_CHECKS)/manifest_fault.txt && result=0; \
	  grep -q "^FAIL missing dmc_top/dmc_top.lef" $(HANDOFF_CHECKS)/manifest_fault.txt || { echo "not detected: missing top LEF"; missed=1; }; \
	  if [ $$result -eq 1 ] && [ $$missed -eq 0 ]; then echo "handoff-manifest-fault: the manifests differ where they must, and an empty hand-off fails"; \
	  else cat $(HANDOFF_CHECKS)/compare_fault.txt $(HANDOFF_CHECKS)/manifest_fault.txt; echo "handoff-manifest-fault: a fault went undetected"; exit 1; fi

# two hand-off folders, file by file
HANDOFF_A ?= $(HANDOFF)
HANDOFF_B ?=
handoff-compare:
	@test -n "$(HANDOFF_B)" || { echo "handoff-compare: name the second folder as HANDOFF_B"; exit 1; }
	@python3 scripts/handoff_compare.py $(HANDOFF_A)/MANIFEST $(HANDOFF_B)/MANIFEST
