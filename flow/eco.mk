# ============================================================================
# eco.mk : functional ECO of release 1.1 on the release 1.0 layout
# ============================================================================
# Included by the Makefile after flow/flow.mk. The release 1.0 sources stay
# as they are; the ECO's RTL and bench are a patch applied to a copy.

ECO_NAME    := reset_order
ECO_PATCH   := eco/$(ECO_NAME).patch
ECO_DESIGN  := eco/design.json
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/$(TOP)_eco.toml

# The hand-off views are those of the ECO layout (flow/views.mk)
VIEWS_BUILD ?= $(ECO_BUILD)/pnr

# The patched copy holds the whole rtl/ and tb/ folders
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src eco-synth eco-bench eco-patch eco-edit eco-route eco-repair eco-layout eco-equiv

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.sha256: FORCE | $(ECO_BUILD)/
	@$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH),)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sha256sum $(ECO_PATCH) > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script, constraints and libraries as release 1.0
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE | $(ECO_SYNTH_DIR)/
	@$(call content_stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(KIT_LEFS),$(TOOL_VERSIONS) $(SYNTH_SDC))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/hints $(ECO_SYNTH_DIR)/*.rpt
	timeout $(SYNTH_TIMEOUT) $(call SYNTH_RUN,$(ECO_SYNTH_DIR),$(SYNTH_SDC),$(ECO_RTL_FILES)) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log >&2; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Bench of the patched design
# ----------------------------------------------------------------------------
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco-bench

# ----------------------------------------------------------------------------
# Functional patch of the release layout
# ----------------------------------------------------------------------------
# The release layout's netlist against the patched RTL's, both simulated on
# random vectors; the patch is a list of layout edits
ECO_PATCH_DIR    := $(ECO_BUILD)/patch
ECO_PATCH_TCL    := $(ECO_PATCH_DIR)/patch.tcl
ECO_PATCH_SCRIPT := flow/eco_patch.py
ECO_START_ODB    := $(FLOW_BUILD)/6_final.odb
ECO_START_NET    := $(FLOW_BUILD)/final.v
ECO_SCAN_MAP     := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

eco-patch: $(ECO_PATCH_TCL)

$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_START_NET) $(ECO_SYNTH_NETLIST) FORCE | $(ECO_PATCH_DIR)/
	@$(call content_stamp,$(ECO_START_NET) $(SYNTH_DIR)/registers.tsv $(ECO_SYNTH_NETLIST) \
	    $(ECO_SYNTH_DIR)/registers.tsv $(ECO_PATCH_SCRIPT) $(SLOW_LIBS),$(ECO_SCAN_MAP))

$(ECO_PATCH_TCL): $(ECO_PATCH_DIR)/inputs.sha256
	python3 $(ECO_PATCH_SCRIPT) --base $(ECO_START_NET) --base-record $(SYNTH_DIR)/registers.tsv \
	    --new $(ECO_SYNTH_NETLIST) --new-record $(ECO_SYNTH_DIR)/registers.tsv \
	    $(addprefix --liberty ,$(SLOW_LIBS)) --constant scan_en=0 --constant test_mode=0 --drop scan_out \
	    $(addprefix --scan-map ,$(ECO_SCAN_MAP)) --tcl $@ --report $(ECO_PATCH_DIR)/patch.rpt

# ----------------------------------------------------------------------------
# Layout stages of the ECO
# ----------------------------------------------------------------------------
# edit: patch, sweep, placement of the new cells; route: incremental global
# and detailed route of the changed nets; repair: rounds on the misses that
# the change made; finish: fill, final views. Each stage reads the database
# of the one before, in $(ECO_PNR).
ECO_PNR     := $(ECO_BUILD)/pnr
ECO_SCRIPTS := $(FLOW_BLOCK)/eco_procs.tcl
ECO_ENV      = FLOW_BUILD=$(ECO_PNR) FLOW_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(PNR_SDC) \
               FLOW_HOOKS=$(PNR_HOOKS) ECO_START=$(ECO_START_ODB) ECO_PATCH=$(ECO_PATCH_TCL)

# $(call eco_stage,SCRIPT,STAGE)
define eco_stage
rm -f $(ECO_PNR)/$(2).odb $(ECO_PNR)/$(2).def
status=0; $(ECO_ENV) timeout $(FLOW_TIMEOUT) $(call PNR_STAGE,$(FLOW_BLOCK)/$(1).tcl,$(ECO_PNR)/$(2).log) \
    || status=$$?; \
    if [ $$status -ne 0 ] || [ ! -s $(ECO_PNR)/$(2).odb ]; then \
        tail -n 30 $(ECO_PNR)/$(2).log >&2; echo "$(2): failed with exit status $$status" >&2; exit 1; fi
endef

ECO_COMMON = $(LAYOUT_SDC_FILES) $(FLOW_CONFIG) $(FLOW_LIBRARY) $(ECO_SCRIPTS)

$(ECO_PNR)/eco_1_edit.sha256: $(ECO_PATCH_TCL) FORCE | $(ECO_PNR)/
	@$(call content_stamp,$(ECO_START_ODB) $(ECO_PATCH_TCL) $(ECO_COMMON) $(FLOW_BLOCK)/eco_edit.tcl,$(TOOL_VERSIONS))

$(ECO_PNR)/eco_1_edit.odb: $(ECO_PNR)/eco_1_edit.sha256
	$(call eco_stage,eco_edit,eco_1_edit)

$(ECO_PNR)/eco_2_route.sha256: $(ECO_PNR)/eco_1_edit.odb FORCE
	@$(call content_stamp,$(ECO_PNR)/eco_1_edit.odb $(ECO_COMMON) $(FLOW_BLOCK)/eco_route.tcl,$(TOOL_VERSIONS))

$(ECO_PNR)/eco_2_route.odb: $(ECO_PNR)/eco_2_route.sha256
	$(call eco_stage,eco_route,eco_2_route)

$(ECO_PNR)/eco_3_repair.sha256: $(ECO_PNR)/eco_2_route.odb FORCE
	@$(call content_stamp,$(ECO_PNR)/eco_2_route.odb $(ECO_COMMON) $(FLOW_BLOCK)/eco_repair.tcl,$(TOOL_VERSIONS))

$(ECO_PNR)/eco_3_repair.odb: $(ECO_PNR)/eco_3_repair.sha256
	$(call eco_stage,eco_repair,eco_3_repair)

ECO_FINAL_DEF := $(ECO_PNR)/final.def
ECO_FINAL_GDS := $(ECO_PNR)/final.gds

$(ECO_PNR)/eco_4_final.sha256: $(ECO_PNR)/eco_3_repair.odb FORCE
	@$(call content_stamp,$(ECO_PNR)/eco_3_repair.odb $(ECO_COMMON) $(FLOW_BLOCK)/eco_finish.tcl,$(TOOL_VERSIONS))

# The final database also goes under the release's stage name, with the
# outline beside it, for the views and the clock slew check
$(ECO_PNR)/eco_4_final.odb $(ECO_FINAL_DEF) $(ECO_PNR)/final.v $(ECO_PNR)/6_final.odb &: $(ECO_PNR)/eco_4_final.sha256
	rm -f $(ECO_FINAL_DEF) $(ECO_PNR)/6_final.odb
	$(call eco_stage,eco_finish,eco_4_final)
	cp $(ECO_PNR)/eco_4_final.odb $(ECO_PNR)/6_final.odb
	cp $(FLOW_BUILD)/outline.tcl $(FLOW_BUILD)/outline.json $(ECO_PNR)/

# GDS by the release rule's script, from the ECO's DEF
$(ECO_PNR)/gds.sha256: $(ECO_FINAL_DEF) FORCE
	@$(call content_stamp,$(ECO_FINAL_DEF) $(GDS_SCRIPT) $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sg13g2.lyt,)

$(ECO_FINAL_GDS): $(ECO_PNR)/gds.sha256
	rm -f $@
	timeout $(GDS_TIMEOUT) $(GDS_PYTHON) $(GDS_SCRIPT) --def $(ECO_FINAL_DEF) --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --top $(TOP) --out $@ \
	    > $(ECO_PNR)/gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/gds.log >&2; exit 1; }
	python3 flow/check_no_topmetal2.py $@

eco-edit: $(ECO_PNR)/eco_1_edit.odb
eco-route: $(ECO_PNR)/eco_2_route.odb
eco-repair: $(ECO_PNR)/eco_3_repair.odb
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist against the patched RTL
# ----------------------------------------------------------------------------
ECO_EQUIV_DIR     := $(ECO_BUILD)/equiv
ECO_EQUIV_NETLIST ?= $(ECO_PNR)/final.v
ECO_EQUIV_HINTS   := $(ECO_SYNTH_DIR)/hints

eco-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/reference.sha256: $(ECO_SRC)/applied FORCE | $(ECO_EQUIV_DIR)/in/
	@$(call content_stamp,$(ECO_RTL_FILES) $(SLOW_LIBS),$(TOOL_VERSIONS) $(call EQUIV_REFERENCE,$(ECO_EQUIV_DIR)/in/ref.v,$(ECO_RTL_FILES)))

$(ECO_EQUIV_DIR)/in/ref.v: $(ECO_EQUIV_DIR)/reference.sha256
	$(call EQUIV_REFERENCE,$@,$(ECO_RTL_FILES)) > $(ECO_EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(ECO_EQUIV_DIR)/reference.log >&2; exit 1; }

$(ECO_EQUIV_DIR)/inputs.sha256: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/in/ref.v FORCE | $(ECO_EQUIV_DIR)/in/
	@$(call content_stamp,$(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/in/ref.v $(EQUIV_TEMPLATE) \
	    tools/equiv/drop_output.py,$(TOOL_VERSIONS) $(ECO_EQUIV_NETLIST))

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call EQUIV_RUN,$(ECO_EQUIV_DIR),$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_HINTS))
	echo "$(ECO_EQUIV_NETLIST)" > $@


# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------
# The sign-off command on the ECO's configuration, then the project's own
# checks of the ECO layout: floorplan and scan targets, no TopMetal2,
# clock-tree slew, register skew, scan shift through every chain of the ECO
# netlist, and no unknown output after reset on the patched RTL and the ECO
# netlist.
ECO_SCAN_LOG := $(ECO_PNR)/eco_4_final.log

.PHONY: signoff-eco eco-checks

signoff-eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco
	$(MAKE) --no-print-directory eco-checks

eco-checks: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SRC)/applied
	python3 flow/check_floorplan.py --config $(FLOW_CONFIG) --outline $(FLOW_BUILD)/outline.json \
	    --def $(ECO_FINAL_DEF) --stage final --start-def $(FINAL_DEF)
	python3 flow/check_no_topmetal2.py $(ECO_FINAL_GDS)
	$(call clock_slew_check,$(ECO_PNR),$(TOP)_eco)
	$(call register_skew_check,$(ECO_PNR),$(TOP)_eco)
	$(call em_check,$(ECO_PNR),$(BUILD)/signoff/$(TOP)_eco,signoff/$(TOP).power.toml,constraints/func.sdc)
	$(call crosstalk_check,$(ECO_PNR),$(TOP)_eco,$(PNR_SDC_FILES))
	$(MAKE) --no-print-directory check-scan-enable SCAN_ENABLE_LAYOUT=$(ECO_PNR) SCAN_ENABLE_LEVEL=$(TOP)_eco
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(ECO_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_PNR)/final.v XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(ECO_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_LOG=$(ECO_SCAN_LOG) \
	    CHECKS_DIR=$(ECO_BUILD)/checks

# ----------------------------------------------------------------------------
# Picture of the ECO region
# ----------------------------------------------------------------------------
.PHONY: eco-image
eco-image: $(ECO_PNR)/eco_region.png

$(ECO_PNR)/eco_region.png: $(ECO_FINAL_DEF) flow/eco_image.tcl
	FLOW_DEF=$(ECO_FINAL_DEF) FLOW_IMAGE=$@ ECO_SUMMARY=$(ECO_PNR)/eco.summary.rpt QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/eco_image.tcl > $(ECO_PNR)/eco_image.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR)/eco_image.log >&2; exit 1; }
