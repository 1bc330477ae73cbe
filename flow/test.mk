# ============================================================================
# test.mk : stuck-at patterns of every level, simulated on its netlist
# ============================================================================
# Included by the Makefile after the level makes. For each level's final
# layout folder LAYOUT (build/pnr, build/eco/pnr, ...) the test folder is
# LAYOUT with pnr replaced by test: chains.tsv, patterns/ (the generator's
# model, faults, patterns and coverage), sim/ (the good-machine simulation),
# faults/ (the sampled fault check) and views/ (STIL, chains, coverage).
# The Spectrum Engine Specification, section 17, gives the protocol.

TEST_ENGINE_DIR     := $(BUILD)/atpg
TEST_ENGINE         := $(TEST_ENGINE_DIR)/fsim
TEST_ENGINE_SOURCES := $(sort $(wildcard flow/atpg/fsim*.cpp))
TEST_ENGINE_HEADERS := $(sort $(wildcard flow/atpg/fsim*.hpp))
TEST_GENERATOR      := flow/atpg/generate.py flow/atpg/netlist.py flow/atpg/faults.py flow/atpg/sat.py \
                       flow/atpg/chains.py flow/scan_shift.py
TEST_SIMULATION     := flow/atpg/pattern_sim.py flow/atpg/pattern_bench.cpp flow/atpg/stil.py flow/atpg/chains.py \
                       flow/scan_shift.py
TEST_LIBERTY        := $(firstword $(SLOW_LIBS))
TEST_SRAM_MODELS    := $(KIT_REF)/sg13g2_sram/verilog
TEST_SEED           ?= 1
TEST_CONFLICTS      ?= 200000
TEST_THREADS        ?= $(THREADS)
TEST_TIMEOUT        ?= 5400
TEST_SAMPLE         ?= 200
TEST_UNDETECTED     ?= 50

# The memory test of release 1.7 (flow/atpg/memory_test.py): the levels
# that have it, the STATUS reads that time it, and the status bit that its
# bad-input run flips
MEMORY_TEST_LEVELS  := lp compact
MEMORY_TEST_SOURCES := flow/atpg/memory_test.py flow/atpg/memory_bench.cpp flow/atpg/stil.py flow/atpg/chains.py \
                       flow/scan_shift.py
MEMORY_TEST_MEASURE ?= 20000
MEMORY_TEST_FLIP    ?= 2
MEMORY_TEST_FILES   := $(TOP)_memory_test.txt $(TOP)_memory_test.stil

# Each level's final layout folder, and the log that reports its chains
TEST_LEVELS         := base eco fast lp compact
TEST_LAYOUT_base    := $(BUILD)/pnr
TEST_LAYOUT_eco     := $(BUILD)/eco/pnr
TEST_LAYOUT_fast    := $(BUILD)/fast/pnr
TEST_LAYOUT_lp      := $(BUILD)/lp/pnr
TEST_LAYOUT_compact := $(BUILD)/compact/pnr
TEST_LOG_base       := $(TEST_LAYOUT_base)/3_place.log
TEST_LOG_eco        := $(TEST_LAYOUT_eco)/eco_4_final.log
TEST_LOG_fast       := $(TEST_LAYOUT_fast)/3_place.log
TEST_LOG_lp         := $(TEST_LAYOUT_lp)/3_place.log
TEST_LOG_compact    := $(TEST_LAYOUT_compact)/3_place.log

test_dir = $(patsubst %/pnr,%/test,$(1))

# ----------------------------------------------------------------------------
# Fault simulator
# ----------------------------------------------------------------------------
$(TEST_ENGINE): $(TEST_ENGINE_SOURCES) $(TEST_ENGINE_HEADERS) | $(TEST_ENGINE_DIR)/
	g++ -std=c++17 -O2 -pthread -o $@ $(TEST_ENGINE_SOURCES)

.PHONY: test-engine atpg-test
test-engine: $(TEST_ENGINE)

# The generator's and simulator's own tests on the small netlists of
# tests/cases/atpg
atpg-test:
	python3 -m pytest -q flow/atpg

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------
# $(call test_level,LEVEL): chains, patterns, simulation, fault sample and
# test views of the level. The layout is not a prerequisite, so that a
# level's make is never started from here; a stamp of its content redoes
# the patterns when the netlist changes, and a missing netlist stops them.
# The memory test's STIL read back against its procedure and simulated on
# the final netlist
define memory_readback
python3 flow/atpg/memory_test.py read --stil $(TEST_VIEWS_$(1))/$(TOP)_memory_test.stil \
	    --compare $(TEST_VIEWS_$(1))/$(TOP)_memory_test.txt
	$(call memory_sim,$(1)) --stil $(TEST_VIEWS_$(1))/$(TOP)_memory_test.stil --build $(TEST_DIR_$(1))/readback/memory
endef

define test_level
TEST_DIR_$(1) := $(call test_dir,$(TEST_LAYOUT_$(1)))
TEST_VIEWS_$(1) ?= $$(TEST_DIR_$(1))/views

.PHONY: test-patterns-$(1) test-sim-$(1) test-faults-$(1) test-views-$(1) test-views-readback-$(1) test-$(1)

$$(TEST_DIR_$(1))/inputs.sha256: FORCE | $$(TEST_DIR_$(1))/
	@for file in $(TEST_LAYOUT_$(1))/final.v $(TEST_LAYOUT_$(1))/final.def $(TEST_LOG_$(1)); do \
	    test -s $$$$file || { echo "test-$(1): $$$$file is missing; build the level first" >&2; exit 1; }; done
	@$$(call content_stamp,$(TEST_LAYOUT_$(1))/final.v $(TEST_LAYOUT_$(1))/final.def $(TEST_LOG_$(1)) \
	    $(TEST_GENERATOR) $(TEST_ENGINE_SOURCES) $(TEST_ENGINE_HEADERS) $(TEST_LIBERTY),seed=$(TEST_SEED) conflicts=$(TEST_CONFLICTS))

$$(TEST_DIR_$(1))/chains.tsv: $$(TEST_DIR_$(1))/inputs.sha256
	python3 flow/atpg/chains.py --netlist $(TEST_LAYOUT_$(1))/final.v --liberty $(TEST_LIBERTY) \
	    --log $(TEST_LOG_$(1)) --out $$@

$$(TEST_DIR_$(1))/patterns/patterns.txt: $$(TEST_DIR_$(1))/chains.tsv $(TEST_ENGINE)
	rm -rf $$(TEST_DIR_$(1))/patterns
	timeout $(TEST_TIMEOUT) python3 flow/atpg/generate.py --netlist $(TEST_LAYOUT_$(1))/final.v \
	    --def $(TEST_LAYOUT_$(1))/final.def --liberty $(TEST_LIBERTY) --sram-models $(TEST_SRAM_MODELS) \
	    --chains $$< --engine $(TEST_ENGINE) --out $$(TEST_DIR_$(1))/patterns --seed $(TEST_SEED) \
	    --threads $(TEST_THREADS) --conflicts $(TEST_CONFLICTS) > $$(TEST_DIR_$(1))/generate.log 2>&1 \
	    || { tail -n 20 $$(TEST_DIR_$(1))/generate.log >&2; echo "test-patterns-$(1): the generator failed" >&2; exit 1; }
	sed -n '/^class/,/^$$$$/p;/^coverage/,/^$$$$/p' $$(TEST_DIR_$(1))/patterns/coverage.txt

test-patterns-$(1): $$(TEST_DIR_$(1))/patterns/patterns.txt

# Good machine: every pattern through the ports, from two random start states
test-sim-$(1): $$(TEST_DIR_$(1))/patterns/patterns.txt
	timeout $(TEST_TIMEOUT) python3 flow/atpg/pattern_sim.py run --netlist $(TEST_LAYOUT_$(1))/final.v \
	    --chains $$(TEST_DIR_$(1))/chains.tsv --patterns $$< --liberty $(TEST_LIBERTY) \
	    --sram-models $(TEST_SRAM_MODELS) $(addprefix --macro ,$(MACROS)) --build $$(TEST_DIR_$(1))/sim \
	    --threads $(TEST_THREADS)

# The fault simulator's verdicts on a random sample, forced into the netlist
test-faults-$(1): $$(TEST_DIR_$(1))/patterns/patterns.txt
	timeout $(TEST_TIMEOUT) python3 flow/atpg/pattern_sim.py faults --netlist $(TEST_LAYOUT_$(1))/final.v \
	    --chains $$(TEST_DIR_$(1))/chains.tsv --patterns $$< --faults $$(TEST_DIR_$(1))/patterns/faults.tsv \
	    --liberty $(TEST_LIBERTY) --sram-models $(TEST_SRAM_MODELS) $(addprefix --macro ,$(MACROS)) \
	    --build $$(TEST_DIR_$(1))/faults --threads $(TEST_THREADS) --sample $(TEST_SAMPLE) \
	    --undetected $(TEST_UNDETECTED) --sample-seed $(TEST_SEED)

# Test views: STIL, chain description and coverage report
$$(TEST_DIR_$(1))/views/$(TOP).stil: $$(TEST_DIR_$(1))/patterns/patterns.txt | $$(TEST_DIR_$(1))/views/
	python3 flow/atpg/stil.py write --patterns $$< --chains $$(TEST_DIR_$(1))/chains.tsv --out $$@
	cp $$(TEST_DIR_$(1))/chains.tsv $$(TEST_DIR_$(1))/views/$(TOP)_chains.tsv
	cp $$(TEST_DIR_$(1))/patterns/coverage.txt $$(TEST_DIR_$(1))/views/$(TOP)_coverage.txt

test-views-$(1): $$(TEST_DIR_$(1))/views/$(TOP).stil $(if $(filter $(1),$(MEMORY_TEST_LEVELS)),test-memory-views-$(1))

# Read back in fresh sessions: the STIL parsed and simulated again, the
# chains compared with the netlist's own connections. TEST_VIEWS_LEVEL names
# the folder read, the level's own views or their hand-off copies.
test-views-readback-$(1): $$(TEST_DIR_$(1))/views/$(TOP).stil
	rm -rf $$(TEST_DIR_$(1))/readback
	mkdir -p $$(TEST_DIR_$(1))/readback
	python3 flow/atpg/stil.py read --stil $$(TEST_VIEWS_$(1))/$(TOP).stil \
	    --patterns-out $$(TEST_DIR_$(1))/readback/patterns.txt --chains-out $$(TEST_DIR_$(1))/readback/chains.tsv \
	    --compare $$(TEST_DIR_$(1))/patterns/patterns.txt
	python3 flow/atpg/chains.py --netlist $(TEST_LAYOUT_$(1))/final.v --liberty $(TEST_LIBERTY) \
	    --check $$(TEST_VIEWS_$(1))/$(TOP)_chains.tsv
	timeout $(TEST_TIMEOUT) python3 flow/atpg/pattern_sim.py run --netlist $(TEST_LAYOUT_$(1))/final.v \
	    --chains $$(TEST_VIEWS_$(1))/$(TOP)_chains.tsv --stil $$(TEST_VIEWS_$(1))/$(TOP).stil --liberty $(TEST_LIBERTY) \
	    --sram-models $(TEST_SRAM_MODELS) $(addprefix --macro ,$(MACROS)) --build $$(TEST_DIR_$(1))/readback/sim \
	    --threads $(TEST_THREADS)
	$(if $(filter $(1),$(MEMORY_TEST_LEVELS)),$$(call memory_readback,$(1)))

test-$(1): test-sim-$(1) test-faults-$(1) $(if $(filter $(1),$(MEMORY_TEST_LEVELS)),test-memory-$(1))
endef

$(foreach level,$(TEST_LEVELS),$(eval $(call test_level,$(level))))

# ----------------------------------------------------------------------------
# Memory test of one level
# ----------------------------------------------------------------------------
# $(call memory_level,LEVEL): the tester procedure and its STIL in the test
# views, the procedure simulated on the final netlist with the kit's SRAM
# models, and a run with one expected status bit flipped that must fail.
memory_sim = timeout $(TEST_TIMEOUT) python3 flow/atpg/memory_test.py run --netlist $(TEST_LAYOUT_$(1))/final.v \
    --liberty $(TEST_LIBERTY) --sram-models $(TEST_SRAM_MODELS) $(addprefix --macro ,$(MACROS)) \
    --threads $(TEST_THREADS)

define memory_level
.PHONY: test-memory-$(1) test-memory-bad-$(1) test-memory-views-$(1)

$$(TEST_DIR_$(1))/views/$(TOP)_memory_test.stil: $(MEMORY_TEST_SOURCES) | $$(TEST_DIR_$(1))/views/
	python3 flow/atpg/memory_test.py write --design $(TOP) --procedure $$(TEST_DIR_$(1))/views/$(TOP)_memory_test.txt \
	    --stil $$@

test-memory-views-$(1): $$(TEST_DIR_$(1))/views/$(TOP)_memory_test.stil

test-memory-$(1): $$(TEST_DIR_$(1))/views/$(TOP)_memory_test.stil $$(TEST_DIR_$(1))/inputs.sha256
	$(call memory_sim,$(1)) --procedure $$(TEST_DIR_$(1))/views/$(TOP)_memory_test.txt \
	    --build $$(TEST_DIR_$(1))/memory --measure $(MEMORY_TEST_MEASURE)

# The run passes only where the simulation fails at the flipped bit
test-memory-bad-$(1): $$(TEST_DIR_$(1))/inputs.sha256 $(MEMORY_TEST_SOURCES)
	mkdir -p $$(TEST_DIR_$(1))/memory_bad
	python3 flow/atpg/memory_test.py write --design $(TOP) --procedure $$(TEST_DIR_$(1))/memory_bad/flipped.txt \
	    --flip-status-bit $(MEMORY_TEST_FLIP)
	! $(call memory_sim,$(1)) --procedure $$(TEST_DIR_$(1))/memory_bad/flipped.txt \
	    --build $$(TEST_DIR_$(1))/memory --seeds 1 > $$(TEST_DIR_$(1))/memory_bad/run.log 2>&1
	grep -q "^seed 1: mismatch step_[0-9]*_read_TEST_STATUS.*ahb_hrdata\[$(MEMORY_TEST_FLIP)\] expected" \
	    $$(TEST_DIR_$(1))/memory_bad/run.log \
	    || { cat $$(TEST_DIR_$(1))/memory_bad/run.log >&2; \
	         echo "test-memory-bad-$(1): no failure at the flipped bit" >&2; exit 1; }
	grep "mismatch\|memory test simulation" $$(TEST_DIR_$(1))/memory_bad/run.log
endef

$(foreach level,$(MEMORY_TEST_LEVELS),$(eval $(call memory_level,$(level))))

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------
# make signoff runs this after the five sign-offs, the levels side by side
TEST_JOBS ?= $(words $(TEST_LEVELS))

.PHONY: test-all test-views-all test-views-readback-all
test-all: $(TEST_ENGINE)
	$(MAKE) --no-print-directory -j $(TEST_JOBS) $(addprefix test-,$(TEST_LEVELS)) TEST_THREADS=$(TEST_THREADS)

test-views-all: $(addprefix test-views-,$(TEST_LEVELS))

test-views-readback-all: $(addprefix test-views-readback-,$(TEST_LEVELS))
