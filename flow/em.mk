# ============================================================================
# em.mk : electromigration check of a final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk. The check reads the final DEF
# with the fast corner's libraries, the sign-off's extraction at maximum RC
# and the sign-off workload's activity of the level, solves the supply grid
# fed at the power table's points, and sets the current of every grid piece,
# via array, SRAM supply connection and routed wire and via against the
# technology LEF's average current densities (flow/check_em.py). Report and
# worst list in LAYOUT/em/.
#
# Cut layers have two readings: mA per cut (SG13G2 Process Specification,
# section 2.15) or mA per square micron of cut (LEF/DEF Language Reference,
# DCCURRENTDENSITY). EM_CUT_READING picks the one that decides; the report
# lists the items over the limit under both.
#
# The power and grid session runs in the open timer whose power analysis
# gives the sign-off's workload power (tools/README.rst).
EM_CUT_READING ?= per-cut
EM_TIMER       ?= $(CHECK_TIMER)
EM_THREADS     ?= $(THREADS)
EM_TIMEOUT     ?= 900
EM_TECH_LEF    := $(PLATFORM_REF)/lef/sg13g2_tech.lef
EM_LEFS        := $(filter-out $(EM_TECH_LEF),$(KIT_LEFS))

# $(call em_check,LAYOUT FOLDER,SIGN-OFF FOLDER,POWER TABLE,FUNCTIONAL SDC)
# The sign-off folder is the level's build/signoff/NAME, which holds
# report.json, parasitics/ and activity/. The report goes to LAYOUT/em, or
# to EM_OUT where set (for a layout folder that is not to be written).
EM_OUT ?=
define em_check
timeout $$(( $(EM_TIMEOUT) + 300 )) python3 flow/check_em.py \
    --timer "$(EM_TIMER) -exit -no_init -no_splash -threads $(EM_THREADS)" --tool $(EM_TIMER) \
    --def $(1)/final.def --level $(notdir $(2)) --signoff $(2) --power-toml $(3) --sdc $(4) \
    --tech-lef $(EM_TECH_LEF) $(addprefix --lef ,$(EM_LEFS)) --cut-reading $(EM_CUT_READING) \
    --timeout $(EM_TIMEOUT) --out $(or $(EM_OUT),$(1)/em) $(5)
endef

# The base level by default; another build through the variables, e.g.
# make check-em EM_LAYOUT=build/lp/pnr EM_SIGNOFF_DIR=build/signoff/spectrum_engine_lp
EM_LAYOUT      ?= $(FLOW_BUILD)
EM_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
EM_POWER_TOML  ?= signoff/$(TOP).power.toml
EM_SDC         ?= $(PNR_SDC)

.PHONY: check-em em-bad-input

check-em: $(if $(filter $(FLOW_BUILD),$(EM_LAYOUT)),$(FINAL_DEF))
	$(call em_check,$(EM_LAYOUT),$(EM_SIGNOFF_DIR),$(EM_POWER_TOML),$(EM_SDC))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the final DEF with the TopMetal1 strap of the worst grid piece
# narrowed by EM_BAD_NARROW and the worst grid Via1 array cut to one cut,
# from the worst list of check-em. The check must fail on it and name the
# strap. At a tenth of its width the strap still passes on the layouts of run
# r42, so the factor is a thousandth. The one-cut array passes with the
# per-cut reading and fails with the per-area one, as the ALTERED lines of
# the report show.
EM_BAD_DIR    ?= $(BUILD)/em_bad
EM_BAD_NARROW ?= 0.001
EM_WORST      ?= $(or $(EM_OUT),$(EM_LAYOUT)/em)/worst.tsv

em-bad-input:
	@test -s $(EM_WORST) || { echo "em-bad-input: run check-em first ($(EM_WORST))" >&2; exit 1; }
	python3 flow/check_em.py --def $(EM_LAYOUT)/final.def --worst $(EM_WORST) \
	    --narrow $(EM_BAD_NARROW) --write-bad $(EM_BAD_DIR)/final.def
	status=0; $(call em_check,$(EM_BAD_DIR),$(EM_SIGNOFF_DIR),$(EM_POWER_TOML),$(EM_SDC),--altered $(EM_BAD_DIR)/altered.tsv --out $(EM_BAD_DIR)/em) \
	    > $(EM_BAD_DIR)/check.log 2>&1 || status=$$?; \
	    grep '^ALTERED\|^check_em' $(EM_BAD_DIR)/check.log; \
	    if [ $$status -ne 1 ]; then echo "em-bad-input: the check gave exit status $$status, not 1" >&2; exit 1; fi; \
	    if ! grep -q '^ALTERED grid segment TopMetal1 .*: [1-9][0-9]* items over the limit per-cut' $(EM_BAD_DIR)/check.log; then \
	        echo "em-bad-input: the narrowed strap is not named" >&2; exit 1; fi
	@echo "em-bad-input: the check fails on the altered layout and names the strap"
