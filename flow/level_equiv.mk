# ============================================================================
# level_equiv.mk : a level's final netlist against its patched RTL
# ============================================================================
# Included by the Makefile before the levels' own files. A level whose
# layout may copy clock gates (flow/lib/clocks.tcl) proves its final netlist
# in two steps:
#   1. flow/gate_copies.py checks that each copy that the placement log
#      records computes its original's function (same cell, each input
#      traced through buffers and inverters to the original's net) and
#      writes the netlist with every copy merged into its original;
#   2. the equivalence checker proves that netlist against the reference
#      from the level's patched RTL, within its budget (EQUIV_BUDGET_S).
# A failed copy check, an undecided proof or a time-out fails the target.
#
# Folders follow the level pattern: BUILD/NAME/synth/TOP.v and hints,
# BUILD/NAME/pnr/final.v and 3_place.log, and the job in BUILD/NAME/equiv.
#
# $(call level_equiv,NAME,RTL FILES,PATCHED COPY STAMP,LAYOUT TARGET[,SYNTHESIS FOLDER])
# makes the target NAME-equiv; a level that lays out another level's
# netlist names that level's synthesis folder. For example
#   $(eval $(call level_equiv,lp,$(LP_RTL_FILES),$(LP_SRC)/applied,lp-layout))

GATE_COPIES := flow/gate_copies.py

define level_equiv
.PHONY: $(1)-equiv

$(1)-equiv: $(BUILD)/$(1)/equiv/pass

# Reference from the level's own patched RTL
$(BUILD)/$(1)/equiv/reference.sha256: $(3) FORCE | $(BUILD)/$(1)/equiv/in/
	@$$(call content_stamp,$(3) $(2) $$(SLOW_LIBS),$$(TOOL_VERSIONS) $$(call EQUIV_REFERENCE,$(BUILD)/$(1)/equiv/in/ref.v,$(2)))

$(BUILD)/$(1)/equiv/in/ref.v: $(BUILD)/$(1)/equiv/reference.sha256
	$$(call EQUIV_REFERENCE,$$@,$(2)) > $(BUILD)/$(1)/equiv/reference.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/equiv/reference.log >&2; exit 1; }

$(BUILD)/$(1)/equiv/inputs.sha256: $(4) $(BUILD)/$(1)/equiv/in/ref.v FORCE | $(BUILD)/$(1)/equiv/in/
	@$$(call content_stamp,$(BUILD)/$(1)/pnr/final.v $(BUILD)/$(1)/pnr/3_place.log $(if $(5),$(5),$(BUILD)/$(1)/synth)/$(TOP).v \
	    $(BUILD)/$(1)/equiv/in/ref.v $$(EQUIV_TEMPLATE) tools/equiv/drop_output.py $$(GATE_COPIES) $$(SLOW_LIBS),$$(TOOL_VERSIONS))

# Copies merged, then the proof of the merged netlist
$(BUILD)/$(1)/equiv/pass: $(BUILD)/$(1)/equiv/inputs.sha256
	rm -f $$@ $(BUILD)/$(1)/equiv/merged.v $(BUILD)/$(1)/equiv/gate_copies.rpt
	python3 $$(GATE_COPIES) --netlist $(BUILD)/$(1)/pnr/final.v --log $(BUILD)/$(1)/pnr/3_place.log \
	    $$(addprefix --liberty ,$$(SLOW_LIBS)) --top $(TOP) --out $(BUILD)/$(1)/equiv/merged.v \
	    --report $(BUILD)/$(1)/equiv/gate_copies.rpt
	$$(call EQUIV_RUN,$(BUILD)/$(1)/equiv,$(BUILD)/$(1)/equiv/merged.v,$(if $(5),$(5),$(BUILD)/$(1)/synth)/hints)
	echo "$(BUILD)/$(1)/pnr/final.v, copies merged as in gate_copies.rpt" > $$@
endef

# ----------------------------------------------------------------------------
# The copy check on small netlists
# ----------------------------------------------------------------------------
.PHONY: gate-copies-test

gate-copies-test:
	GATE_COPIES_LIBERTY=$(firstword $(SLOW_LIBS)) python3 -m pytest -q -p no:cacheprovider flow/test_gate_copies.py
