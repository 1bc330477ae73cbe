# ============================================================================
# compact.mk : the compact derivative of release 1.4
# ============================================================================
# Included by the Makefile after flow/lp.mk. The level spectrum_engine_compact
# is a new layout of the low-power level's RTL and synthesized netlist (the
# release 1.1 patch, then the low-power patch, on a copy of the sources) on a
# rectangular outline. It takes the low-power level's settings and scripts
# and the settings and floorplan of flow/compact/ over them.

COMPACT_BUILD     := $(BUILD)/compact
COMPACT_DESIGN    := compact/design.json
COMPACT_CONFIG    := signoff/$(TOP)_compact.toml
COMPACT_GRADE     := flow/compact/config.tcl
COMPACT_FLOORPLAN := flow/compact/floorplan.tcl
COMPACT_PNR       := $(COMPACT_BUILD)/pnr
COMPACT_FINAL_DEF := $(COMPACT_PNR)/final.def
COMPACT_FINAL_GDS := $(COMPACT_PNR)/final.gds

# The low-power level's scripts are among the layout's inputs
COMPACT_GRADE_FILES := $(sort $(wildcard flow/compact/*.tcl) $(LP_GRADE_FILES))

COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_PNR) PNR_NETLIST=$(LP_SYNTH_NETLIST) \
               PNR_SDC=$(LP_SDC) FLOW_GRADE_CONFIG=$(COMPACT_GRADE) FLOW_GRADE_FILES="$(COMPACT_GRADE_FILES) $(LP_SDC_PARENT)" \
               FLOW_FLOORPLAN=$(COMPACT_FLOORPLAN) FLOORPLAN_TARGETS=compact FLOW_XTALK=1 XTALK_LEVEL=$(TOP)_compact \
               FLOORPLAN_UTILIZATION=$(LP_UTILIZATION)

.PHONY: compact-floorplan compact-place compact-clock compact-route compact-eco compact-layout compact-bench \
        compact-ir compact-equiv compact-lef-check compact-early compact-check-floorplan signoff-compact compact-checks compact-image compact-views compact-views-readback

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
compact-floorplan: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) floorplan

compact-place: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) place

compact-clock: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) clock

compact-route: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) route

compact-eco: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) eco

compact-layout: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) finish gds

# The feed points of the chip's TopMetal2 straps over this outline, which
# signoff/spectrum_engine_compact.power.toml copies
compact-ir: $(LP_SYNTH_NETLIST)
	$(COMPACT_MAKE) ir

# Checks of the placed design, which CI runs
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PNR)/3_place.def --out $(COMPACT_PNR)/early

compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

# ----------------------------------------------------------------------------
# Bench at 8.51 ns
# ----------------------------------------------------------------------------
compact-bench: $(LP_SRC)/applied
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-compact-bench

# ----------------------------------------------------------------------------
# Equivalence of the final netlist against the patched RTL
# ----------------------------------------------------------------------------
# The layout's gate copies are checked and merged first (flow/level_equiv.mk);
# the synthesis hints are the low-power level's, whose netlist this is
$(eval $(call level_equiv,compact,$(LP_RTL_FILES),$(LP_SRC)/applied,compact-layout,$(LP_SYNTH_DIR)))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-compact: compact-layout
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_compact
	$(MAKE) --no-print-directory compact-checks

compact-checks: compact-layout $(LP_SRC)/applied
	$(COMPACT_MAKE) check-floorplan check-gds check-clock-slew check-register-skew check-macro-clocks check-em check-crosstalk \
	    check-scan-enable CLOCK_SLEW_LEVEL=$(TOP)_compact REGISTER_SKEW_LEVEL=$(TOP)_compact MACRO_CLOCK_LEVEL=$(TOP)_compact CROSSTALK_LEVEL=$(TOP)_compact SCAN_ENABLE_LEVEL=$(TOP)_compact \
	    EM_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_compact EM_POWER_TOML=signoff/$(TOP)_compact.power.toml
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(LP_RTL_FILES)" XCHECK_BENCH=$(LP_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(COMPACT_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(COMPACT_PNR)/final.v XCHECK_BENCH=$(LP_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(COMPACT_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_PNR)/final.v SCAN_LOG=$(COMPACT_PNR)/3_place.log \
	    CHECKS_DIR=$(COMPACT_BUILD)/checks
	$(MAKE) --no-print-directory compact-equiv

# ----------------------------------------------------------------------------
# Picture and hand-off views
# ----------------------------------------------------------------------------
compact-image: compact-layout
	$(COMPACT_MAKE) final-image
	FLOW_DEF=$(COMPACT_FINAL_DEF) FLOW_IMAGE=$(COMPACT_PNR)/final_small.png FLOW_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(COMPACT_PNR)/final_small_image.log 2>&1 \
	    || { tail -n 20 $(COMPACT_PNR)/final_small_image.log >&2; exit 1; }

compact-views: compact-layout
	$(COMPACT_MAKE) views VIEWS_BUILD=$(COMPACT_PNR) VIEWS_DIR=$(BUILD)/views_compact VIEWS_SDC_PARENTS="$(LP_VIEWS_PARENTS)"

compact-views-readback: compact-layout
	$(COMPACT_MAKE) views-readback VIEWS_BUILD=$(COMPACT_PNR) VIEWS_DIR=$(BUILD)/views_compact VIEWS_SDC_PARENTS="$(LP_VIEWS_PARENTS)" \
	    DESIGN_JSON=$(COMPACT_DESIGN) READBACK_REPORT=$(BUILD)/signoff/$(TOP)_compact/report.json

# The level's abstract against its plan: outline and pin edges
compact-lef-check: compact-views
	python3 flow/check_lef_edges.py $(BUILD)/views_compact/$(TOP).lef --outline $(COMPACT_PNR)/outline.json --top $(TOP)

# Routing congestion over the placed layout of the global route stage
compact-congestion-image: compact-layout
	FLOW_DEF=$(COMPACT_PNR)/5_1_global.def FLOW_IMAGE=$(COMPACT_PNR)/congestion.png QT_QPA_PLATFORM=offscreen \
	    FLOW_GRADE_CONFIG=$(COMPACT_GRADE) timeout 900 $(FLOW_VIEWER) -exit -no_splash flow/congestion_image.tcl \
	    > $(COMPACT_PNR)/congestion_image.log 2>&1 || { tail -n 20 $(COMPACT_PNR)/congestion_image.log >&2; exit 1; }
