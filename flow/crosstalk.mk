# ============================================================================
# crosstalk.mk : coupling bounds on the final layout of each level
# ============================================================================
# Included by the Makefile after flow/flow.mk. The layout is extracted again
# with its coupling capacitances kept, with the kit's rules as the sign-off
# extracts, and timed in the open timer that the sign-off times with:
# setup at the slow corner with maximum RC and each coupling counted twice,
# hold at the fast corner with minimum RC and no coupling, in every mode. The
# quiet clock, reset, test-control and synchronizer input nets are bounded
# for coupled noise against the receivers' noise margins.
#
# $(call crosstalk_check,LAYOUT FOLDER,SIGN-OFF NAME,SDC FILES[,EXTRA OPTIONS])
# reads LAYOUT/final.def and $(CROSSTALK_SIGNOFF_DIR)/NAME/report.json and
# writes LAYOUT/crosstalk/ (report.txt, bounds.tsv, glitch.tsv,
# coupling_share.tsv, receivers.tsv, probe.tsv). Exit status 1 fails a
# bound, 2 means the check could not run.

CROSSTALK_SIGNOFF_DIR ?= $(BUILD)/signoff
CROSSTALK_LEVEL       ?= $(TOP)
CROSSTALK_MARGINS     ?= flow/noise_margin.tsv
CROSSTALK_RULES       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CROSSTALK_TIMEOUT     ?= 900
CROSSTALK_OPTIONS     ?=

# First stages: sync_cell's stage_q[0] and the reset synchronizers' first_q
CROSSTALK_RESET_SYNCS := u_reset_dsp u_reset_fabric
CROSSTALK_SYNC_STAGES := '(^|\.)u_sync[a-z_]*\.stage_q\[0\]\$$' '^u_reset_(dsp|fabric)\.first_q\$$'

define crosstalk_check
timeout $$(( 2 * $(CROSSTALK_TIMEOUT) )) python3 flow/check_crosstalk.py \
    --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" --def $(1)/final.def --rules $(CROSSTALK_RULES) \
    --signoff $(CROSSTALK_SIGNOFF_DIR)/$(2) --level $(2) --margins $(CROSSTALK_MARGINS) \
    $(addprefix --synchronizer ,$(CROSSTALK_SYNC_STAGES)) $(addprefix --reset-synchronizer ,$(CROSSTALK_RESET_SYNCS)) \
    --out $(1)/crosstalk --jobs $(THREADS) --timeout $(CROSSTALK_TIMEOUT) $(addprefix --sdc ,$(filter-out %common.sdc,$(3))) \
    $(CROSSTALK_OPTIONS) $(4)
endef

.PHONY: check-crosstalk check-crosstalk-mutant

check-crosstalk: $(FINAL_DEF)
	$(call crosstalk_check,$(FLOW_BUILD),$(CROSSTALK_LEVEL),$(PNR_SDC_FILES))

# The same check on a copy with one clock net's coupling multiplied, which
# must fail naming the net
CROSSTALK_MUTANT_NET    ?= clknet_leaf_0_clk_dsp
CROSSTALK_MUTANT_FACTOR ?= 20

check-crosstalk-mutant: $(FINAL_DEF)
	status=0; $(call crosstalk_check,$(FLOW_BUILD),$(CROSSTALK_LEVEL),$(PNR_SDC_FILES),\
	    --couple $(CROSSTALK_MUTANT_NET)=$(CROSSTALK_MUTANT_FACTOR) --out $(FLOW_BUILD)/crosstalk_mutant) || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-crosstalk-mutant: expected exit status 1, got $$status" >&2; exit 1; fi; \
	    grep -q '^FAIL .*$(CROSSTALK_MUTANT_NET)' $(FLOW_BUILD)/crosstalk_mutant/report.txt \
	    || { echo "check-crosstalk-mutant: the failure does not name $(CROSSTALK_MUTANT_NET)" >&2; exit 1; }
	@echo "check-crosstalk-mutant: the check fails on $(CROSSTALK_MUTANT_NET) x$(CROSSTALK_MUTANT_FACTOR) as it should"
