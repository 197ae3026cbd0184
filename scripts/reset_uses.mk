# A reset synchronizer's output feeds only the plain register behind it and,
# through gates, the ready and ring_out_valid outputs. The fault case puts the
# ring return's old reset back into a copy of the RTL and must fail on each
# register that took ring_rst_early.
RESET_USES_DIR := $(BUILD)/checks/reset_uses
RESET_USES_BLACKBOXES := ICGx1_ASAP7_75t_L fakeregfile_64x64 fakeregfile_128x64
RESET_USES_FAULT_PATCH := tests/faults/case_ring_pulse.patch
RESET_USES_FAULTS := u_ring.early_seen u_ring.ready u_ring.port_in_valid u_ring.ring_out_valid
reset_uses = python3 scripts/reset_uses.py --work $(1) $(addprefix --blackbox ,$(RESET_USES_BLACKBOXES)) $(2) > $(1)/report.txt

.PHONY: check-reset-uses check-reset-uses-fault

check-reset-uses:
	@mkdir -p $(RESET_USES_DIR)
	@$(call reset_uses,$(RESET_USES_DIR),$(RTL_BENCH_FILES)); status=$$?; \
	  cat $(RESET_USES_DIR)/report.txt; exit $$status

check-reset-uses-fault:
	@rm -rf $(RESET_USES_DIR)/fault && mkdir -p $(RESET_USES_DIR)/fault
	@cp -r rtl $(RESET_USES_DIR)/fault/rtl
	@patch -s -p1 -d $(RESET_USES_DIR)/fault < $(RESET_USES_FAULT_PATCH)
	@$(call reset_uses,$(RESET_USES_DIR)/fault,$(addprefix $(RESET_USES_DIR)/fault/,$(filter rtl/%,$(RTL_BENCH_FILES))) \
	  $(filter-out rtl/%,$(RTL_BENCH_FILES))); status=$$?; missed=0; \
	  grep -E '^(FAIL|RESET USES)' $(RESET_USES_DIR)/fault/report.txt; \
	  for register in $(RESET_USES_FAULTS); do \
	    grep -q "^FAIL .* reaches .* $$register, " $(RESET_USES_DIR)/fault/report.txt || { echo "not detected: $$register"; missed=1; }; done; \
	  if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then echo "check-reset-uses: $(RESET_USES_FAULT_PATCH) fails on every register it holds"; \
	  else echo "check-reset-uses: a fault went undetected (exit $$status)"; exit 1; fi
