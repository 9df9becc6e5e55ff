# Mutant 17 of the sign-off mutant check: direction 1's root gate enable
# with its core reset term stuck at 1. Run a bad case with
# make prove_mutant17 CASE=tests/mutant17/reordered_enable.patch, which is
# an equivalent rewrite of the enable and must fail.

MUTANT17_CASE = $(or $(CASE),tests/mutant17/mutant17.patch)

.PHONY: prove_mutant17
prove_mutant17:
	timeout 1800 tests/mutant17/prove.sh $(MUTANT17_CASE) build/mutant17/$(basename $(notdir $(MUTANT17_CASE)))
