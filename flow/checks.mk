# ============================================================================
# checks.mk : scan shift and reset unknown-value checks
# ============================================================================
# Included after tools/tools.mk, tools/xcheck.mk and flow/flow.mk.

CHECKS_DIR := $(BUILD)/checks

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist

# ----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# ----------------------------------------------------------------------------
# Chain lengths are those that the placement stage reports in its log
SCAN_NETLIST ?= $(or $(FLOW_NETLIST),$(BUILD)/pnr/3_place.v)
SCAN_LOG     ?= $(dir $(SCAN_NETLIST))3_place.log
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 900

scan-shift: $(SCAN_NETLIST) | $(CHECKS_DIR)/
	timeout $$(( 2 * $(SCAN_TIMEOUT) )) python3 flow/scan_shift.py --netlist $(SCAN_NETLIST) --log $(SCAN_LOG) \
	    --liberty $(firstword $(SLOW_LIBS)) --sram-models $(KIT_REF)/sg13g2_sram/verilog \
	    $(addprefix --macro ,$(MACROS)) --bench tb/scan_shift_tb.sv --build $(CHECKS_DIR)/scan \
	    --threads $(THREADS) --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)

# ----------------------------------------------------------------------------
# No unknown control output after both resets, RTL and synthesized netlist
# ----------------------------------------------------------------------------
XCHECK_DIR     := $(CHECKS_DIR)/xcheck
XCHECK_BENCH   := tb/xcheck_tb.sv
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v

# $(call xcheck_run,NAME,DESIGN FILES)
define xcheck_run
status=0; $(call XCHECK_RUN,$(XCHECK_DIR)/$(1).log,xcheck_tb,$(2) $(XCHECK_BENCH)) || status=$$?; \
    tail -n 4 $(XCHECK_DIR)/$(1).log; \
    if [ $$status -ne 0 ] || ! grep -q '^PASS xcheck' $(XCHECK_DIR)/$(1).log; then \
        printf '\nxcheck on the %s failed with exit status %s (see %s)\n' $(1) $$status $(XCHECK_DIR)/$(1).log >&2; \
        exit 1; fi
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: | $(XCHECK_DIR)/
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL files" >&2; exit 1; }
	$(call xcheck_run,rtl,$(XCHECK_RTL))

xcheck-netlist: $(XCHECK_NETLIST) | $(XCHECK_DIR)/
	$(call xcheck_run,netlist,$(XCHECK_NETLIST))
