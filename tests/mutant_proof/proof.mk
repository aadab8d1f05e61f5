# ============================================================================
# proof.mk : equivalence proofs of the surviving mutants
# ============================================================================

MUTANT_PROOF_DIR = build/mutant_proof
MUTANT_PROVE     = bash tests/mutant_proof/prove.sh

.PHONY: mutant-proof

# Each survivor must be proved, mutant 4 in both of its readings, and each
# bad case must not be. A time-out, an unknown result or an error fails the
# target like a counterexample does.
mutant-proof:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@rm -f $(MUTANT_PROOF_DIR)/summary.txt
	@status=0; \
	$(MUTANT_PROVE) sby   mutant_4_held      PASS     || status=1; \
	$(MUTANT_PROVE) sby   mutant_4_clocked   PASS     || status=1; \
	$(MUTANT_PROVE) equiv mutant_111         PROVED   || status=1; \
	$(MUTANT_PROVE) sby   bad_close_inverted FAIL     || status=1; \
	$(MUTANT_PROVE) equiv bad_phr_inverted   UNPROVEN || status=1; \
	echo "=== mutant proofs (case, method, expected, result, time)"; \
	cat $(MUTANT_PROOF_DIR)/summary.txt; \
	exit $$status
