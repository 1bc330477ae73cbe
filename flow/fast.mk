# ============================================================================
# fast.mk : the 133.3 MHz grade of release 1.2
# ============================================================================
# Included by the Makefile after flow/eco.mk. The grade is a full build of
# the patched release 1.1 RTL (eco-src) with the constraints of
# constraints/fast/ and the settings of flow/fast/ over the block's own. Its
# layout stages are the block's, run in a make of their own on its folders.

FAST_BUILD         := $(BUILD)/fast
FAST_SDC           := constraints/fast/func.sdc
FAST_SDC_FILES     := $(filter-out %capture.sdc,$(sort $(wildcard constraints/fast/*.sdc)))
FAST_GRADE         := flow/fast/config.tcl
FAST_DESIGN        := fast/design.json
FAST_CONFIG        := signoff/$(TOP)_fast.toml
FAST_SYNTH_DIR     := $(FAST_BUILD)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_PNR           := $(FAST_BUILD)/pnr
FAST_FINAL_DEF     := $(FAST_PNR)/final.def
FAST_FINAL_GDS     := $(FAST_PNR)/final.gds

FAST_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(FAST_PNR) PNR_NETLIST=$(FAST_SYNTH_NETLIST) \
            PNR_SDC=$(FAST_SDC) FLOW_GRADE_CONFIG=$(FAST_GRADE) FLOW_XTALK=1 XTALK_LEVEL=$(TOP)_fast

.PHONY: fast-synth fast-floorplan fast-place fast-clock fast-route fast-eco fast-layout fast-bench \
        signoff-fast fast-checks fast-equiv fast-image fast-views fast-views-readback fast-lef-compare

# ----------------------------------------------------------------------------
# Synthesis at 7.50 ns
# ----------------------------------------------------------------------------
fast-synth: $(FAST_SYNTH_NETLIST)

$(FAST_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE | $(FAST_SYNTH_DIR)/
	@$(call content_stamp,$(ECO_RTL_FILES) $(FAST_SDC_FILES) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(KIT_LEFS),$(TOOL_VERSIONS) $(FAST_SDC))

$(FAST_SYNTH_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha256
	rm -rf $(FAST_SYNTH_DIR)/hints $(FAST_SYNTH_DIR)/*.rpt
	timeout $(SYNTH_TIMEOUT) $(call SYNTH_RUN,$(FAST_SYNTH_DIR),$(FAST_SDC),$(ECO_RTL_FILES)) \
	    > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(FAST_SYNTH_DIR)/synth.log >&2; exit 1; }
	cat $(FAST_SYNTH_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
fast-floorplan: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) floorplan

fast-place: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) place

fast-clock: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) clock

fast-route: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) route

fast-eco: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) eco

fast-layout: $(FAST_SYNTH_NETLIST)
	$(FAST_MAKE) finish gds

# ----------------------------------------------------------------------------
# Bench at 7.50 ns
# ----------------------------------------------------------------------------
fast-bench: $(ECO_SRC)/applied
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-fast-bench

# ----------------------------------------------------------------------------
# Equivalence of the final netlist against the patched RTL
# ----------------------------------------------------------------------------
# The reference is the ECO's, which is built from the same patched RTL
FAST_EQUIV_DIR := $(FAST_BUILD)/equiv

fast-equiv: $(FAST_EQUIV_DIR)/pass

$(FAST_EQUIV_DIR)/inputs.sha256: fast-layout $(ECO_EQUIV_DIR)/in/ref.v FORCE | $(FAST_EQUIV_DIR)/in/
	@$(call content_stamp,$(FAST_PNR)/final.v $(FAST_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/in/ref.v $(EQUIV_TEMPLATE) \
	    tools/equiv/drop_output.py,$(TOOL_VERSIONS))

$(FAST_EQUIV_DIR)/pass: $(FAST_EQUIV_DIR)/inputs.sha256
	rm -f $@
	cp $(ECO_EQUIV_DIR)/in/ref.v $(ECO_EQUIV_DIR)/in/ref.v.* $(FAST_EQUIV_DIR)/in/
	$(call EQUIV_RUN,$(FAST_EQUIV_DIR),$(FAST_PNR)/final.v,$(FAST_SYNTH_DIR)/hints)
	echo "$(FAST_PNR)/final.v" > $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command on the grade's configuration, then the project's own
# checks of its layout, as for release 1.0
signoff-fast: fast-layout $(ECO_FINAL_DEF)
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_fast
	$(MAKE) --no-print-directory fast-checks

fast-checks: fast-layout $(ECO_SRC)/applied
	$(FAST_MAKE) check-floorplan check-gds check-clock-slew check-register-skew check-em check-crosstalk check-scan-enable \
	    CLOCK_SLEW_LEVEL=$(TOP)_fast REGISTER_SKEW_LEVEL=$(TOP)_fast CROSSTALK_LEVEL=$(TOP)_fast SCAN_ENABLE_LEVEL=$(TOP)_fast \
	    EM_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_fast
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(FAST_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FAST_PNR)/final.v XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(FAST_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FAST_PNR)/final.v SCAN_LOG=$(FAST_PNR)/3_place.log \
	    CHECKS_DIR=$(FAST_BUILD)/checks

# ----------------------------------------------------------------------------
# Picture and hand-off views
# ----------------------------------------------------------------------------
fast-image: fast-layout
	$(FAST_MAKE) final-image
	FLOW_DEF=$(FAST_FINAL_DEF) FLOW_IMAGE=$(FAST_PNR)/final_small.png FLOW_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(FAST_PNR)/final_small_image.log 2>&1 \
	    || { tail -n 20 $(FAST_PNR)/final_small_image.log >&2; exit 1; }

fast-views: fast-layout
	$(FAST_MAKE) views VIEWS_BUILD=$(FAST_PNR) VIEWS_DIR=$(BUILD)/views_fast

# make views writes the views of both grades; the grade's own make, which
# writes the fast grade's, does not recurse
ifeq ($(FLOW_GRADE_CONFIG),)
views: fast-views
endif

fast-views-readback: fast-layout
	$(FAST_MAKE) views-readback VIEWS_BUILD=$(FAST_PNR) VIEWS_DIR=$(BUILD)/views_fast DESIGN_JSON=$(FAST_DESIGN) \
	    READBACK_REPORT=$(BUILD)/signoff/$(TOP)_fast/report.json

# The fast grade's abstract against release 1.1's: same outline and pins
.PHONY: fast-lef-compare
fast-lef-compare: fast-views views
	python3 flow/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(BUILD)/views_fast/$(TOP).lef --top $(TOP)
