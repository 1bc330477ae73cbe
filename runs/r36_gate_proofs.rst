..
   ============================================================================
   r36_gate_proofs.rst : proofs of the clock gates, unit by unit
   ============================================================================

=====================================================
r36: Proofs of the Clock Gates, Unit by Unit
=====================================================

Specification section 14.6 plans an own proof for each unit that the
low-power patch changes: the release 1.1 unit and the release 1.3 unit run
side by side from reset with the same inputs, and every register of release
1.1 must equal its counterpart in every reachable state. Run r36 records
that proof, ``make lp-gate-proof`` (``flow/formal.mk``, ``flow/gate_proof.py``,
settings in ``formal/gate_proof/units.toml``), on ``eco/low_power.patch``
(sha256 4425fa25...a737e) at commit aa00692.


1. What is proved
=================

The target applies the release 1.1 patch and then ``LP_PATCH`` (default
``eco/low_power.patch``; a missing patch fails) to copies of ``rtl/``, and
renames every module of each copy (``r11_``, ``r13_``). For each of the six
units it lists every variable that an always_ff block of the release 1.1
unit assigns, with its path through generate blocks, unpacked arrays and
submodules, and fails where the list can't be read, is empty, or names a
register that release 1.3 lacks. The lists agree with the flip-flops and
memories that Yosys infers from the same files, unit by unit. A file that the patch
changes and that no unit covers fails the target; the top level is the one
file exempt, and its connections that a harness models are checked (below).

A generated harness per unit instantiates both copies on the same inputs.
Its prove task asserts, in every cycle, each register pair and each output
pair equal. The reset is a free input, held in the first cycle and free
after it, so the property holds across resets in mid-operation. The
registers without a reset start with the same value in both copies, as one
design powers up in one state; registers with a reset start from it.
``scan_en`` is 0. The scan task sets ``scan_en`` to 1 and asserts that the
latch input of every new gate is high, so scan shift clocks every gated
register. The cover task shows each new gate both open and closed seven
cycles after the reset, so that the assumptions leave the gates work to do.

=====================  =========  ======  =====  ========  ======================
Unit                   Registers  Bits    Gates  Outputs   Top-level connections
                       (paths)    (1.1)   (1.3)            checked
=====================  =========  ======  =====  ========  ======================
spectrum_accumulator   28         446     6      11        19
separation_unit        13         150     2      9         1
window_unit            12         233     2      9         12
fft_engine             48         694     8      7         18
dsp_crossing           21         170     1      15        3
host_memory_port       12         47      1      13        3
total                  134        1,740   20     64        56
=====================  =========  ======  =====  ========  ======================

The bits are Yosys's flip-flops of the release 1.1 unit after elaboration;
release 1.3 adds 22 enable registers, which have no counterpart and are not
compared.


2. Model of the clock gate
==========================

The gate cell is read from ``formal/gate_proof/sg13g2_slgcp_1.sv``: a latch
transparent while the clock is low that holds the gate enable OR the test
enable, and the AND of the clock with the latch, which is the kit cell's
function. Yosys's ``formalff -declockgate`` finds this pattern and turns
each register on the gated clock into a register on the ungated clock whose
enable is the latch's input. The script then checks that no latch remains
and that every flip-flop is clocked by the harness's clock, so a gated
register that the pass did not convert fails the run instead of being
clocked in every cycle.

This is sound for the design's gates. Every enable comes from registers on
the same rising edge (or one gate level after them). After edge k the
enable settles within the cycle; while the clock is high the latch is
opaque and holds the value it took before edge k, so the gated clock has no
glitch; when the clock falls the latch passes the settled value, and at
edge k+1 the gated clock rises exactly when that value is 1. The gated
register therefore loads at edge k+1 exactly when the enable of cycle k is
high, which is a register with that enable in the single-clock model. The
timing that this needs (the enable's setup to the latch, the gated branch's
skew) is the sign-off's clock gating and skew checks, not this proof. The
asynchronous reset is modelled per cycle, as in run r32. The pass leaves a
multiplexer on the clock with an undefined branch, which ``opt_expr
-mux_undef`` removes; these are the design's only undefined multiplexer
inputs (one per gate, counted once on three units).


3. Environment
==============

Inputs not named below are free in every cycle and shared by both copies.

=====================  ==========================================================
Unit                   Assumptions and models
=====================  ==========================================================
spectrum_accumulator   Sum memory read data changes only after an edge with the
                       macro's chip enable (the unit's enable OR a free host
                       access, 0 in reset) and read enable (not the unit's
                       write). ``bin_valid`` is ``bin_next`` of the last edge,
                       both 0 in reset. The new read inputs take the macro
                       pins' expression of the top level.
separation_unit        ``bank_word`` free.
window_unit            Overlap read data changes only after an edge with the
                       unit's ``buffer_read_enable``; window table data only
                       after an edge with (the unit's enable OR a free host
                       access) AND NOT a free host write; a write is an
                       access; no host access in reset.
fft_engine             Each bank's read data changes only after an edge with
                       its enable and not its write. ``pair_valid`` is
                       ``pair_next`` of the last edge, both 0 in reset.
dsp_crossing           ``host_response`` is ``host_response_next`` of the last
                       edge, both 0 in reset.
host_memory_port       ``host_request`` and ``host_field_enable`` come from a
                       model of the crossing's edge registers (seen reset to
                       1, request to 0) on a free request synchronizer output
                       (1 in reset).
=====================  ==========================================================

Each model of a neighbour is a contract that the neighbour's own proof
asserts: the separation unit's ``bin_valid`` against ``bin_next``, the window
unit's ``pair_valid`` against ``pair_next``, the host memory port's response
and its window, auto and cross enables and writes against the access
registers, and the crossing's ``host_request`` and ``host_field_enable``
against its request synchronizer. The 56 connections of the release 1.3
top level that the harnesses model (which port drives which, and the three
read enables formed at the macro pins) are checked on the top level's text.
Free host accesses may come at any time, also while the engine uses a
memory, which the design excludes; the proof holds for them as well.


4. Congruence assumptions
=========================

Release 1.1 loads six registers in every cycle with a product or a sum of
other registers: the accumulator's two partial products and its product,
and the window unit's two products and its value. Release 1.3 gates them,
so where a gate is closed the proof must show that such a register keeps
its value because its sources kept theirs. The solvers bit-blast the
multipliers and do not find this: a bounded check of only "sources equal at
the last two edges, so the product equal" on the window unit's 16 by 17-bit
multiplier did not finish its fourth step in 120 s on z3 nor in 90 s on
Yices, and without the assumptions below the accumulator's and the window
unit's proofs timed out at 180 s.

The harness therefore assumes, for each of these registers, that it holds
its value when every register that its next state reads held its value at
the last edge (from the third cycle on). This holds for any function, so it
removes no behaviour of the design. The script checks the premise on the
release 1.1 RTL: the register is assigned once, without reset, without a
condition, and its right-hand side, with the assigns it reads followed,
reads only the named registers; otherwise the target fails. The assumptions
speak of release 1.1 only, so they cannot hide a stale value in release 1.3:
seeded bugs 3 and 5 below fail on two of these registers, the window value
and the accumulator's product.


5. Results
==========

``make lp-gate-proof`` at commit aa00692, 4 tasks at a time, took 33 s. The
engine is smtbmc with z3 for every unit: the accumulator's cone holds a
64-bit sum, and Yices ran 30 minutes without deciding the window unit's
proof with two release 1.1 copies, which z3 closed in under a second.

=====================  =====  ======  =========  =====  ======  =====  ======
Unit                   Prove  Depth   Induction  s      Scan s  Cover  s
=====================  =====  ======  =========  =====  ======  =====  ======
spectrum_accumulator   PASS   20      4          18.7   0.6     13/13  2.0
separation_unit        PASS   20      2          5.6    0.4     5/5    0.9
window_unit            PASS   20      4          4.3    0.6     5/5    1.1
fft_engine             PASS   12      2          12.5   0.7     17/17  26.7
dsp_crossing           PASS   20      2          1.3    0.5     3/3    0.7
host_memory_port       PASS   20      2          0.9    0.5     3/3    0.6
=====================  =====  ======  =========  =====  ======  =====  ======

Depth is the prove task's base case from reset, in cycles; induction is the
number of cycles of hypothesis that closed the step. The scan tasks close
with none (the property holds in every state with ``scan_en`` high, base
case 4 cycles); the cover tasks run 14 cycles. The transform's base case
stops at 12 cycles, where a pair reaches its bank in 6: at 20 it took 76 s.
Every run of smtbmc also checked that the assumptions were satisfiable at
each step.


6. Seen to fail
===============

Each seeded bug is a scratch patch outside the project: ``eco/low_power.patch``
with one line changed, run through ``make lp-gate-proof LP_PATCH=...``.

===  ============================================  =========================================
No.  Change                                        Result
===  ============================================  =========================================
1    accumulator ``auto_read_q`` resets to 0       prove FAIL at step 1: ``auto_word``
2    transform ``word_read_q`` resets to 0         prove FAIL at step 1: ``word_q`` of all
                                                   four banks, ``bank_word``
3    window gate without ``value_enable_q``        prove FAIL at step 5: ``pair_second``
     (the value misses a cycle)
4    accumulator write gate without                prove FAIL at step 9: ``sum_write_data``,
     ``stage_3_enable_q``                          ``cross_address``, tag registers
5    accumulator product gate from the term        prove FAIL at step 8: ``product_q``
     valid, a cycle early
6    crossing's response gate from                 prove FAIL at step 4: ``memory_read_data``,
     ``host_response``, a cycle late               ``memory_error``
7    separation result gate from marker 2,         prove FAIL at step 7: ``x_real``,
     a cycle late                                  ``x_imag``, ``y_real``, ``y_imag``
8    crossing's ``host_field_enable`` on the       prove FAIL at step 0: the contract
     request rise                                  that the host memory port assumes
9    top level: window read from the unit's        prepare fails: the connection
     enable only (host reads missed)               ``window_sram_read`` is not wired
10   separation result gate's test enable tied 0   scan FAIL at step 2
11   window ``entry_read_q`` resets to 0           PASS (equivalent, see below)
===  ============================================  =========================================

Bug 11 breaks the rule of section 14.4 that every enable register resets to
1, but not the function: the multiply gate is the OR of four enables, and
``sample_read_q`` still opens it in reset and in the cycle after; no window
table read can happen in reset. The proof shows equality and passes. With
depth 6 instead of 20, bugs 4, 5 and 7 ended undecided (base case passed,
induction failed), which the target also counts as a failure; the depth was
raised so that they show a trace.


7. Not covered
==============

* The top level of release 1.3 is not in any proof. Its connections that the
  harnesses rely on are checked as text, and the models of the neighbours as
  contracts; the lockstep check (run r34) runs the whole block.
* The rule that every enable register resets to 1 and sits outside every gate
  is checked only through its effect (bug 11).
* A gate held open passes, since it changes only power; the lockstep check's
  open shares catch it.
* The congruence assumptions rest on the script's reading of the RTL (one
  unconditional assignment, the sources of its right-hand side).
* Equal power-up values are assumed for the register pairs without reset.
* Gate timing, the latch's setup and glitches from a late enable are the
  sign-off's checks; the reset is modelled per cycle.
* The script reads the subset of SystemVerilog that the units use and fails
  on anything else.
