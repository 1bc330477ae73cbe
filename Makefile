# ============================================================================
# Makefile : build, check and sign off spectrum_engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP     := spectrum_engine
BUILD   := build
THREADS ?= 4

# Kit and flow platform, where the environment does not set them
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include tools/xcheck.mk
-include tools/lockstep.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/em.mk
-include flow/crosstalk.mk
-include flow/scan_enable.mk
-include flow/eco.mk
-include flow/fast.mk
-include flow/level_equiv.mk
-include flow/lp.mk
-include flow/compact.mk
-include flow/memory_test.mk
-include flow/memory_test_power.mk
-include flow/test.mk
-include flow/views.mk
-include flow/formal.mk
-include flow/test_equiv.mk
-include flow/lockstep.mk
-include flow/noise_margin.mk

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The file list of design.json, else every file in rtl/
DESIGN_JSON := design.json
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
endif
# Synthesis and layout read the functional and shift constraints; the capture
# mode's are read only after layout
CONSTRAINTS := $(filter-out %capture.sdc,$(sort $(wildcard constraints/*.sdc)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp that holds the sha256 of its inputs and its
# settings (the thread count aside, which changes no result). The stamp is
# rewritten, and so turns newer, only when that content changes, so a stage is
# never redone for a date alone.
# $(call content_stamp,INPUT FILES,SETTINGS)
define content_stamp
printf '%s\n' '$(subst ','\'',$(2))' > $@.next
sha256sum $(1) >> $@.next
if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

%/:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/func.sdc
SYNTH_TIMEOUT ?= 3600

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_DIR)/
	@$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(KIT_LEFS),$(TOOL_VERSIONS) $(SYNTH_SDC))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json or rtl/*.sv)" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/*.rpt
	timeout $(SYNTH_TIMEOUT) $(call SYNTH_RUN,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	cp $(CONSTRAINTS) $(SYNTH_DIR)/
	cat $(SYNTH_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Equivalence of a netlist against the RTL
# ----------------------------------------------------------------------------
# By default the last netlist of the flow through global placement, which
# flow/flow.mk names as FLOW_NETLIST; the synthesized one until then.
EQUIV_DIR   := $(BUILD)/equiv
NETLIST     ?= $(or $(FLOW_NETLIST),$(SYNTH_NETLIST))
EQUIV_HINTS := $(SYNTH_DIR)/hints

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/reference.sha256: FORCE | $(EQUIV_DIR)/in/
	@$(call content_stamp,$(RTL_FILES) $(SLOW_LIBS),$(TOOL_VERSIONS) $(call EQUIV_REFERENCE,$(EQUIV_DIR)/in/ref.v,$(RTL_FILES)))

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/reference.sha256
	$(call EQUIV_REFERENCE,$@,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/reference.log >&2; exit 1; }

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/in/ref.v FORCE | $(EQUIV_DIR)/in/
	@$(call content_stamp,$(NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/in/ref.v $(EQUIV_TEMPLATE) tools/equiv/drop_output.py,$(TOOL_VERSIONS) $(NETLIST))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call EQUIV_RUN,$(EQUIV_DIR),$(NETLIST),$(EQUIV_HINTS))
	echo "$(NETLIST)" > $@

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------
.PHONY: model-test bench
model-test:
	python3 -m pytest -q model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff-bench

# The bench with its coverage and the injected mutants
.PHONY: verify
verify:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-verify

# ----------------------------------------------------------------------------
# Layout stages, defined in flow/flow.mk
# ----------------------------------------------------------------------------
# A target that flow/flow.mk does not define yet stops with a message.
FLOW_TARGETS := floorplan place early check-floorplan signoff
FLOW_DEFINED := $(if $(wildcard flow/flow.mk),$(shell sed -n 's/^\([A-Za-z0-9_-]*\) *:[^=].*/\1/p' flow/flow.mk))
FLOW_MISSING := $(filter-out $(FLOW_DEFINED),$(FLOW_TARGETS))

ifneq ($(FLOW_MISSING),)
.PHONY: $(FLOW_MISSING)
$(FLOW_MISSING):
	@echo "$@: not defined in flow/flow.mk yet" >&2
	@exit 1
endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
CI_STEPS := model-test verify overlap-proof place equiv early check-floorplan scan-shift xcheck eco-bench fast-bench \
            lp-lockstep lp-bench lp-gate-proof lp-test-equiv memory-test-bench memory-test-faults gate-copies-test compact-bench \
            compact-early compact-check-floorplan \
            atpg-test

# Make stops at the first step that fails, so the closing line is reached
# only when every step has passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "synth            netlist, hints and reports in $(SYNTH_DIR)"
	@echo "equiv            NETLIST (default $(NETLIST)) against the RTL"
	@echo "model-test       tests of the reference model"
	@echo "bench            lock, design and testbench checks of the sign-off"
	@echo "floorplan place  layout stages (flow/flow.mk)"
	@echo "early            sign-off of constraints and taps on the placed design"
	@echo "check-floorplan  floorplan and scan targets of the placed design"
	@echo "check-em         electromigration check of the final layout (flow/em.mk)"
	@echo "check-scan-enable scan_en timing to every SCE pin of the final layout (flow/scan_enable.mk)"
	@echo "signoff          every stage to GDS, then the whole sign-off"
	@echo "views            hand-off views of the final layout in build/views"
	@echo "views-readback   the views read back in fresh sessions"
	@echo "ci               the checks of continuous integration"
	@echo "eco-layout       release 1.1 patched into the release layout, in build/eco/pnr"
	@echo "eco-equiv        the ECO's final netlist against the patched RTL"
	@echo "fast-layout      the 133.3 MHz grade of release 1.2, in build/fast/pnr"
	@echo "fast-equiv       the fast grade's final netlist against the patched RTL"
	@echo "fast-views       hand-off views of the fast grade in build/views_fast"
	@echo "lp-layout        the low-power implementation of release 1.3, in build/lp/pnr"
	@echo "lp-equiv         the low-power level's final netlist, gate copies checked and merged, against its patched RTL"
	@echo "gate-copies-test the gate copy check on small netlists"
	@echo "lp-views         hand-off views of the low-power level in build/views_lp"
	@echo "overlap-proof    access order of the overlap buffer, proved by induction, and its covers"
	@echo "lp-lockstep      release 1.3 RTL (LP_PATCH) against release 1.1, cycle by cycle, in every bench entry"
	@echo "lp-gate-proof    release 1.3 units (LP_PATCH) equal to release 1.1, proved by induction"
	@echo "lp-test-equiv    release 1.7 (LP_TEST_PATCH), test logic off, equal to release 1.6, proved by induction"
	@echo "lp-test-equiv-bad-input  the same proof on a broken copy of release 1.7, which must fail"
	@echo "compact-layout   the compact derivative of release 1.4, in build/compact/pnr"
	@echo "compact-equiv    the compact level's final netlist, gate copies checked and merged, against its RTL"
	@echo "compact-views    hand-off views of the compact level in build/views_compact"
	@echo "memory-test-bench the memory test bench at RTL with the kit's macro models"
	@echo "memory-test-faults the memory test bench with faults injected in every macro type"
	@echo "memory-test-faults-bad-input the fault runs with the collar's compare disabled, which must fail"
	@echo "compact-lef-check the compact level's abstract against its planned outline and pin edges"
	@echo "lp-memory-test-power, compact-memory-test-power  power and static IR drop while the memory test runs"
	@echo "lp-image-memory-test, compact-image-memory-test  final layout with the memory test highlighted"
	@echo "noise-margins    DC noise margins of the cells' input pins in flow/noise_margin.tsv"
