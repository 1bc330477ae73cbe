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
# $(call crosstalk_check,LAYOUT FOLDER,SIGN-OFF NAME,SDC FILES[,OUT FOLDER[,OPTIONS]])
# reads LAYOUT/final.def and $(CROSSTALK_SIGNOFF_DIR)/NAME/report.json and
# writes OUT (LAYOUT/crosstalk/ unless given): report.txt, bounds.tsv,
# glitch.tsv, coupling_share.tsv, receivers.tsv, probe.tsv. The SDC files
# may include common.sdc, which is left out. Exit status 1 fails a bound, 2
# means the check could not run.
#
# make check-crosstalk checks the level of this make (FLOW_BUILD); another
# layout is named with CROSSTALK_LAYOUT, CROSSTALK_LEVEL and CROSSTALK_OUT.

CROSSTALK_SIGNOFF_DIR ?= $(BUILD)/signoff
CROSSTALK_LAYOUT      ?= $(FLOW_BUILD)
CROSSTALK_LEVEL       ?= $(TOP)
CROSSTALK_OUT         ?=
CROSSTALK_MARGINS     ?= flow/noise_margin.tsv
CROSSTALK_RULES       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CROSSTALK_TIMEOUT     ?= 900
CROSSTALK_OPTIONS     ?=

# A miss passes as open where the pending list holds LEVEL.crosstalk.ITEM
# (setup_MODE, hold_MODE in ns of worst slack; glitch_CLASS in V over the
# margin) at no better figure
CROSSTALK_PENDING     ?= signoff/pending

# First stages: sync_cell's stage_q[0] and the reset synchronizers' first_q
CROSSTALK_RESET_SYNCS := u_reset_dsp u_reset_fabric
CROSSTALK_SYNC_STAGES := '(^|\.)u_sync[a-z_]*\.stage_q\[0\]\$$' '^u_reset_(dsp|fabric)\.first_q\$$'

# $(call crosstalk_args,SIGN-OFF NAME,SDC FILES): the options that the
# check and the layout stage of crosstalk repairs (flow/flow.mk) share
crosstalk_args = --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" --rules $(CROSSTALK_RULES) \
    --level $(1) --margins $(CROSSTALK_MARGINS) \
    $(addprefix --synchronizer ,$(CROSSTALK_SYNC_STAGES)) $(addprefix --reset-synchronizer ,$(CROSSTALK_RESET_SYNCS)) \
    --jobs $(THREADS) --timeout $(CROSSTALK_TIMEOUT) $(addprefix --sdc ,$(filter-out %common.sdc,$(2)))

# What the layout stage's result follows from, besides the layout
CROSSTALK_INPUTS = flow/check_crosstalk.py flow/crosstalk_extract.tcl flow/crosstalk_timing.tcl $(CROSSTALK_MARGINS)

define crosstalk_check
timeout $$(( 2 * $(CROSSTALK_TIMEOUT) )) python3 flow/check_crosstalk.py $(call crosstalk_args,$(2),$(3)) \
    --def $(1)/final.def --signoff $(CROSSTALK_SIGNOFF_DIR)/$(2) --pending $(CROSSTALK_PENDING) \
    --out $(or $(4),$(1)/crosstalk) $(CROSSTALK_OPTIONS) $(5)
endef

.PHONY: check-crosstalk check-crosstalk-mutant

# The final DEF is made only where the layout is this make's own
CROSSTALK_DEF_RULE = $(if $(filter $(FLOW_BUILD),$(CROSSTALK_LAYOUT)),$(FINAL_DEF))

check-crosstalk: $(CROSSTALK_DEF_RULE)
	$(call crosstalk_check,$(CROSSTALK_LAYOUT),$(CROSSTALK_LEVEL),$(PNR_SDC_FILES),$(CROSSTALK_OUT))

# The same check with one clock net's coupling multiplied, which must fail
# with exit status 1 naming the net
CROSSTALK_MUTANT_NET    ?= clknet_leaf_126_clk_dsp
CROSSTALK_MUTANT_FACTOR ?= 20
CROSSTALK_MUTANT_OUT    ?= $(or $(CROSSTALK_OUT),$(CROSSTALK_LAYOUT)/crosstalk)_mutant

check-crosstalk-mutant: $(CROSSTALK_DEF_RULE)
	status=0; $(call crosstalk_check,$(CROSSTALK_LAYOUT),$(CROSSTALK_LEVEL),$(PNR_SDC_FILES),$(CROSSTALK_MUTANT_OUT),--couple $(CROSSTALK_MUTANT_NET)=$(CROSSTALK_MUTANT_FACTOR)) \
	    || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check-crosstalk-mutant: exit status $$status, not 1" >&2; exit 1; fi; \
	    grep -q '^FAIL .*$(CROSSTALK_MUTANT_NET)[: ]' $(CROSSTALK_MUTANT_OUT)/report.txt \
	    || { echo "check-crosstalk-mutant: no failure names $(CROSSTALK_MUTANT_NET)" >&2; exit 1; }
	@echo "check-crosstalk-mutant: $(CROSSTALK_MUTANT_NET) with its coupling x$(CROSSTALK_MUTANT_FACTOR) fails as it should"
