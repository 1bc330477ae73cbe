# ============================================================================
# xcheck.mk : simulator command line of the four-state reset check
# ============================================================================
# Included after tools.mk, which gives SIM_EXE, KIT_REF and MACROS.

XCHECK_SEED    ?= 1
XCHECK_TIMEOUT ?= 600

# Kit models: the clock gate cell that the RTL instantiates and every cell of
# a netlist (library files, never tops), and the SRAM macros' functional views
XCHECK_CELL_DIR  = $(KIT_REF)/sg13g2_stdcell/verilog
XCHECK_SRAM_DIR  = $(KIT_REF)/sg13g2_sram/verilog
XCHECK_MODELS    = -v $(XCHECK_CELL_DIR)/sg13g2_udp.v -v $(XCHECK_CELL_DIR)/sg13g2_stdcell.v \
                   $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(XCHECK_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach macro,$(MACROS),$(XCHECK_SRAM_DIR)/$(macro).v)

# $(call XCHECK_RUN,LOG,BENCH TOP,BENCH AND DESIGN FILES): four states from
# unknown, no cell delays; a failed check exits non-zero
XCHECK_RUN = timeout $(XCHECK_TIMEOUT) $(SIM_EXE) sim -DFUNCTIONAL -nospecify --threads $(THREADS) \
             --seed $(XCHECK_SEED) --top $(2) $(XCHECK_MODELS) $(3) > $(1) 2>&1
