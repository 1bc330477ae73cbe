# ============================================================================
# memory_test_power.mk : power and static drop while the memory test runs
# ============================================================================
# Included by the Makefile after flow/memory_test.mk. The final netlist of a
# level runs the memory test from a start write on the host bus to its end
# (tb/memory_test_power_tb.sv, cells from Liberty and the kit's SRAM models),
# and the simulator's SAIF of a window gives the activity of every pin. The
# power analysis reads the final DEF with the sign-off's typical extraction
# and functional constraints, and the grid analysis of the level's IR
# figures solves each rail at that power, fed at the level's feed points,
# with the kit's resistances. A rail over 2% of the supply fails
# (Spectrum Engine Specification, section 9.5). Reports in LAYOUT/memory_test.
#
# Two windows: the whole test, and its first pass alone, in which all eight
# memories run side by side; the second pass runs the overlap buffer's port
# B alone. The first pass is 7 backgrounds of 11 cycles on 512 words; in
# the RTL the second pass begins 39,433 cycles after the start write.
MT_POWER_BENCH   := tb/memory_test_power_tb.sv
MT_POWER_LIBERTY := $(PLATFORM_REF)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MT_POWER_TIMER   ?= $(CHECK_TIMER) -exit -no_init -no_splash -threads $(THREADS)
MT_POWER_SDC      = $(LP_SDC)
MT_FIRST_PASS    ?= 39424

.PHONY: lp-memory-test-power compact-memory-test-power memory-test-power-bad-input lp-image-memory-test \
        compact-image-memory-test

# $(call mt_power,LAYOUT FOLDER,SIGN-OFF FOLDER,FEED POINTS,WINDOW,LABEL,OPTIONS)
define mt_power
timeout 3600 python3 flow/memory_test_power.py --netlist $(1)/final.v --def $(1)/final.def \
    --spef $(2)/parasitics/typ_1p20V_25C.spef --sdc $(MT_POWER_SDC) --power-toml $(3) \
    --liberty $(MT_POWER_LIBERTY) --sram-models $(KIT_REF)/sg13g2_sram/verilog $(addprefix --macro ,$(MACROS)) \
    --bench $(MT_POWER_BENCH) --build $(1)/memory_test/sim --out $(1)/memory_test/$(4) \
    --timer "$(MT_POWER_TIMER)" --threads $(THREADS) --label "$(5)" $(6)
endef

# $(call mt_power_level,LAYOUT FOLDER,SIGN-OFF FOLDER,FEED POINTS)
define mt_power_level
$(call mt_power,$(1),$(2),$(3),whole,whole memory test,)
$(call mt_power,$(1),$(2),$(3),first_pass,first pass (all eight memories),--window-cycles $(MT_FIRST_PASS))
endef

lp-memory-test-power: lp-layout
	$(call mt_power_level,$(LP_PNR),$(BUILD)/signoff/$(TOP)_lp,signoff/$(TOP).power.toml)

compact-memory-test-power: compact-layout
	$(call mt_power_level,$(COMPACT_PNR),$(BUILD)/signoff/$(TOP)_compact,signoff/$(TOP)_compact.power.toml)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The low-power level's first pass again, with each rail fed only at the
# first point of its table, as by a chip grid that reaches the block at one
# corner: the drop must exceed the limit and the check must fail
memory-test-power-bad-input:
	@test -s $(LP_PNR)/memory_test/first_pass/activity.saif || \
	    { echo "memory-test-power-bad-input: run lp-memory-test-power first" >&2; exit 1; }
	status=0; $(call mt_power,$(LP_PNR),$(BUILD)/signoff/$(TOP)_lp,signoff/$(TOP).power.toml,bad_input,one feed point a rail,--saif $(LP_PNR)/memory_test/first_pass/activity.saif --feed-points 1) || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "memory-test-power-bad-input: exit status $$status, not 1" >&2; exit 1; fi
	@echo "memory-test-power-bad-input: the check fails with one feed point a rail"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The final layout with the controller and the collars highlighted
# $(call mt_image,LAYOUT FOLDER,SETTINGS)
define mt_image
FLOW_DEF=$(1)/final.def FLOW_GROUPS_DEF=$(1)/3_place.def FLOW_IMAGE=$(1)/memory_test.png FLOW_GRADE_CONFIG=$(2) \
    QT_QPA_PLATFORM=offscreen \
    timeout 600 $(FLOW_VIEWER) -exit -no_splash flow/memory_test_image.tcl > $(1)/memory_test_image.log 2>&1 \
    || { tail -n 20 $(1)/memory_test_image.log >&2; exit 1; }
endef

lp-image-memory-test: lp-layout
	$(call mt_image,$(LP_PNR),$(LP_GRADE))

compact-image-memory-test: compact-layout
	$(call mt_image,$(COMPACT_PNR),$(COMPACT_GRADE))
