# Formal proof of the statistics counters. Included by the top Makefile.
# Bad input, seen to fail the proof:
#   tests/cases/formal_counters_broken_carry.patch  (the carry never reaches the upper bits)
# Run it with make prove_counters CASE=tests/cases/formal_counters_broken_carry.patch.

FORMAL_COUNTERS_DIR := build/formal/$(if $(CASE),counters_case,counters)

.PHONY: prove_counters

prove_counters:
	@tests/formal/prove_counters.sh $(FORMAL_COUNTERS_DIR) $(CASE)
