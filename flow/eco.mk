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

.PHONY: eco-src eco-synth eco-bench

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
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------
# The sign-off command on the ECO's configuration, then the project's own
# checks of the ECO layout: floorplan and scan targets, no TopMetal2,
# clock-tree slew, scan shift through every chain of the ECO netlist, and no
# unknown output after reset on the patched RTL and the ECO netlist.
ECO_PNR       := $(ECO_BUILD)/pnr
ECO_FINAL_DEF := $(ECO_PNR)/final.def
ECO_FINAL_GDS := $(ECO_PNR)/final.gds
ECO_SCAN_LOG  := $(ECO_PNR)/eco.log

.PHONY: signoff-eco eco-checks

signoff-eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco
	$(MAKE) --no-print-directory eco-checks

eco-checks: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SRC)/applied
	python3 flow/check_floorplan.py --config $(FLOW_CONFIG) --outline $(FLOW_BUILD)/outline.json \
	    --def $(ECO_FINAL_DEF)
	python3 flow/check_no_topmetal2.py $(ECO_FINAL_GDS)
	timeout 1200 python3 flow/check_clock_slew.py --pnr "$(PNR) -threads 1" --build $(ECO_PNR) \
	    --jobs $(THREADS) $(addprefix --sdc ,$(CLOCK_SLEW_MODES))
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(ECO_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_PNR)/final.v XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv \
	    XCHECK_DIR=$(ECO_BUILD)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_LOG=$(ECO_SCAN_LOG) \
	    CHECKS_DIR=$(ECO_BUILD)/checks
