# Seed-4 survivors put to eqcheck module by module, on the base's RTL and on B2's copy. Each listed one must
# be proved equal (exit 0), and the control, the skid count of dtu_rx never reset, must be shown to differ
# (exit 1).
MUTANT_PROOF_HOME ?= build/mutant_proofs
MUTANT_PROOF_THREADS ?= 3
MUTANT_PROOF_CASES := 10:dtu_rx 12:tail_term 106:dtu_lane

.PHONY: mutant-proofs

mutant-proofs: b2-tree
	mkdir -p $(MUTANT_PROOF_HOME)
	status=0; \
	for copy in .:base $(B1_COPY_HOME)/b2:b2; do \
		tree=$${copy%:*}; name=$${copy##*:}; \
		for item in $(MUTANT_PROOF_CASES); do \
			number=$${item%:*}; module=$${item##*:}; \
			tools/mutant_proof.sh $$tree $$number $$module $(MUTANT_PROOF_HOME)/$$name-$$number $(MUTANT_PROOF_THREADS) \
				> $(MUTANT_PROOF_HOME)/$$name-$$number.log 2>&1; code=$$?; \
			if [ $$code -eq 0 ]; then echo "mutant proof: $$name $$number in $$module: proved equal"; \
			else echo "mutant proof: $$name $$number in $$module: FAIL, exit $$code, log $(MUTANT_PROOF_HOME)/$$name-$$number.log"; \
				status=1; fi; \
		done; \
	done; \
	tools/mutant_proof.sh . 901 dtu_rx $(MUTANT_PROOF_HOME)/control-901 $(MUTANT_PROOF_THREADS) \
		> $(MUTANT_PROOF_HOME)/control-901.log 2>&1; code=$$?; \
	if [ $$code -eq 1 ]; then echo "mutant proof: control 901 in dtu_rx: differs, as it must"; \
	else echo "mutant proof: FAIL, control 901 ended with exit $$code, log $(MUTANT_PROOF_HOME)/control-901.log"; status=1; fi; \
	exit $$status
