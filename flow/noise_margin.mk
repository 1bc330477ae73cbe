# ============================================================================
# noise_margin.mk : DC noise margins of the cells' input pins
# ============================================================================
# Included by the Makefile after the level includes. Writes the committed
# table flow/noise_margin.tsv, which the crosstalk check reads, from the
# final layouts of the five levels and the kit's cell netlists and models.

NOISE_MARGIN_DEFS    ?= $(BUILD)/pnr/final.def $(ECO_FINAL_DEF) $(FAST_FINAL_DEF) $(LP_FINAL_DEF) $(COMPACT_FINAL_DEF)
NOISE_MARGIN_TABLE   ?= flow/noise_margin.tsv
NOISE_MARGIN_WORK    := $(BUILD)/noise_margin
NOISE_MARGIN_TIMEOUT ?= 3600

.PHONY: noise-margins

noise-margins: | $(NOISE_MARGIN_WORK)/
	timeout $(NOISE_MARGIN_TIMEOUT) python3 flow/noise_margin.py $(addprefix --def ,$(NOISE_MARGIN_DEFS)) \
	    $(addprefix --macro ,$(MACROS)) --lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
	    --work $(NOISE_MARGIN_WORK) --out $(NOISE_MARGIN_TABLE) --threads $(THREADS)
