# Directed benches of tb/cases, one module NAME_tb in NAME_tb.sv each. A
# bench passes with the line CASE PASS and no line that starts with FAIL.
# Its fault case runs the same bench on a copy of the RTL with
# tests/faults/case_NAME.patch applied, which puts back the fault that the
# bench was written for, and must fail.
CASES := $(patsubst tb/cases/%_tb.sv,%,$(wildcard tb/cases/*_tb.sv))
CASE_DIR := $(H_SIM)/cases

.PHONY: cases cases-fault $(addprefix case-,$(CASES)) $(addsuffix -fault,$(addprefix case-,$(CASES)))

cases: $(addprefix case-,$(CASES))

cases-fault: $(addsuffix -fault,$(addprefix case-,$(CASES)))

$(addprefix case-,$(CASES)): case-%:
	@mkdir -p $(CASE_DIR)
	@$(call sim_bench,$*_tb,rtl,$(RTL_BENCH_FILES) tb/cases/$*_tb.sv,,$(CASE_DIR)/$*.log); \
	  $(call bench_result,CASE,$(CASE_DIR)/$*.log,case-$*)

$(addsuffix -fault,$(addprefix case-,$(CASES))): case-%-fault:
	@rm -rf $(CASE_DIR)/$*_fault && mkdir -p $(CASE_DIR)/$*_fault
	@cp -r rtl $(CASE_DIR)/$*_fault/rtl
	@patch -s -p1 -d $(CASE_DIR)/$*_fault < tests/faults/case_$*.patch
	@$(call sim_bench,$*_tb,rtl,$(addprefix $(CASE_DIR)/$*_fault/,$(filter rtl/%,$(RTL_BENCH_FILES))) \
	  $(filter-out rtl/%,$(RTL_BENCH_FILES)) tb/cases/$*_tb.sv,,$(CASE_DIR)/$*_fault/run.log); status=$$?; \
	  grep -E '^(FAIL|CASE)' $(CASE_DIR)/$*_fault/run.log | head -5; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(CASE_DIR)/$*_fault/run.log || ! grep -qx 'CASE PASS' $(CASE_DIR)/$*_fault/run.log; then \
	    echo "case-$*-fault: tests/faults/case_$*.patch fails the bench as it must"; \
	  else echo "case-$*-fault: the fault went undetected"; exit 1; fi
