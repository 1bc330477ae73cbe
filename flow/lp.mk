# ============================================================================
# lp.mk : the low-power implementation of release 1.3
# ============================================================================
# Included by the Makefile after flow/fast.mk. The level spectrum_engine_lp
# is a full build, at 8.51 ns, of the release 1.1 RTL with the clock gates
# of the low-power patch and the memory test of release 1.7: the release
# sources are copied, the release 1.1 patch is applied, then the low-power
# patch and the memory test patch. It keeps the constraints of
# release 1.1 (constraints/), with the memory test's additions
# (constraints/memory_test/), and takes the settings of flow/lp/ over the
# block's own. Its layout stages are the block's, run in a make of their
# own on its folders.

LP_BUILD         := $(BUILD)/lp
LP_SRC           := $(LP_BUILD)/src
LP_DESIGN        := lp/design.json
LP_CONFIG        := signoff/$(TOP)_lp.toml
LP_GRADE         := flow/lp/config.tcl
LP_SYNTH_DIR     := $(LP_BUILD)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_PNR           := $(LP_BUILD)/pnr
LP_FINAL_DEF     := $(LP_PNR)/final.def
LP_FINAL_GDS     := $(LP_PNR)/final.gds

# The second patch, applied after the release 1.1 patch. A file that does
# not exist stops the build. 'make LP_PATCH= ...' builds the release 1.1 RTL
# alone through the level's flow: for trials of the flow's own measures
# only, never for a release of the level, whose RTL must carry the patch.
LP_PATCH ?= eco/low_power.patch

# The third patch, release 1.7's memory test and test points, applied after
# the second and only with it. 'make LP_TEST_PATCH= ...' builds the release
# 1.6 RTL of the level, against which the functional logic is checked for
# equivalence; the files that the patch adds are then left out of the list.
LP_TEST_PATCH ?= eco/memory_test.patch
LP_TEST_APPLY := $(if $(LP_PATCH),$(LP_TEST_PATCH))
LP_TEST_FILES := $(LP_SRC)/rtl/memory_test_controller.sv $(LP_SRC)/rtl/memory_test_collar.sv

# With the memory test the level takes constraints/memory_test/, which
# sources release 1.1's constraints and adds the collars' two-cycle compare.
# Its parents are among the layout's inputs too, with the settings.
LP_SDC         = $(if $(LP_TEST_APPLY),constraints/memory_test/func.sdc,$(SYNTH_SDC))
LP_SDC_FILES   = $(sort $(CONSTRAINTS) $(filter-out %capture.sdc,$(wildcard $(dir $(LP_SDC))*.sdc)))
LP_SDC_PARENT  = $(if $(LP_TEST_APPLY),$(CONSTRAINTS))

# The patched copy holds the whole rtl/ and tb/ folders
LP_RTL_FILES = $(filter-out $(if $(LP_TEST_APPLY),,$(LP_TEST_FILES)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN)))

# The level's settings name the fast grade's balancing scripts too, so the
# layout stages take them among their inputs
LP_GRADE_FILES := $(sort $(wildcard $(dir $(LP_GRADE))*.tcl) $(wildcard flow/fast/*balance.tcl) flow/fast/extract_max.tcl)

# The memory test's mode files source release 1.1's from the folder above,
# so the views copy those too
LP_VIEWS_PARENTS := $(if $(LP_TEST_APPLY),$(sort $(wildcard constraints/*.sdc)))

# The memory test adds about a tenth to the cell area in the outline of
# release 1.1, so the floorplan check holds the placed utilization to the
# netlist's own over that outline
LP_UTILIZATION := $(if $(LP_TEST_APPLY),netlist,sizing)

LP_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(LP_PNR) PNR_NETLIST=$(LP_SYNTH_NETLIST) \
          PNR_SDC=$(LP_SDC) FLOW_GRADE_CONFIG=$(LP_GRADE) FLOW_GRADE_FILES="$(LP_GRADE_FILES) $(LP_SDC_PARENT)" \
          FLOW_XTALK=1 XTALK_LEVEL=$(TOP)_lp FLOORPLAN_UTILIZATION=$(LP_UTILIZATION)

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-clock lp-route lp-eco lp-layout lp-bench \
        signoff-lp lp-checks lp-image lp-views lp-views-readback lp-lef-compare

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
lp-src: $(LP_SRC)/applied

# The stamp names the second and third patches, so that builds with and
# without them never share a copy
$(LP_BUILD)/src.sha256: FORCE | $(LP_BUILD)/
	@if [ -n "$(LP_PATCH)" ] && [ ! -f "$(LP_PATCH)" ]; then \
	    echo "lp-src: the patch $(LP_PATCH) does not exist (LP_PATCH= builds without it, for trials only)" >&2; \
	    exit 1; fi
	@if [ -n "$(LP_TEST_APPLY)" ] && [ ! -f "$(LP_TEST_APPLY)" ]; then \
	    echo "lp-src: the patch $(LP_TEST_APPLY) does not exist (LP_TEST_PATCH= builds release 1.6)" >&2; \
	    exit 1; fi
	@$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) $(LP_PATCH) $(LP_TEST_APPLY),patches=$(ECO_PATCH) $(LP_PATCH) $(LP_TEST_APPLY))

$(LP_SRC)/applied: $(LP_BUILD)/src.sha256
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(ECO_PATCH)
	$(if $(LP_PATCH),patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH))
	$(if $(LP_TEST_APPLY),patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(LP_TEST_APPLY))
	sha256sum $(ECO_PATCH) $(LP_PATCH) $(LP_TEST_APPLY) > $@
	@test -n "$(LP_PATCH)" || echo "lp-src: built without a second patch (release 1.1 RTL); for trials only" >&2
	@test -n "$(LP_TEST_APPLY)" || test -z "$(LP_PATCH)" || echo "lp-src: built without the memory test patch (release 1.6 RTL)" >&2

# ----------------------------------------------------------------------------
# Synthesis at 8.51 ns
# ----------------------------------------------------------------------------
# The same script, constraints and libraries as release 1.0
lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_DIR)/inputs.sha256: $(LP_SRC)/applied FORCE | $(LP_SYNTH_DIR)/
	@$(call content_stamp,$(LP_SRC)/applied $(LP_RTL_FILES) $(LP_SDC_FILES) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(KIT_LEFS),$(TOOL_VERSIONS) $(LP_SDC))

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.sha256
	rm -rf $(LP_SYNTH_DIR)/hints $(LP_SYNTH_DIR)/*.rpt
	timeout $(SYNTH_TIMEOUT) $(call SYNTH_RUN,$(LP_SYNTH_DIR),$(LP_SDC),$(LP_RTL_FILES)) \
	    > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(LP_SYNTH_DIR)/synth.log >&2; exit 1; }
	cat $(LP_SYNTH_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
lp-floorplan: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) floorplan

lp-place: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) place

lp-clock: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) clock

lp-route: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) route

lp-eco: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) eco

lp-layout: $(LP_SYNTH_NETLIST)
	$(LP_MAKE) finish gds

# ----------------------------------------------------------------------------
# Bench at 8.51 ns
# ----------------------------------------------------------------------------
lp-bench: $(LP_SRC)/applied
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-lp-bench

# ----------------------------------------------------------------------------
# Equivalence of the final netlist against the patched RTL
# ----------------------------------------------------------------------------
# The layout's gate copies are checked and merged first (flow/level_equiv.mk)

$(eval $(call level_equiv,lp,$(LP_RTL_FILES),$(LP_SRC)/applied,lp-layout))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command on the level's configuration, then the project's own
# checks of its layout, as for release 1.1. The configuration's frozen start
# is the release 1.1 layout.
signoff-lp: lp-layout $(ECO_FINAL_DEF)
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_lp
	$(MAKE) --no-print-directory lp-checks

lp-checks: lp-layout $(LP_SRC)/applied
	$(LP_MAKE) check-floorplan check-gds check-clock-slew check-register-skew check-macro-clocks check-em check-crosstalk \
	    check-scan-enable CLOCK_SLEW_LEVEL=$(TOP)_lp REGISTER_SKEW_LEVEL=$(TOP)_lp MACRO_CLOCK_LEVEL=$(TOP)_lp CROSSTALK_LEVEL=$(TOP)_lp SCAN_ENABLE_LEVEL=$(TOP)_lp \
	    EM_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_lp
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(LP_RTL_FILES)" XCHECK_BENCH=$(LP_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(LP_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(LP_PNR)/final.v XCHECK_BENCH=$(LP_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(LP_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LP_PNR)/final.v SCAN_LOG=$(LP_PNR)/3_place.log \
	    CHECKS_DIR=$(LP_BUILD)/checks
	$(MAKE) --no-print-directory lp-equiv

# ----------------------------------------------------------------------------
# Picture and hand-off views
# ----------------------------------------------------------------------------
lp-image: lp-layout
	$(LP_MAKE) final-image
	FLOW_DEF=$(LP_FINAL_DEF) FLOW_IMAGE=$(LP_PNR)/final_small.png FLOW_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(LP_PNR)/final_small_image.log 2>&1 \
	    || { tail -n 20 $(LP_PNR)/final_small_image.log >&2; exit 1; }

lp-views: lp-layout
	$(LP_MAKE) views VIEWS_BUILD=$(LP_PNR) VIEWS_DIR=$(BUILD)/views_lp VIEWS_SDC_PARENTS="$(LP_VIEWS_PARENTS)"

lp-views-readback: lp-layout
	$(LP_MAKE) views-readback VIEWS_BUILD=$(LP_PNR) VIEWS_DIR=$(BUILD)/views_lp VIEWS_SDC_PARENTS="$(LP_VIEWS_PARENTS)" DESIGN_JSON=$(LP_DESIGN) \
	    READBACK_REPORT=$(BUILD)/signoff/$(TOP)_lp/report.json

# The level's abstract against release 1.1's: same outline and pins. The
# release views come from make views, whose layout is release 1.1's.
lp-lef-compare: lp-views views
	python3 flow/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(BUILD)/views_lp/$(TOP).lef --top $(TOP)
