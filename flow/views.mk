# ============================================================================
# views.mk : hand-off views of the final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk, whose FLOW_BLOCK, FLOW_ENV and
# PNR_SDC_FILES it reads. VIEWS_BUILD is the layout folder that the views are
# written from: the release 1.1 ECO's (flow/eco.mk) unless set otherwise.

VIEWS_BUILD   ?= $(FLOW_BUILD)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_SCRIPT  := $(FLOW_BLOCK)/views.tcl
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   := $(basename $(notdir $(filter-out %common.sdc,$(PNR_SDC_FILES))))
VIEWS_THREADS ?= $(THREADS)
VIEWS_TIMEOUT ?= 1800

# RC corner of each timing corner, as the sign-off times them: maximum
# wires at the slow corner, minimum at the fast one
VIEWS_RC_slow_1p08V_125C := max
VIEWS_RC_typ_1p20V_25C   := typ
VIEWS_RC_fast_1p32V_m40C := min
VIEWS_RCS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RC_$(corner)))

# Extraction and the timing sessions of the constraints run in the open
# timer that the sign-off times with: the router's own extraction gave 3.8%
# more wire capacitance than the sign-off's from the same DEF (run r14).
VIEWS_TIMER   ?= openroad
VIEWS_TIMER_RUN = $(VIEWS_TIMER) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

VIEWS_SDC_DIR := $(dir $(PNR_SDC))
VIEWS_LEF     := $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS   := $(foreach rc,$(VIEWS_RCS),$(VIEWS_DIR)/$(TOP)_rc_$(rc).spef)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_COPIES  := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds
VIEWS_ALL     := $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_COPIES)

# Names of earlier hand-offs: one SPEF for all corners, and copies of the
# project's constraints, which source the sign-off command's helper
VIEWS_OBSOLETE := $(VIEWS_DIR)/$(TOP).spef $(addprefix $(VIEWS_DIR)/,$(notdir $(PNR_SDC_FILES)))

# The level's test views (flow/test.mk): STIL patterns, chain description
# and coverage report, and the memory test's procedure and STIL where the
# level has one, copied into test/
VIEWS_TEST_LEVEL := $(firstword $(foreach level,$(TEST_LEVELS),$(if $(filter $(TEST_LAYOUT_$(level)),$(VIEWS_BUILD)),$(level))))
VIEWS_TEST_DIR   := $(VIEWS_DIR)/test
VIEWS_TEST       := $(addprefix $(VIEWS_TEST_DIR)/,$(TOP).stil $(TOP)_chains.tsv $(TOP)_coverage.txt \
                    $(if $(filter $(VIEWS_TEST_LEVEL),$(MEMORY_TEST_LEVELS)),$(MEMORY_TEST_FILES)))

.PHONY: views views-readback views-test
views: $(VIEWS_ALL) views-test
	rm -f $(VIEWS_OBSOLETE)
	@ls -l $(VIEWS_ALL) $(VIEWS_TEST)

views-test: | $(VIEWS_TEST_DIR)/
	@test -n "$(VIEWS_TEST_LEVEL)" || { echo "views: no test level has the layout $(VIEWS_BUILD)" >&2; exit 1; }
	$(MAKE) --no-print-directory test-views-$(VIEWS_TEST_LEVEL)
	cp $(addprefix $(call test_dir,$(VIEWS_BUILD))/views/,$(notdir $(VIEWS_TEST))) $(VIEWS_TEST_DIR)/

# ----------------------------------------------------------------------------
# Parasitics, one RC corner a session
# ----------------------------------------------------------------------------
VIEWS_SPEF_SCRIPT := $(FLOW_BLOCK)/views_spef.tcl

$(VIEWS_DIR)/$(TOP)_rc_%.spef: $(VIEWS_BUILD)/final.def $(VIEWS_SPEF_SCRIPT) $(FLOW_CONFIG) | $(VIEWS_WORK)/
	rm -f $@
	VIEWS_RC=$* VIEWS_DEF=$(VIEWS_BUILD)/final.def VIEWS_SPEF=$@ \
	    timeout $(VIEWS_TIMEOUT) $(VIEWS_TIMER_RUN) $(VIEWS_SPEF_SCRIPT) > $(VIEWS_WORK)/rc_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/rc_$*.log >&2; echo "views: rc_$* failed" >&2; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Constraints of the timing views
# ----------------------------------------------------------------------------
# Generated copies of the constraints without set_driving_cell, which the
# timing model would otherwise count into every arc of a view. They keep the
# file names, since the mode files source common.sdc from their own folder.
# A level whose mode files source the constraints of the folder above
# (constraints/memory_test/) names those in VIEWS_SDC_PARENTS: their copies
# go to the work folder and the mode files' one folder below it.
VIEWS_SDC_PARENTS ?=
VIEWS_MODEL_DIR   := $(VIEWS_WORK)$(if $(VIEWS_SDC_PARENTS),/$(notdir $(patsubst %/,%,$(VIEWS_SDC_DIR))))
VIEWS_MODE_COPIES := $(addprefix $(VIEWS_MODEL_DIR)/,$(notdir $(PNR_SDC_FILES)))
VIEWS_PARENT_COPIES := $(addprefix $(VIEWS_WORK)/,$(notdir $(VIEWS_SDC_PARENTS)))
VIEWS_MODEL_SDC   := $(VIEWS_MODE_COPIES) $(VIEWS_PARENT_COPIES)

$(VIEWS_MODE_COPIES): $(VIEWS_MODEL_DIR)/%.sdc: $(VIEWS_SDC_DIR)%.sdc | $(VIEWS_WORK)/
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_PARENT_COPIES): $(VIEWS_WORK)/%.sdc: $(dir $(firstword $(VIEWS_SDC_PARENTS)))%.sdc | $(VIEWS_WORK)/
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# ----------------------------------------------------------------------------
# Abstract and timing views, one session each
# ----------------------------------------------------------------------------
# $(call views_session,VIEW,SPEF): runs views.tcl for the LEF or one corner
define views_session
VIEWS_VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_MODEL_DIR)/$(notdir $(PNR_SDC)) VIEWS_SPEF=$(2) $(FLOW_ENV) \
    FLOW_BUILD=$(VIEWS_BUILD) \
    timeout $(VIEWS_TIMEOUT) $(PNR) -no_splash -threads $(VIEWS_THREADS) $(VIEWS_SCRIPT) \
    > $(VIEWS_WORK)/$(1).log 2>&1 \
    || { tail -n 20 $(VIEWS_WORK)/$(1).log >&2; echo "views: $(1) failed" >&2; exit 1; }
endef

$(VIEWS_LEF): $(VIEWS_BUILD)/6_final.odb $(VIEWS_SCRIPT) | $(VIEWS_WORK)/
	rm -f $@
	$(call views_session,lef,)
	test -s $@

# Each corner's view with its own RC corner's SPEF
define views_liberty_rule
$(VIEWS_DIR)/$(TOP)_$(1).lib: $(VIEWS_BUILD)/6_final.odb $(VIEWS_DIR)/$(TOP)_rc_$(VIEWS_RC_$(1)).spef \
        $(VIEWS_SCRIPT) $(VIEWS_MODEL_SDC) | $(VIEWS_WORK)/
	rm -f $$@
	$$(call views_session,$(1),$(VIEWS_DIR)/$(TOP)_rc_$(VIEWS_RC_$(1)).spef)
	test -s $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(corner))))

# ----------------------------------------------------------------------------
# Hand-off constraints, one mode and corner a file
# ----------------------------------------------------------------------------
# The project's constraints count the port budgets from each clock's mean
# arrival at the registers through the sign-off command's helper, which a
# chip's timing session does not have. For each mode and corner:
#   1. a timing session with the project's constraints writes the register
#      that each clock's budgets count from and the clock's early and late
#      arrival there (ref.clocks.tsv), and the slack of every endpoint;
#   2. views_sdc.py expands the constraints into plain SDC with those numbers;
#   3. a timing session with that SDC times every endpoint again, and the
#      file becomes a view only where every slack equals the first session's.
VIEWS_SDC_TCL   := $(FLOW_BLOCK)/views_sdc.tcl
VIEWS_SDC_PY    := flow/views_sdc.py
VIEWS_SDC_DEPS  := $(VIEWS_BUILD)/final.v $(VIEWS_SDC_TCL) $(FLOW_CONFIG) $(FLOW_LIBRARY)
# The timer keeps times in single precision. At the 38 ns arrivals of the
# shift mode one unit in the last place is 0.007 ps, and the two sessions
# sum the same delays in another order, so the comparison allows 0.1 ps.
VIEWS_SDC_TOL   ?= 0.1

# $(call views_sdc_session,SDC,CORNER,OUT PREFIX,RESOLVE)
define views_sdc_session
VIEWS_CORNER=$(2) VIEWS_SDC=$(1) VIEWS_NETLIST=$(VIEWS_BUILD)/final.v \
    VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_rc_$(VIEWS_RC_$(2)).spef VIEWS_OUT=$(3) VIEWS_RESOLVE=$(4) \
    timeout $(VIEWS_TIMEOUT) $(VIEWS_TIMER_RUN) $(VIEWS_SDC_TCL) > $(3).log 2>&1 \
    || { tail -n 20 $(3).log >&2; echo "views: timing session $(3) failed" >&2; exit 1; }
endef

# $(call views_sdc_rule,MODE,CORNER)
define views_sdc_rule
$(VIEWS_WORK)/$(1)_$(2).ref.clocks.tsv: $(VIEWS_SDC_DEPS) $(PNR_SDC_FILES) \
        $(VIEWS_DIR)/$(TOP)_rc_$(VIEWS_RC_$(2)).spef | $(VIEWS_WORK)/
	rm -f $$@
	$$(call views_sdc_session,$(VIEWS_SDC_DIR)$(1).sdc,$(2),$(VIEWS_WORK)/$(1)_$(2).ref,1)
	test -s $$@

$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEWS_WORK)/$(1)_$(2).ref.clocks.tsv $(VIEWS_SDC_PY) $(VIEWS_SDC_DEPS)
	rm -f $$@ $(VIEWS_WORK)/$$(@F)
	python3 $(VIEWS_SDC_PY) generate --sdc $(VIEWS_SDC_DIR)$(1).sdc --mode $(1) --corner $(2) \
	    --clocks $$< --out $(VIEWS_WORK)/$$(@F)
	$$(call views_sdc_session,$(VIEWS_WORK)/$$(@F),$(2),$(VIEWS_WORK)/$(1)_$(2).new,0)
	python3 $(VIEWS_SDC_PY) compare --reference $(VIEWS_WORK)/$(1)_$(2).ref \
	    --candidate $(VIEWS_WORK)/$(1)_$(2).new --tolerance-ps $(VIEWS_SDC_TOL) --label "$(1) $(2)"
	cp $(VIEWS_WORK)/$$(@F) $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_BUILD)/final.v | $(VIEWS_DIR)/
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_BUILD)/final.gds | $(VIEWS_DIR)/
	cp $< $@

# ----------------------------------------------------------------------------
# Reading the views back
# ----------------------------------------------------------------------------
# The views read as a chip owner would, each in a fresh session, against the
# sign-off report of the same layout. A record, not a CI step: run it once on
# a release build, after make signoff, and keep its tables in runs/.
READBACK_DIR     := $(VIEWS_DIR)/readback
READBACK_REPORT  ?= $(BUILD)/signoff/$(if $(filter $(FLOW_BUILD),$(VIEWS_BUILD)),$(TOP),$(TOP)_eco)/report.json
READBACK_TOL_PS  ?= 1.0

views-readback: $(VIEWS_ALL) $(READBACK_REPORT) $(FLOW_BUILD)/outline.json views-test
	rm -rf $(READBACK_DIR)
	python3 flow/read_views.py --views $(VIEWS_DIR) --top $(TOP) --design $(DESIGN_JSON) \
	    --outline $(FLOW_BUILD)/outline.json --signoff $(READBACK_REPORT) --out $(READBACK_DIR) \
	    --tolerance-ps $(READBACK_TOL_PS) \
	    --layout-timer "$(VIEWS_TIMER_RUN)" --timer "sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)" \
	    2>&1 | tee $(READBACK_DIR).log
	$(MAKE) --no-print-directory test-views-readback-$(VIEWS_TEST_LEVEL) TEST_VIEWS_$(VIEWS_TEST_LEVEL)=$(VIEWS_TEST_DIR)
