# MUTANT PROOFS
# Run from the project's root, as make -f proofs/Makefile mutant-proofs.
PYTHON ?= python3
PROOF_DIR ?= build/signoff/mut_proofs
PROOF_SECONDS ?= 1800

.PHONY: mutant-proofs mutant-proofs-selftest mutant-100 mutant-110

mutant-proofs: mutant-100 mutant-110

mutant-100 mutant-110: mutant-%:
	$(PYTHON) proofs/mutant_proof.py --mutant $* --out $(PROOF_DIR) --seconds $(PROOF_SECONDS)

# The control mutant changes the pins, so the proof must end in a counterexample.
mutant-proofs-selftest:
	$(PYTHON) proofs/mutant_proof.py --mutant control --expect different --out $(PROOF_DIR) \
	  --seconds $(PROOF_SECONDS)
