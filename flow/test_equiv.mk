# ============================================================================
# test_equiv.mk : release 1.7 functional logic against release 1.6
# ============================================================================
# Included by the Makefile after flow/formal.mk and flow/lp.mk.
#
# Release 1.6 of the low-power level is the release 1.1 copy (ECO_SRC) with
# LP_PATCH applied, release 1.7 the same with LP_TEST_PATCH on top; the
# compact derivative builds from the same copy. flow/test_equiv.py proves by
# k-induction on z3 that, with scan_en and test_mode at 0 and no transfer
# addressed to 0x3000-0x303F, both releases hold equal outputs, equal values
# in every register that release 1.6 has, equal inputs of every unchanged
# unit and equal selected pins of every SRAM macro in every reachable state,
# and that every register that release 1.7 adds holds 0 (settings and
# assumptions in formal/test_equiv/settings.toml). Its cover task shows a run
# start, a WINDOW write and a RESULT read reached under the same assumptions.
# A missing patch, a failed, undecided or timed-out task, or a register of
# release 1.6 that release 1.7 lacks fails the target. Results in
# $(TEST_EQUIV_DIR)/run/summary.txt.
#
# lp-test-equiv-bad-input runs the prove task on release 1.7 with
# TEST_EQUIV_BAD_PATCH on top, which inverts the read bypass select of the
# window memory, and passes only when the proof fails with a counterexample
# from the reset.

TEST_EQUIV_DIR        := $(FORMAL_DIR)/lp_test_equiv
TEST_EQUIV_BAD_DIR    := $(FORMAL_DIR)/lp_test_equiv_bad_input
TEST_EQUIV_SETTINGS   := formal/test_equiv/settings.toml
TEST_EQUIV_BAD_PATCH  := formal/test_equiv/bad_input.patch
TEST_EQUIV_CELL       := formal/gate_proof/sg13g2_slgcp_1.sv
TEST_EQUIV_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog

.PHONY: lp-test-equiv lp-test-equiv-bad-input

# $(call test_equiv_copies,FOLDER,EXTRA PATCH): release 1.6 in FOLDER/r16,
# release 1.7 (with the extra patch, if one is given) in FOLDER/r17
define test_equiv_copies
@test -s "$(LP_PATCH)" || { echo "$@: the low-power patch '$(LP_PATCH)' does not exist" >&2; exit 1; }
@test -s "$(LP_TEST_PATCH)" || { echo "$@: the memory test patch '$(LP_TEST_PATCH)' does not exist" >&2; exit 1; }
rm -rf $(1)
mkdir -p $(1)/r16 $(1)/r17
cp -r $(ECO_SRC)/rtl $(1)/r16/
patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/r16 < $(LP_PATCH) > $(1)/patch.log \
    || { cat $(1)/patch.log >&2; echo "$@: $(LP_PATCH) does not apply to the release 1.1 copy" >&2; exit 1; }
cp -r $(1)/r16/rtl $(1)/r17/
patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/r17 < $(LP_TEST_PATCH) >> $(1)/patch.log \
    || { cat $(1)/patch.log >&2; echo "$@: $(LP_TEST_PATCH) does not apply to release 1.6" >&2; exit 1; }
$(if $(2),patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/r17 < $(2) >> $(1)/patch.log \
    || { cat $(1)/patch.log >&2; echo "$@: $(2) does not apply to release 1.7" >&2; exit 1; })
endef

lp-test-equiv: $(ECO_SRC)/applied | $(FORMAL_DIR)/
	$(call test_equiv_copies,$(TEST_EQUIV_DIR))
	python3 flow/test_equiv.py --r16 $(TEST_EQUIV_DIR)/r16/rtl --r17 $(TEST_EQUIV_DIR)/r17/rtl \
	    --settings $(TEST_EQUIV_SETTINGS) --cell $(TEST_EQUIV_CELL) --sram-models $(TEST_EQUIV_SRAM_MODELS) \
	    --out $(TEST_EQUIV_DIR)/run --label "release 1.7: $$(sha256sum $(LP_TEST_PATCH))"

lp-test-equiv-bad-input: $(ECO_SRC)/applied | $(FORMAL_DIR)/
	$(call test_equiv_copies,$(TEST_EQUIV_BAD_DIR),$(TEST_EQUIV_BAD_PATCH))
	python3 flow/test_equiv.py --r16 $(TEST_EQUIV_BAD_DIR)/r16/rtl --r17 $(TEST_EQUIV_BAD_DIR)/r17/rtl \
	    --settings $(TEST_EQUIV_SETTINGS) --cell $(TEST_EQUIV_CELL) --sram-models $(TEST_EQUIV_SRAM_MODELS) \
	    --out $(TEST_EQUIV_BAD_DIR)/run --tasks prove --expect-failure \
	    --label "release 1.7 with $(TEST_EQUIV_BAD_PATCH)"
