# ============================================================================
# views.mk : hand-off views of the final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk, whose FLOW_BUILD, FLOW_BLOCK,
# FLOW_ENV, FINAL_GDS and PNR_SDC_FILES it reads.

VIEWS_DIR     := $(BUILD)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_SCRIPT  := $(FLOW_BLOCK)/views.tcl
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_THREADS ?= $(THREADS)
VIEWS_TIMEOUT ?= 1800

VIEWS_SDC_DIR := $(dir $(PNR_SDC))
VIEWS_LEF     := $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SDC     := $(addprefix $(VIEWS_DIR)/,$(notdir $(PNR_SDC_FILES)))
VIEWS_COPIES  := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).gds $(VIEWS_SDC)

.PHONY: views
views: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_COPIES)
	@ls -l $^

# ----------------------------------------------------------------------------
# Constraints of the timing views
# ----------------------------------------------------------------------------
# Generated copies of the constraints without set_driving_cell, which the
# timing model would otherwise count into every arc of a view. They keep the
# file names, since the mode files source common.sdc from their own folder.
VIEWS_MODEL_SDC := $(addprefix $(VIEWS_WORK)/,$(notdir $(PNR_SDC_FILES)))

$(VIEWS_MODEL_SDC): $(VIEWS_WORK)/%.sdc: $(VIEWS_SDC_DIR)%.sdc | $(VIEWS_WORK)/
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# ----------------------------------------------------------------------------
# Abstract and timing views, one session each
# ----------------------------------------------------------------------------
# $(call views_session,VIEW): runs views.tcl for the LEF or one corner
define views_session
VIEWS_VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_WORK)/$(notdir $(PNR_SDC)) $(FLOW_ENV) \
    timeout $(VIEWS_TIMEOUT) $(PNR) -no_splash -threads $(VIEWS_THREADS) $(VIEWS_SCRIPT) \
    > $(VIEWS_WORK)/$(1).log 2>&1 \
    || { tail -n 20 $(VIEWS_WORK)/$(1).log >&2; echo "views: $(1) failed" >&2; exit 1; }
endef

$(VIEWS_LEF): $(FLOW_BUILD)/6_final.odb $(VIEWS_SCRIPT) | $(VIEWS_WORK)/
	rm -f $@
	$(call views_session,lef)
	test -s $@

$(VIEWS_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/final.spef $(VIEWS_SCRIPT) \
        $(VIEWS_MODEL_SDC) | $(VIEWS_WORK)/
	rm -f $@
	$(call views_session,$*)
	test -s $@

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The flow extracts the wires once, with the platform's rules, for every
# corner, so one SPEF serves all three timing views.
$(VIEWS_DIR)/$(TOP).v: $(FLOW_BUILD)/final.v | $(VIEWS_DIR)/
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(FLOW_BUILD)/final.spef | $(VIEWS_DIR)/
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS) | $(VIEWS_DIR)/
	cp $< $@

$(VIEWS_SDC): $(VIEWS_DIR)/%.sdc: $(VIEWS_SDC_DIR)%.sdc | $(VIEWS_DIR)/
	cp $< $@
