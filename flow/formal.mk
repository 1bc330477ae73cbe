# ============================================================================
# formal.mk : model checks of the RTL
# ============================================================================

FORMAL_DIR := $(BUILD)/formal

.PHONY: overlap-proof

# ----------------------------------------------------------------------------
# Access order of the overlap buffer
# ----------------------------------------------------------------------------
# The file list of the proof stands in formal/overlap_order.sby, relative to
# that folder. Passes only on an unbounded proof. A failed, unknown or timed-out run
# leaves the counterexample and the log in the run folder.
OVERLAP_PROOF_DIR     := $(FORMAL_DIR)/overlap_order
OVERLAP_PROOF_TIMEOUT ?= 900

overlap-proof: | $(FORMAL_DIR)/
	rm -rf $(OVERLAP_PROOF_DIR)
	status=0; cd formal && timeout $(OVERLAP_PROOF_TIMEOUT) sby -f -d $(abspath $(OVERLAP_PROOF_DIR)) overlap_order.sby \
	    > $(abspath $(FORMAL_DIR))/overlap_order.log 2>&1 || status=$$?; cd ..; \
	    grep -E 'summary|DONE' $(FORMAL_DIR)/overlap_order.log || true; \
	    if [ $$status -ne 0 ] || ! grep -q 'successful proof by k-induction' $(FORMAL_DIR)/overlap_order.log \
	        || ! grep -q '^PASS' $(OVERLAP_PROOF_DIR)/status; then \
	        printf '\noverlap-proof failed with exit status %s (see %s)\n' $$status $(FORMAL_DIR)/overlap_order.log >&2; \
	        exit 1; fi
