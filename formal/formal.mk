# Proofs on the top's surviving mutants

FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 280

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@python3 formal/prove.py --build $(FORMAL_BUILD) --timeout $(FORMAL_TIMEOUT)

# A mutant that changes the outputs, whose proof must fail
mutant-proofs-bad:
	@python3 formal/prove.py --build $(FORMAL_BUILD)/bad --timeout $(FORMAL_TIMEOUT) --bad
