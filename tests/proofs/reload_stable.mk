RELOAD_PROOF_BUILD ?= $(BUILD)/proofs/reload_stable
RELOAD_PROOF_TIMEOUT ?= 1500

# The proof runs on the RTL as it stands and on a fault copy with the direct
# copy of the ring-side registers put back. The tasks on the RTL must hold,
# the fault tasks must end in a trace. The tasks that hold need phase
# abstraction, without which PDR stays undecided on the reload's count, and
# the fault tasks run BMC deep enough for their traces, since a trace found
# under phase abstraction is not replayed.
proof-reload-stable: RELOAD_TASKS := stable reload
proof-reload-stable-fault: RELOAD_TASKS := fault fault_reload fault_bound

.PHONY: proof-reload-stable proof-reload-stable-fault

proof-reload-stable proof-reload-stable-fault:
	@rm -rf $(RELOAD_PROOF_BUILD)/$@ && mkdir -p $(RELOAD_PROOF_BUILD)/$@
	@cp tests/proofs/reload_stable/* $(RELOAD_PROOF_BUILD)/$@/
	@for copy in original fault; do \
	  mkdir -p $(RELOAD_PROOF_BUILD)/$@/$$copy/rtl $(RELOAD_PROOF_BUILD)/$@/$$copy/tests/models && \
	  cp rtl/*.sv $(RELOAD_PROOF_BUILD)/$@/$$copy/rtl/ && \
	  cp tests/models/icg_cell.sv $(RELOAD_PROOF_BUILD)/$@/$$copy/tests/models/ || exit 1; \
	done
	@patch -s -d $(RELOAD_PROOF_BUILD)/$@/fault -p1 < tests/proofs/reload_stable/fault.patch || { echo "$@: FAIL, fault.patch does not apply"; exit 1; }
	@cd $(RELOAD_PROOF_BUILD)/$@ && timeout 300 sby -f reload.sby $(RELOAD_TASKS) > model.log 2>&1 || { echo "$@: FAIL, no model (see $(RELOAD_PROOF_BUILD)/$@/model.log)"; exit 1; }
	@status=0; for task in $(RELOAD_TASKS); do \
	  model=$(RELOAD_PROOF_BUILD)/$@/reload_$$task/model; \
	  ( cd $$model && yosys -q -l aiger.log -s $(CURDIR)/tests/proofs/aiger.ys ) > /dev/null 2>&1 || { echo "$@ $$task: FAIL, no AIG (see $$model/aiger.log)"; status=1; continue; }; \
	  case $$task in fault*) options="-A 400" ;; *) options="-a -T 900" ;; esac; \
	  ( cd $$model && timeout $(RELOAD_PROOF_TIMEOUT) yosys-abc -c "read_aiger design.aig; fold; strash; dprove -v $$options" ) > $$model/dprove.log 2>&1; \
	  verdict=$$(grep -i -E '^Networks are (not )?equivalent' $$model/dprove.log | head -1 | cut -d. -f1); \
	  echo "  $$task: $${verdict:-no answer}"; \
	  case $$task in \
	    fault*) echo "$$verdict" | grep -q -i 'not equivalent' && grep -q 'was asserted in frame' $$model/dprove.log || status=1 ;; \
	    *) [ "$$verdict" = "Networks are equivalent" ] || status=1 ;; \
	  esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(RELOAD_PROOF_BUILD)/$@/reload_*/model/dprove.log"; exit 1; fi; \
	case $@ in \
	  *-fault) echo "$@: every fault task ends in a counterexample" ;; \
	  *) echo "$@: every task holds" ;; \
	esac
