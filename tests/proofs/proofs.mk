PROOF_BUILD ?= $(BUILD)/proofs
PROOF_TIMEOUT ?= 900
PROOFS := $(patsubst tests/proofs/%/proof.sby,%,$(wildcard tests/proofs/*/proof.sby))

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Each proof runs on three copies of the RTL: as it stands, with the mutant and
# with a fault case that must fail. A patch that no longer applies fails the
# proof, because it would no longer describe the RTL.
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
	@cd $(PROOF_BUILD)/$* && timeout $(PROOF_TIMEOUT) sby -f proof.sby > sby.log 2>&1; result=$$?; \
	  grep -h 'DONE' sby.log | sed 's/^SBY *[0-9:]* */  /'; \
	  if [ $$result -eq 0 ] && grep -q 'proof_proof.* DONE (PASS' sby.log && grep -q 'proof_fault.* DONE (FAIL' sby.log; then \
	    echo "proof $*: the mutant equals the original, and the fault case fails"; \
	  else echo "proof $*: FAIL, see $(PROOF_BUILD)/$*/sby.log"; exit 1; fi
