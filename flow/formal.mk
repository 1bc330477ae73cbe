# ============================================================================
# formal.mk : model checks of the RTL
# ============================================================================

FORMAL_DIR := $(BUILD)/formal

.PHONY: overlap-proof

# ----------------------------------------------------------------------------
# Access order of the overlap buffer
# ----------------------------------------------------------------------------
# The tasks stand in formal/overlap_order.sby: the proof by k-induction and
# four cover tasks that reach each case of its properties from reset. They
# run in parallel, each in its own folder of OVERLAP_PROOF_DIR with its log
# and exit status beside it. The target passes only on an unbounded proof
# and on every cover reached (flow/check_covers.py, which reads the cover
# logs strictly); both are judged before it stops. A failed, unknown or
# timed-out task fails it and leaves its trace and log.
# OVERLAP_PROOF_RTL_DIR is the RTL folder that the proof reads, rtl/ or a
# patched copy such as build/eco/src/rtl.
OVERLAP_PROOF_RTL_DIR ?= rtl
OVERLAP_PROOF_DIR     ?= $(FORMAL_DIR)/overlap_order
OVERLAP_PROOF_TIMEOUT ?= 1800
OVERLAP_PROOF_TASKS   := prove cover_load cover_reset cover_second cover_next_run
OVERLAP_COVER_TASKS   := $(filter cover_%,$(OVERLAP_PROOF_TASKS))

overlap-proof: | $(FORMAL_DIR)/
	@test -f $(OVERLAP_PROOF_RTL_DIR)/overlap_buffer.sv \
	    || { echo "overlap-proof: no RTL in $(OVERLAP_PROOF_RTL_DIR)" >&2; exit 1; }
	rm -rf $(OVERLAP_PROOF_DIR)
	mkdir -p $(OVERLAP_PROOF_DIR)
	@echo "overlap-proof: RTL of $(OVERLAP_PROOF_RTL_DIR), tasks $(OVERLAP_PROOF_TASKS)"
	printf '%s\n' $(OVERLAP_PROOF_TASKS) | xargs -P $(THREADS) -I '{}' sh -c \
	    'cd formal && OVERLAP_PROOF_RTL=$(abspath $(OVERLAP_PROOF_RTL_DIR)) timeout $(OVERLAP_PROOF_TIMEOUT) \
	    sby -f -d $(abspath $(OVERLAP_PROOF_DIR))/{} overlap_order.sby {} > $(abspath $(OVERLAP_PROOF_DIR))/{}.log 2>&1; \
	    echo $$? > $(abspath $(OVERLAP_PROOF_DIR))/{}.rc'
	@grep -h -E 'summary: (Elapsed clock|engine|successful)|DONE' $(foreach task,$(OVERLAP_PROOF_TASKS),$(OVERLAP_PROOF_DIR)/$(task).log) || true
	@failed=0; status=$$(cat $(OVERLAP_PROOF_DIR)/prove.rc 2>/dev/null || echo missing); \
	    if [ "$$status" != 0 ] || ! grep -q 'successful proof by k-induction' $(OVERLAP_PROOF_DIR)/prove.log \
	        || ! grep -q '^PASS' $(OVERLAP_PROOF_DIR)/prove/status; then \
	        printf 'overlap-proof: the proof failed with exit status %s (see %s)\n' "$$status" \
	            $(OVERLAP_PROOF_DIR)/prove.log >&2; \
	        failed=1; fi; \
	    python3 flow/check_covers.py --source formal/overlap_order.sv \
	        $(foreach task,$(OVERLAP_COVER_TASKS),$(OVERLAP_PROOF_DIR)/$(task)) || failed=1; \
	    exit $$failed
