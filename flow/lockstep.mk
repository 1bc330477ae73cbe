# ============================================================================
# lockstep.mk : release 1.3 RTL against release 1.1 RTL, cycle by cycle
# ============================================================================
# Included by the Makefile after flow/eco.mk and tools/lockstep.mk.
#
# Release 1.3 is the release 1.1 copy (the reset order patch applied) with
# LP_PATCH applied on top. Both RTL trees are copied with every module
# renamed by a prefix; a generated module spectrum_engine runs both on the
# same inputs, gives the bench the release 1.3 copy's outputs, and compares
# every output port, every register of release 1.1 and every input pin of a
# kit cell of release 1.1 on every edge of both clocks, in every entry of the
# release 1.1 bench (specification section 14.6). The first difference stops
# the run with the signal's name, the cycle and both values.
#
# In the workload entry the check also counts, for each clock_gate instance
# that release 1.3 has and release 1.1 lacks, the share of the rising edges
# of clk_dsp at which it passes the clock, over the sign-off's power window
# (the two figures of the workload run that the [power] section of the
# release 1.3 limits names). A gate over its limit in LOCKSTEP_GATE_LIMITS, a
# new gate without a limit and a limit without a new gate fail the check.

LP_PATCH              ?= eco/low_power.patch
LOCKSTEP_BUILD        := $(BUILD)/lockstep
LOCKSTEP_LP_SRC       := $(LOCKSTEP_BUILD)/lp/src
LOCKSTEP_SCRIPT       := flow/lockstep.py
LOCKSTEP_GATE_LIMITS  ?= flow/lockstep_open_limits.txt
LOCKSTEP_GATE_MODULE  := clock_gate
LOCKSTEP_GATE_CLOCK   := clk_dsp
LOCKSTEP_POWER_LIMITS := signoff/spectrum_engine_lp.limits.toml
LOCKSTEP_WINDOW        = $(shell python3 -c 'import sys, tomllib; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(p["from_ns"], p["to_ns"])' $(LOCKSTEP_POWER_LIMITS))
LOCKSTEP_CLOCKS        = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(ECO_DESIGN))
LOCKSTEP_BENCH_TOP     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DESIGN))
LOCKSTEP_BENCH_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))

# The bench entries that ask for a random start carry this plusarg
LOCKSTEP_RANDOM_START := +verilator+rand+reset+2

# Kit model files whose module headers give the ports of the kit cells, for
# the elaboration that lists the registers
LOCKSTEP_KIT_MODELS = $(XCHECK_CELL_DIR)/sg13g2_stdcell.v $(foreach macro,$(MACROS),$(XCHECK_SRAM_DIR)/$(macro).v)

.PHONY: lp-lockstep

# Everything is rebuilt on each call: the elaborations, copies and wrapper
# take a few seconds, and the entries run in about a minute.
lp-lockstep: $(ECO_SRC)/applied
	@test -f "$(LP_PATCH)" || { echo "lp-lockstep: the release 1.3 patch $(LP_PATCH) does not exist" >&2; exit 1; }
	@test -n "$(LOCKSTEP_SIM)" || { echo "lp-lockstep: no simulator command (tools/lockstep.mk)" >&2; exit 1; }
	rm -rf $(LOCKSTEP_BUILD)
	mkdir -p $(LOCKSTEP_LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LOCKSTEP_LP_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LOCKSTEP_LP_SRC) < $(LP_PATCH) > $(LOCKSTEP_BUILD)/patch.log \
	    || { cat $(LOCKSTEP_BUILD)/patch.log >&2; echo "lp-lockstep: $(LP_PATCH) does not apply to the release 1.1 copy" >&2; exit 1; }
	cmp -s $(ECO_SRC)/tb/spectrum_engine_tb.sv $(LOCKSTEP_LP_SRC)/tb/spectrum_engine_tb.sv \
	    || echo "lp-lockstep: note: $(LP_PATCH) changes the bench; the check runs the release 1.1 bench"
	python3 $(LOCKSTEP_SCRIPT) registers --top $(TOP) --name "release 1.1" $(addprefix --model ,$(LOCKSTEP_KIT_MODELS)) \
	    --gate-module $(LOCKSTEP_GATE_MODULE) --work $(LOCKSTEP_BUILD)/elaborate_1_1 --out $(LOCKSTEP_BUILD)/release_1_1.registers.json $(ECO_RTL_FILES)
	python3 $(LOCKSTEP_SCRIPT) registers --top $(TOP) --name "release 1.3" $(addprefix --model ,$(LOCKSTEP_KIT_MODELS)) \
	    --gate-module $(LOCKSTEP_GATE_MODULE) --work $(LOCKSTEP_BUILD)/elaborate_1_3 --out $(LOCKSTEP_BUILD)/release_1_3.registers.json \
	    $$(ls $(LOCKSTEP_LP_SRC)/rtl/*.sv)
	python3 $(LOCKSTEP_SCRIPT) prefix --prefix r11_ --out $(LOCKSTEP_BUILD)/release_1_1 \
	    --list $(LOCKSTEP_BUILD)/release_1_1.files $(ECO_RTL_FILES)
	python3 $(LOCKSTEP_SCRIPT) prefix --prefix r13_ --out $(LOCKSTEP_BUILD)/release_1_3 \
	    --list $(LOCKSTEP_BUILD)/release_1_3.files $$(ls $(LOCKSTEP_LP_SRC)/rtl/*.sv)
	python3 $(LOCKSTEP_SCRIPT) wrapper --registers $(LOCKSTEP_BUILD)/release_1_1.registers.json \
	    --release-registers $(LOCKSTEP_BUILD)/release_1_3.registers.json \
	    --reference-prefix r11_ --release-prefix r13_ $(addprefix --clock ,$(LOCKSTEP_CLOCKS)) --cell-pins \
	    --gate-limits $(LOCKSTEP_GATE_LIMITS) --gate-clock $(LOCKSTEP_GATE_CLOCK) --gates-out $(LOCKSTEP_BUILD)/new_gates.json \
	    --out $(LOCKSTEP_BUILD)/lockstep_wrapper.sv
	python3 $(LOCKSTEP_SCRIPT) run --design $(ECO_DESIGN) --out $(LOCKSTEP_BUILD)/runs \
	    --gates $(LOCKSTEP_BUILD)/new_gates.json --window $(LOCKSTEP_WINDOW) \
	    --random-start '$(LOCKSTEP_RANDOM_START)' --zero-start '$(LOCKSTEP_ZERO_START)' \
	    --command '$(call LOCKSTEP_SIM,$(LOCKSTEP_BENCH_TOP))' \
	    --file-list $(LOCKSTEP_BUILD)/release_1_1.files --file-list $(LOCKSTEP_BUILD)/release_1_3.files \
	    --file $(LOCKSTEP_BUILD)/lockstep_wrapper.sv $(addprefix --file ,$(LOCKSTEP_BENCH_FILES))
