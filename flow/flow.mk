# ============================================================================
# flow.mk : layout stages of spectrum_engine
# ============================================================================
# Included by the Makefile, which gives TOP, BUILD, content_stamp and FORCE.
# Each stage reads the database of the one before and writes its own .odb and
# .def; a stage is redone only when the content of its inputs changes.

include tools/pnr.mk

FLOW_BLOCK      := flow/$(TOP)
FLOW_CONFIG     := $(FLOW_BLOCK)/config.tcl

# A grade's own settings and scripts, which config.tcl reads after its own
# where FLOW_GRADE_CONFIG names them (flow/fast.mk)
FLOW_GRADE_CONFIG ?=
export FLOW_GRADE_CONFIG
FLOW_GRADE_FILES := $(if $(FLOW_GRADE_CONFIG),$(sort $(wildcard $(dir $(FLOW_GRADE_CONFIG))*.tcl)))
FLOW_LIBRARY    := $(sort $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl)) $(FLOW_GRADE_FILES)
FLOW_BUILD      ?= $(BUILD)/pnr
FLOW_TIMEOUT    ?= 7200
FLOW_VIEWER     ?= openroad

# Inputs: the synthesized netlist and the functional constraints. Until a
# netlist exists, OUTLINE_ESTIMATE=1 sizes the outline from the estimate.
PNR_NETLIST      ?= $(BUILD)/synth/$(TOP).v
PNR_SDC          ?= constraints/func.sdc
PNR_SDC_FILES    ?= $(sort $(wildcard $(dir $(PNR_SDC))*.sdc))
# The capture mode's constraints are read only by the sign-off and the checks
# of the final layout, so they start no layout stage
LAYOUT_SDC_FILES ?= $(filter-out %capture.sdc,$(PNR_SDC_FILES))
OUTLINE_ESTIMATE ?= 0

# The last netlist of the flow, for the equivalence check
FLOW_NETLIST    := $(FLOW_BUILD)/3_place.v
EARLY_DEF       := $(FLOW_BUILD)/3_place.def

# OpenROAD, which draws the pictures, also extracts as the sign-off does for
# a grade that balances its clock on that extraction (flow/fast/)
FLOW_EXTRACTOR  ?= $(FLOW_VIEWER)

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SYNTH_NETLIST=$(PNR_NETLIST) FLOW_SDC=$(PNR_SDC) FLOW_EXTRACTOR=$(FLOW_EXTRACTOR) \
           FLOW_HOOKS=$(PNR_HOOKS) FLOW_FINISH_FROM=$(FLOW_FINISH_FROM)

# A level that repairs its crosstalk bounds on the routed design sets
# FLOW_XTALK=1 and names its sign-off configuration in XTALK_LEVEL; the fill
# then starts from that stage
FLOW_XTALK       ?= 0
XTALK_LEVEL      ?= $(TOP)
FLOW_FINISH_FROM := $(if $(filter 1,$(FLOW_XTALK)),5_xtalk,5_eco)

# A level with an outline of its own names its floorplan script
FLOW_FLOORPLAN  ?= $(FLOW_BLOCK)/floorplan.tcl

# $(call flow_stage,SCRIPT,STAGE): runs flow/TOP/SCRIPT.tcl, or the script
# at that path, with a time limit, which writes STAGE.odb and STAGE.def
define flow_stage
rm -f $(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/$(2).def
status=0; $(FLOW_ENV) timeout $(FLOW_TIMEOUT) $(call PNR_STAGE,$(if $(findstring /,$(1)),$(1),$(FLOW_BLOCK)/$(1).tcl),$(FLOW_BUILD)/$(2).log) \
    || status=$$?; \
    if [ $$status -ne 0 ] || [ ! -s $(FLOW_BUILD)/$(2).odb ]; then \
        tail -n 30 $(FLOW_BUILD)/$(2).log >&2; echo "$(2): failed with exit status $$status" >&2; exit 1; fi
endef

.PHONY: floorplan place clock route eco xtalk finish gds ir signoff signoff-base early-def early check-floorplan placed-image \
        final-image check-gds check-clock-slew check-register-skew check-macro-clocks check-macro-clocks-bad-input

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
OUTLINE_NETLIST = $(if $(filter 1,$(OUTLINE_ESTIMATE)),,$(PNR_NETLIST))

$(FLOW_BUILD)/outline.sha256: $(OUTLINE_NETLIST) FORCE | $(FLOW_BUILD)/
	@$(call content_stamp,$(FLOW_CONFIG) $(FLOW_GRADE_FILES) flow/outline.py flow/settings.py $(OUTLINE_NETLIST),estimate=$(OUTLINE_ESTIMATE))

$(FLOW_BUILD)/outline.tcl: $(FLOW_BUILD)/outline.sha256
	python3 flow/outline.py --config $(FLOW_CONFIG) $(addprefix --netlist ,$(OUTLINE_NETLIST)) \
	    --tcl $@ --json $(FLOW_BUILD)/outline.json

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_pdn.odb

$(FLOW_BUILD)/1_floorplan.sha256: $(PNR_NETLIST) $(FLOW_BUILD)/outline.tcl FORCE | $(FLOW_BUILD)/
	@$(call content_stamp,$(PNR_NETLIST) $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) $(FLOW_FLOORPLAN) \
	    $(FLOW_BUILD)/outline.tcl,$(TOOL_VERSIONS) $(PNR_SDC))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(call flow_stage,$(FLOW_FLOORPLAN),1_floorplan)

$(FLOW_BUILD)/2_pdn.sha256: $(FLOW_BUILD)/1_floorplan.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/1_floorplan.odb $(FLOW_CONFIG) $(FLOW_LIBRARY) $(FLOW_BLOCK)/pdn.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.sha256
	$(call flow_stage,pdn,2_pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.sha256: $(FLOW_BUILD)/2_pdn.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/2_pdn.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/place.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.v &: $(FLOW_BUILD)/3_place.sha256
	$(call flow_stage,place,3_place)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.sha256: $(FLOW_BUILD)/3_place.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/3_place.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/clock.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sha256
	$(call flow_stage,clock,4_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global route, antenna repair and detailed route in one stage, which stops
# before detailed routing where global routing leaves overflow or setup missed
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_route.sha256: $(FLOW_BUILD)/4_cts.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/4_cts.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/route.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.sha256
	$(call flow_stage,route,5_route)

# Last repairs of setup, hold and limits on the routed design; without
# misses it only checks and saves
eco: $(FLOW_BUILD)/5_eco.odb

$(FLOW_BUILD)/5_eco.sha256: $(FLOW_BUILD)/5_route.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/5_route.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/eco.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.sha256
	$(call flow_stage,eco,5_eco)

# Crosstalk repairs on the routed design (xtalk.tcl): the crosstalk check's
# bounds (flow/crosstalk.mk) are repaired in rounds on its own extraction
xtalk: $(FLOW_BUILD)/5_xtalk.odb

$(FLOW_BUILD)/5_xtalk.sha256: $(FLOW_BUILD)/5_eco.odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/5_eco.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/xtalk.tcl $(FLOW_BLOCK)/eco_procs.tcl $(CROSSTALK_INPUTS),$(TOOL_VERSIONS) $(XTALK_LEVEL))

$(FLOW_BUILD)/5_xtalk.odb: $(FLOW_BUILD)/5_xtalk.sha256
	printf '%s\n' $(call crosstalk_args,$(XTALK_LEVEL),$(LAYOUT_SDC_FILES)) > $(FLOW_BUILD)/5_xtalk.args
	$(call flow_stage,xtalk,5_xtalk)

# ----------------------------------------------------------------------------
# Fill, final database and views
# ----------------------------------------------------------------------------
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_GDS := $(FLOW_BUILD)/final.gds

finish: $(FINAL_DEF)

$(FLOW_BUILD)/6_final.sha256: $(FLOW_BUILD)/$(FLOW_FINISH_FROM).odb FORCE
	@$(call content_stamp,$(FLOW_BUILD)/$(FLOW_FINISH_FROM).odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) \
	    $(FLOW_BLOCK)/finish.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/6_final.odb $(FINAL_DEF) $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/6_final.sha256
	rm -f $(FINAL_DEF)
	$(call flow_stage,finish,6_final)

# GDS: the DEF streamed with the kit's cell and memory layouts merged in
GDS_SCRIPT    := $(FLOW_BLOCK)/gds.py
GDS_TIMEOUT   ?= 1800
GDS_PYTHON    ?= python3
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(MACROS),$(KIT_SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_SRAM_DIR)/gds/$(macro).gds)

gds: $(FINAL_GDS)

$(FLOW_BUILD)/gds.sha256: $(FINAL_DEF) FORCE
	@$(call content_stamp,$(FINAL_DEF) $(GDS_SCRIPT) $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sg13g2.lyt,)

$(FINAL_GDS): $(FLOW_BUILD)/gds.sha256
	rm -f $@
	timeout $(GDS_TIMEOUT) $(GDS_PYTHON) $(GDS_SCRIPT) --def $(FINAL_DEF) --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top $(TOP) --out $@ \
	    > $(FLOW_BUILD)/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds.log >&2; exit 1; }
	python3 flow/check_no_topmetal2.py $@

check-gds: $(FINAL_GDS)
	python3 flow/check_no_topmetal2.py $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# Each rail is fed where the chip's TopMetal2 straps, IR_PITCH apart, cross
# the block's TopMetal1 straps (flow/lib/power.tcl). The run writes those
# points as the sign-off's power sources in power_sources.toml, which
# signoff/$(TOP).power.toml copies at the 150 um pitch. Another pitch goes to
# a folder of its own: make ir IR_PITCH=300 IR_DIR=$(FLOW_BUILD)/ir_300
IR_PITCH ?= 150.0
IR_DIR   ?= $(FLOW_BUILD)/ir

ir: $(IR_DIR)/ir.rpt

$(IR_DIR)/inputs.sha256: $(FLOW_BUILD)/6_final.odb FORCE | $(IR_DIR)/
	@$(call content_stamp,$(FLOW_BUILD)/6_final.odb $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) $(PLATFORM_DIR)/lef/sg13g2_tech.lef,pitch=$(IR_PITCH) $(TOOL_VERSIONS))

$(IR_DIR)/ir.rpt: $(IR_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' 'source flow/spectrum_engine/config.tcl' \
	    'foreach lib [lsort [glob flow/lib/*.tcl]] { source $$lib }' \
	    'flow_ir_run 6_final $(IR_PITCH) $(IR_DIR)' > $(IR_DIR)/run.tcl
	$(FLOW_ENV) timeout 1800 $(call PNR_STAGE,$(IR_DIR)/run.tcl,$(IR_DIR)/ir.log) \
	    || { tail -n 20 $(IR_DIR)/ir.log >&2; exit 1; }
	cat $@
	@echo "power sources for the sign-off configuration: $(IR_DIR)/power_sources.toml"

# ----------------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------------
# Slew at every pin of the clock trees against the constraints' clock limit,
# at each corner and mode on the sign-off's extraction of the level that
# CLOCK_SLEW_LEVEL names, THREADS sessions at a time, in the open timer
# that the sign-off times with
CLOCK_SLEW_MODES := $(filter-out %common.sdc,$(PNR_SDC_FILES))
CLOCK_SLEW_LEVEL ?= $(TOP)
CHECK_TIMER      ?= openroad

# $(call clock_slew_check,LAYOUT FOLDER,SIGN-OFF NAME)
define clock_slew_check
timeout 1200 python3 flow/check_clock_slew.py --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" \
    --def $(1)/final.def --parasitics $(BUILD)/signoff/$(2)/parasitics --out $(1)/clock_slew \
    --jobs $(THREADS) $(addprefix --sdc ,$(CLOCK_SLEW_MODES))
endef

check-clock-slew: $(FINAL_DEF)
	$(call clock_slew_check,$(FLOW_BUILD),$(CLOCK_SLEW_LEVEL))

# Spread of each clock's arrivals at its registers against the skew budget
# (Spectrum Engine Specification, section 6.1), at the slow corner on the
# sign-off's extraction of the level that REGISTER_SKEW_LEVEL names. A miss
# passes as open where signoff/pending lists LEVEL.register_skew.CLOCK with
# its figure. The check runs in the open timer that the sign-off times
# with, which reads the final DEF.
REGISTER_SKEW_BUDGET := 0.150
REGISTER_SKEW_LEVEL  ?= $(TOP)

# $(call register_skew_check,LAYOUT FOLDER,SIGN-OFF NAME)
define register_skew_check
timeout 1200 python3 flow/check_register_skew.py --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" \
    --def $(1)/final.def --parasitics $(BUILD)/signoff/$(2)/parasitics --level $(2) \
    --budget $(REGISTER_SKEW_BUDGET) --pending signoff/pending --out $(1)/register_skew --jobs $(THREADS) \
    $(addprefix --sdc ,$(CLOCK_SLEW_MODES))
endef

check-register-skew: $(FINAL_DEF)
	$(call register_skew_check,$(FLOW_BUILD),$(REGISTER_SKEW_LEVEL))

# Each SRAM's BIST clock pin on the net of its functional clock pin, and
# the clock at both within MACRO_CLOCK_BOUND, early and late, in every mode
# at every corner on the sign-off's extraction of the level that
# MACRO_CLOCK_LEVEL names. The pins lie 1.5 um apart on the macro's edge,
# so a few ps more mean another branch of the tree.
MACRO_CLOCK_BOUND ?= 0.005
MACRO_CLOCK_LEVEL ?= $(TOP)

# $(call macro_clock_check,OPTIONS,OUT)
define macro_clock_check
timeout 1800 python3 flow/check_macro_clocks.py --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" \
    --def $(FINAL_DEF) --bound $(MACRO_CLOCK_BOUND) --out $(2) --jobs $(THREADS) \
    $(addprefix --sdc ,$(CLOCK_SLEW_MODES)) $(1)
endef

check-macro-clocks: $(FINAL_DEF)
	$(call macro_clock_check,--parasitics $(BUILD)/signoff/$(MACRO_CLOCK_LEVEL)/parasitics,$(FLOW_BUILD)/macro_clocks)

# A copy of the final DEF with one macro's BIST clock pin on another
# macro's clock net, timed on estimates: the check must fail
check-macro-clocks-bad-input: $(FINAL_DEF)
	status=0; $(call macro_clock_check,--bad-input,$(FLOW_BUILD)/macro_clocks_bad) > $(FLOW_BUILD)/macro_clocks_bad.log 2>&1 \
	    || status=$$?; grep 'bad input\|FAIL\|check_macro_clocks' $(FLOW_BUILD)/macro_clocks_bad.log | head -n 5; \
	    if [ $$status -ne 1 ]; then echo "check-macro-clocks-bad-input: exit status $$status, not 1" >&2; exit 1; fi
	@echo "check-macro-clocks-bad-input: the check fails on the moved pin"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command first, then the project's own checks of what it does
# not measure: floorplan and scan targets, no TopMetal2, clock-tree slew,
# register skew, scan shift through the final netlist, and no unknown output
# after reset.
SIGNOFF_FLAGS ?=

# Release 1.0, the ECO of release 1.1 on its layout (flow/eco.mk), the
# 133.3 MHz grade of release 1.2 (flow/fast.mk), the low-power level of
# release 1.3 (flow/lp.mk) and the compact derivative of release 1.4
# (flow/compact.mk), one after the other
signoff: signoff-base signoff-eco signoff-fast signoff-lp signoff-compact
	$(MAKE) --no-print-directory test-all

signoff-base: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory check-floorplan check-gds check-clock-slew check-register-skew check-em check-crosstalk check-scan-enable xcheck-rtl
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------
early-def: $(EARLY_DEF)

early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(FLOW_BUILD)/early

# The L's targets unless a level names its own. A level that keeps an
# outline sized for another netlist sets FLOORPLAN_UTILIZATION=netlist.
FLOORPLAN_TARGETS     ?= l
FLOORPLAN_UTILIZATION ?= sizing

check-floorplan: $(EARLY_DEF)
	python3 flow/check_floorplan.py --config $(FLOW_CONFIG) --outline $(FLOW_BUILD)/outline.json \
	    --def $(EARLY_DEF) --targets $(FLOORPLAN_TARGETS) --utilization $(FLOORPLAN_UTILIZATION)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
placed-image: $(FLOW_BUILD)/placed.png
	cp $< runs/images/placed.png

final-image: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FINAL_DEF) flow/image.tcl
	FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/final_image.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/final_image.log >&2; exit 1; }

$(FLOW_BUILD)/placed.png: $(EARLY_DEF) flow/image.tcl
	FLOW_DEF=$(EARLY_DEF) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/image.log >&2; exit 1; }
