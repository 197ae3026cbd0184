PROOF_BUILD ?= $(BUILD)/proofs
PROOF_TIMEOUT ?= 1500
PROOFS := $(patsubst tests/proofs/%/proof.sby,%,$(wildcard tests/proofs/*/proof.sby))

# the ingress lemma, the read buffer's fill lemma and the two miters of the
# ring node can need more than the default minute of PDR
PROOF_DPROVE_egress_order_empty := -T 600
PROOF_DPROVE_read_buffer_full := -T 600
PROOF_DPROVE_toggle_clear := -T 600
PROOF_DPROVE_ring_toggle := -T 600

# the write-data and reload miters make their own core_clk, and phase
# abstraction folds its two phases into one step, without which PDR stays
# undecided. BMC runs far enough that every fault case ends in a trace: 80
# frames for the write data, and 400 for the reload, whose ring_clk of up to
# 12 core periods makes its traces long.
PROOF_DPROVE_wdata_free_slot := -a -A 80 -E 20000
PROOF_DPROVE_reload_retry := -a -A 400 -E 200000


.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Each proof runs on three copies of the RTL: as it stands, with the mutant
# and with a fault case. A patch that no longer applies fails the proof,
# because it would no longer describe the RTL. Every task must be decided by
# sequential equivalence (register correspondence, induction and PDR). The
# proof and its lemmas must hold and the fault case must end in a
# counterexample. An undecided answer or a time-out fails.
$(addprefix proof-,$(PROOFS)): proof-%:
	@rm -rf $(PROOF_BUILD)/$* && mkdir -p $(PROOF_BUILD)/$*
	@cp tests/proofs/$*/* $(PROOF_BUILD)/$*/
	@for copy in original mutant fault; do \
	  mkdir -p $(PROOF_BUILD)/$*/$$copy/rtl $(PROOF_BUILD)/$*/$$copy/tests/models && \
	  cp rtl/*.sv $(PROOF_BUILD)/$*/$$copy/rtl/ && \
	  cp tests/models/icg_cell.sv $(PROOF_BUILD)/$*/$$copy/tests/models/ || exit 1; \
	done
	@patch -s -d $(PROOF_BUILD)/$*/mutant -p1 < tests/proofs/$*/mutant.patch
	@patch -s -d $(PROOF_BUILD)/$*/fault -p1 < tests/proofs/$*/fault.patch
	@cd $(PROOF_BUILD)/$* && timeout 300 sby -f proof.sby > model.log 2>&1 || { echo "proof $*: FAIL, no model (see $(PROOF_BUILD)/$*/model.log)"; exit 1; }
	@status=0; for task in $$(sed -n '/^\[tasks\]/,/^$$/p' tests/proofs/$*/proof.sby | grep -v '^\[' | awk '{print $$1}' | grep .); do \
	  model=$(PROOF_BUILD)/$*/proof_$$task/model; \
	  ( cd $$model && yosys -q -l aiger.log -s $(CURDIR)/tests/proofs/aiger.ys ) > /dev/null 2>&1 || { echo "proof $* $$task: FAIL, no AIG (see $$model/aiger.log)"; status=1; continue; }; \
	  ( cd $$model && timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger design.aig; fold; strash; dprove -v $(PROOF_DPROVE_$*)" ) > $$model/dprove.log 2>&1; \
	  verdict=$$(grep -i -E '^(Networks are (not )?equivalent|UNSATISFIABLE)' $$model/dprove.log | head -1 | cut -d. -f1 | sed 's/UNSATISFIABLE .*/Networks are equivalent/'); \
	  echo "  $$task: $${verdict:-no answer}"; \
	  if [ "$${task#fault}" = "$$task" ]; then [ "$$verdict" = "Networks are equivalent" ] || status=1; \
	  else echo "$$verdict" | grep -q -i 'not equivalent' && grep -q 'was asserted in frame' $$model/dprove.log || status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "proof $*: every task holds and the fault case fails"; \
	else echo "proof $*: FAIL, see $(PROOF_BUILD)/$*/proof_*/model/dprove.log"; exit 1; fi
