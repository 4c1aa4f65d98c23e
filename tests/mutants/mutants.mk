# Formal runs of the mutant survivors, outside CI
#
#   make mutant-proofs       every directory that tests/mutants/survivors.csv names, at its grade;
#                            fails unless each survivor listed as proved is proved
#   make mutant-proofs-bad   the same method on a mutant that changes an output must fail

MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 1800
MUTANT_BAD ?= search_denominator_bit12
MUTANT_OUT = build/mutants

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	$(PYTHON) tests/mutants/prove.py --table tests/mutants/survivors.csv --jobs $(MUTANT_JOBS) \
	  --timeout $(MUTANT_TIMEOUT) --out $(MUTANT_OUT)

mutant-proofs-bad:
	$(PYTHON) tests/mutants/prove.py --proof tests/mutants/$(MUTANT_BAD) --grade wide --expect FAILED \
	  --timeout $(MUTANT_TIMEOUT) --out $(MUTANT_OUT)/bad
