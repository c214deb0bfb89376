# MUTANT PROOFS
# Run from the project's root, as make -f proofs/Makefile mutant-proofs.
PYTHON ?= python3
PROOF_DIR ?= build/signoff/mut_proofs
L3_PROOF_DIR ?= build/signoff/mut_proofs_l3
PROOF_SECONDS ?= 1800
L3_MUTANTS = 24 94 105

.PHONY: mutant-proofs mutant-proofs-selftest mutant-100 mutant-110
.PHONY: mutant-l3-proofs mutant-l3-proofs-selftest $(L3_MUTANTS:%=mutant-l3-%) $(L3_MUTANTS:%=mutant-l3-control-%)

mutant-proofs: mutant-100 mutant-110

mutant-100 mutant-110: mutant-%:
	$(PYTHON) proofs/mutant_proof.py --mutant $* --out $(PROOF_DIR) --seconds $(PROOF_SECONDS)

# The control mutant changes the pins, so the proof must end in a counterexample.
mutant-proofs-selftest:
	$(PYTHON) proofs/mutant_proof.py --mutant control --expect different --out $(PROOF_DIR) \
	  --seconds $(PROOF_SECONDS)

# THREE-LANE DERIVATIVE
mutant-l3-proofs: $(L3_MUTANTS:%=mutant-l3-%)

$(L3_MUTANTS:%=mutant-l3-%): mutant-l3-%:
	$(PYTHON) proofs/mutant_proof.py --mutant l3-$* --out $(L3_PROOF_DIR) --seconds $(PROOF_SECONDS)

mutant-l3-proofs-selftest: $(L3_MUTANTS:%=mutant-l3-control-%)

$(L3_MUTANTS:%=mutant-l3-control-%): mutant-l3-control-%:
	$(PYTHON) proofs/mutant_proof.py --mutant l3-$*-control --expect different --out $(L3_PROOF_DIR) \
	  --seconds $(PROOF_SECONDS)
