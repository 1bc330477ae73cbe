# ============================================================================
# memory_test.mk : memory test bench and fault injection runs
# ============================================================================
# Included by the Makefile after flow/lp.mk. The memory test exists in the
# low-power level's RTL (LP_SRC), which the compact derivative shares.
#
# memory-test-bench   the memory test bench (tb/memory_test_tb.sv) at RTL
#                     with the kit's macro models, every run of its sign-off
#                     entry in the level's configuration; the kit's models
#                     take no fault, so the runs' fault plusargs are left out
# memory-test-faults  the same bench with the sign-off's macro models (those
#                     of tb/memory_fault/ and the overlap buffer's
#                     tb/overlap_sram_bist_model.sv) in place of the kit's,
#                     one run for each line of tb/memory_fault/faults.txt
#                     with the models' BIST rules checked, then every run of
#                     the sign-off entry as the sign-off runs it; every run
#                     checks TEST_STATUS and TEST_RESULT against the bench's
#                     replay of the test on the faulty memories
# memory-test-faults-bad-input
#                     memory-test-faults on a copy of the collar whose
#                     compare is forced to 0; passes only when that fails

MEMORY_TEST_BUILD   := $(BUILD)/memory_test
MEMORY_TEST_BENCH   := tb/memory_test_tb.sv
MEMORY_TEST_TOP     := memory_test_tb
MEMORY_TEST_CONFIG  := $(LP_CONFIG)
MEMORY_TEST_FAULTS  := tb/memory_fault/faults.txt
MEMORY_TEST_MODELS  := $(sort $(wildcard tb/memory_fault/*.sv)) tb/overlap_sram_bist_model.sv
MEMORY_TEST_RUNS    := flow/memory_test_runs.py
MEMORY_TEST_JOBS    ?= 4
MEMORY_TEST_PERIOD  ?= 8.51
VERILATOR           ?= verilator

# The clock gate cell, as the gate proofs model it, and the kit's functional
# macro views
MEMORY_TEST_CELL    := formal/gate_proof/sg13g2_slgcp_1.sv
MEMORY_TEST_KIT     := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# The collar that the fault runs take, and their folder; the bad-input check
# swaps in a copy and a folder of its own
MEMORY_TEST_COLLAR    ?= $(LP_SRC)/rtl/memory_test_collar.sv
MEMORY_TEST_FAULT_DIR ?= $(MEMORY_TEST_BUILD)/faults
MEMORY_TEST_RTL      = $(filter-out %/memory_test_collar.sv,$(LP_RTL_FILES)) $(MEMORY_TEST_COLLAR)

# The collar's mismatch is read data XOR expected data; the bad copy makes
# it zero, so no memory can fail
MEMORY_TEST_BAD_DIR := $(MEMORY_TEST_BUILD)/bad_input
MEMORY_TEST_BAD_SED ?= s/^\(\s*assign mismatch\s*=\s*\).*;/\1'0;/

# $(call MEMORY_TEST_COMPILE,FOLDER,MODEL FILES,RTL FILES)
MEMORY_TEST_COMPILE = rm -rf $(1)/obj && mkdir -p $(1) && \
    $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -j $(THREADS) \
    --x-initial unique --x-assign unique --Mdir $(1)/obj --top-module $(MEMORY_TEST_TOP) -o bench \
    $(MEMORY_TEST_CELL) $(2) $(3) $(MEMORY_TEST_BENCH) > $(1)/build.log 2>&1 \
    || { grep -m 20 '%Error' $(1)/build.log >&2; exit 1; }

.PHONY: memory-test-bench memory-test-faults memory-test-faults-bad-input

memory-test-bench: $(LP_SRC)/applied
	$(call MEMORY_TEST_COMPILE,$(MEMORY_TEST_BUILD)/kit,$(MEMORY_TEST_KIT),$(LP_RTL_FILES))
	python3 $(MEMORY_TEST_RUNS) --binary $(MEMORY_TEST_BUILD)/kit/obj/bench --out $(MEMORY_TEST_BUILD)/kit/runs \
	    --config $(MEMORY_TEST_CONFIG) --top $(MEMORY_TEST_TOP) --period $(MEMORY_TEST_PERIOD) --jobs $(MEMORY_TEST_JOBS) \
	    --without-faults

memory-test-faults: $(LP_SRC)/applied
	@test -f $(MEMORY_TEST_COLLAR) || { echo "memory-test-faults: no collar $(MEMORY_TEST_COLLAR)" >&2; exit 1; }
	$(call MEMORY_TEST_COMPILE,$(MEMORY_TEST_FAULT_DIR),$(MEMORY_TEST_MODELS),$(MEMORY_TEST_RTL))
	python3 $(MEMORY_TEST_RUNS) --binary $(MEMORY_TEST_FAULT_DIR)/obj/bench --out $(MEMORY_TEST_FAULT_DIR)/runs \
	    --list $(MEMORY_TEST_FAULTS) --period $(MEMORY_TEST_PERIOD) --jobs $(MEMORY_TEST_JOBS) --plusargs +bist_rules
	python3 $(MEMORY_TEST_RUNS) --binary $(MEMORY_TEST_FAULT_DIR)/obj/bench --out $(MEMORY_TEST_FAULT_DIR)/signoff_runs \
	    --config $(MEMORY_TEST_CONFIG) --top $(MEMORY_TEST_TOP) --period $(MEMORY_TEST_PERIOD) --jobs $(MEMORY_TEST_JOBS)

# The copy must differ from the collar, or the sed expression no longer
# finds the compare and the check would prove nothing. The fault runs must
# be reached and fail; a failed compile does not count.
memory-test-faults-bad-input: $(LP_SRC)/applied
	rm -rf $(MEMORY_TEST_BAD_DIR)
	mkdir -p $(MEMORY_TEST_BAD_DIR)
	sed -e "$(MEMORY_TEST_BAD_SED)" $(LP_SRC)/rtl/memory_test_collar.sv > $(MEMORY_TEST_BAD_DIR)/memory_test_collar.sv
	@! cmp -s $(LP_SRC)/rtl/memory_test_collar.sv $(MEMORY_TEST_BAD_DIR)/memory_test_collar.sv \
	    || { echo "memory-test-faults-bad-input: the edit did not change the collar" >&2; exit 1; }
	@if $(MAKE) --no-print-directory memory-test-faults MEMORY_TEST_COLLAR=$(MEMORY_TEST_BAD_DIR)/memory_test_collar.sv \
	        MEMORY_TEST_FAULT_DIR=$(MEMORY_TEST_BAD_DIR) > $(MEMORY_TEST_BAD_DIR)/make.log 2>&1; then \
	    tail -n 5 $(MEMORY_TEST_BAD_DIR)/make.log; \
	    echo "memory-test-faults-bad-input: the fault runs passed with the compare disabled" >&2; exit 1; \
	elif grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MEMORY_TEST_BAD_DIR)/runs/summary.txt 2>/dev/null; then \
	    tail -n 3 $(MEMORY_TEST_BAD_DIR)/runs/summary.txt; \
	    echo "memory-test-faults-bad-input: the fault runs failed with the compare disabled, as they must"; \
	else \
	    tail -n 10 $(MEMORY_TEST_BAD_DIR)/make.log >&2; \
	    echo "memory-test-faults-bad-input: the fault runs were not reached" >&2; exit 1; \
	fi
