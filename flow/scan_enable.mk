# ============================================================================
# scan_enable.mk : scan enable timing of a final layout
# ============================================================================
# Included by the Makefile after flow/flow.mk. Every sign-off mode holds
# scan_en constant, so its own paths are timed here, from the capture mode's
# constraints with scan_en changing 10 ns after a clock edge as the test
# cycle drives it, to the SCE pin of every scan flip-flop and clock gate
# (flow/check_scan_enable.py). Report in LAYOUT/scan_enable/.
#
# The base level by default; another through the variables, e.g.
# make check-scan-enable SCAN_ENABLE_LAYOUT=build/fast/pnr \
#     SCAN_ENABLE_LEVEL=spectrum_engine_fast SCAN_ENABLE_CONSTRAINTS=constraints/fast

SCAN_ENABLE_LAYOUT      ?= $(FLOW_BUILD)
SCAN_ENABLE_LEVEL       ?= $(TOP)
SCAN_ENABLE_CONSTRAINTS ?= $(patsubst %/,%,$(dir $(PNR_SDC)))
SCAN_ENABLE_SIGNOFF_DIR ?= $(BUILD)/signoff
SCAN_ENABLE_OUT         ?= $(SCAN_ENABLE_LAYOUT)/scan_enable
SCAN_ENABLE_CLOCKS      ?= clk_dsp clk_fabric
SCAN_ENABLE_TIMEOUT     ?= 900

# $(call scan_enable_check,OUT FOLDER[,OPTIONS])
define scan_enable_check
timeout $$(( 4 * $(SCAN_ENABLE_TIMEOUT) + 300 )) python3 flow/check_scan_enable.py \
    --timer "$(CHECK_TIMER) -exit -no_init -no_splash -threads 1" \
    --def $(SCAN_ENABLE_LAYOUT)/final.def --parasitics $(SCAN_ENABLE_SIGNOFF_DIR)/$(SCAN_ENABLE_LEVEL)/parasitics \
    --sdc $(SCAN_ENABLE_CONSTRAINTS)/capture.sdc --level $(SCAN_ENABLE_LEVEL) $(addprefix --clock ,$(SCAN_ENABLE_CLOCKS)) \
    --jobs $(THREADS) --timeout $(SCAN_ENABLE_TIMEOUT) --out $(1) $(2)
endef

.PHONY: check-scan-enable check-scan-enable-bad-input

# The final DEF is made only where the layout is this make's own
check-scan-enable: $(if $(filter $(FLOW_BUILD),$(SCAN_ENABLE_LAYOUT)),$(FINAL_DEF))
	$(call scan_enable_check,$(SCAN_ENABLE_OUT))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# scan_en changing 39.9 ns after an edge reaches no SCE pin before the next
# one, so the check must fail setup with exit status 1
SCAN_ENABLE_BAD_DELAY ?= 39.9
SCAN_ENABLE_BAD_OUT   ?= $(SCAN_ENABLE_OUT)_bad

check-scan-enable-bad-input: $(if $(filter $(FLOW_BUILD),$(SCAN_ENABLE_LAYOUT)),$(FINAL_DEF))
	mkdir -p $(SCAN_ENABLE_BAD_OUT)
	status=0; $(call scan_enable_check,$(SCAN_ENABLE_BAD_OUT),--input-delay $(SCAN_ENABLE_BAD_DELAY)) \
	    > $(SCAN_ENABLE_BAD_OUT)/check.log 2>&1 || status=$$?; \
	    grep '^FAIL\|^check_scan_enable' $(SCAN_ENABLE_BAD_OUT)/check.log || true; \
	    if [ $$status -ne 1 ]; then echo "check-scan-enable-bad-input: exit status $$status, not 1" >&2; exit 1; fi; \
	    grep -q '^FAIL  $(SCAN_ENABLE_LEVEL)\.scan_enable\.setup_slow: -' $(SCAN_ENABLE_BAD_OUT)/check.log \
	    || { echo "check-scan-enable-bad-input: no failing setup at the slow corner" >&2; exit 1; }
	@echo "check-scan-enable-bad-input: scan_en $(SCAN_ENABLE_BAD_DELAY) ns after the edge fails setup as it should"
