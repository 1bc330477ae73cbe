# ============================================================================
# lockstep.mk : simulator command line of the lockstep check
# ============================================================================
# Included after tools.mk and xcheck.mk, which give SIM_EXE and the kit
# models (XCHECK_MODELS: the clock gate cell and the SRAM macros).

LOCKSTEP_SEED    ?= 1
LOCKSTEP_TIMEOUT ?= 600

# $(call LOCKSTEP_SIM,BENCH TOP): one bench entry, whose design and bench
# files and then plusargs follow; four states, no cell delays, every
# variable starts unknown. A failed assertion, $error or $fatal exits
# non-zero.
LOCKSTEP_SIM = timeout $(LOCKSTEP_TIMEOUT) $(SIM_EXE) sim -DFUNCTIONAL -nospecify --threads $(THREADS) \
               --seed $(LOCKSTEP_SEED) --top $(1) $(XCHECK_MODELS)

# Options that start every variable at zero instead, for the entries that ask
# the sign-off's simulator for a random start: the simulator draws a random
# start from each variable's full path, so the two copies would start apart.
LOCKSTEP_ZERO_START := --x-initial 0
