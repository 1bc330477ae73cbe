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
# patched copy such as build/eco/src/rtl, and OVERLAP_PROOF_LIST its file
# list; overlap-proof-lp runs the proof on release 1.3's copy.
OVERLAP_PROOF_RTL_DIR ?= rtl
OVERLAP_PROOF_LIST    ?= overlap_order.f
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
	    'cd formal && OVERLAP_PROOF_RTL=$(abspath $(OVERLAP_PROOF_RTL_DIR)) OVERLAP_PROOF_LIST=$(OVERLAP_PROOF_LIST) timeout $(OVERLAP_PROOF_TIMEOUT) \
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

.PHONY: overlap-proof-lp
overlap-proof-lp: $(LP_SRC)/applied
	$(MAKE) --no-print-directory overlap-proof OVERLAP_PROOF_RTL_DIR=$(LP_SRC)/rtl OVERLAP_PROOF_LIST=overlap_order_lp.f \
	    OVERLAP_PROOF_DIR=$(FORMAL_DIR)/overlap_order_lp

# ----------------------------------------------------------------------------
# Clock gates of release 1.3 against release 1.1, unit by unit
# ----------------------------------------------------------------------------
# Release 1.1 is rtl/ with the release 1.1 patch (the ECO's copy), release
# 1.3 a copy of it with LP_PATCH applied on top. flow/gate_proof.py renames
# the modules of both copies, lists every register of each unit that
# formal/gate_proof/units.toml names, checks the top-level connections that
# the settings model, and writes for each unit a harness that runs both
# releases of the unit from reset with the same inputs. Its prove task shows
# by k-induction on z3 that every register of release 1.1 and every output
# equals its release 1.3 counterpart in every reachable state; its scan task
# that scan_en opens every new gate; its cover task that each gate is seen
# open and closed after the reset. The clock gate cell is read as a latch
# (formal/gate_proof/sg13g2_slgcp_1.sv) and each register behind it becomes
# an enabled register on the clock. A missing patch, a failed, undecided or
# timed-out task (the settings give each task a timeout), a change in a file
# that no unit covers, or a register or connection that can't be found fails
# the target. Results in $(LP_GATE_DIR)/run/summary.txt.
LP_PATCH    ?= eco/low_power.patch
LP_GATE_DIR := $(FORMAL_DIR)/lp_gate
LP_GATE_SRC := $(LP_GATE_DIR)/src

.PHONY: lp-gate-proof

lp-gate-proof: $(ECO_SRC)/applied | $(FORMAL_DIR)/
	@test -s "$(LP_PATCH)" || { echo "lp-gate-proof: the release 1.3 patch $(LP_PATCH) does not exist" >&2; exit 1; }
	rm -rf $(LP_GATE_DIR)
	mkdir -p $(LP_GATE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_GATE_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_GATE_SRC) < $(LP_PATCH) > $(LP_GATE_DIR)/patch.log \
	    || { cat $(LP_GATE_DIR)/patch.log >&2; echo "lp-gate-proof: $(LP_PATCH) does not apply to the release 1.1 copy" >&2; exit 1; }
	python3 flow/gate_proof.py --r11 $(ECO_SRC)/rtl --r13 $(LP_GATE_SRC)/rtl \
	    --settings formal/gate_proof/units.toml --cell formal/gate_proof/sg13g2_slgcp_1.sv \
	    --out $(LP_GATE_DIR)/run --jobs $(THREADS) --label "release 1.3: $$(sha256sum $(LP_PATCH))"
