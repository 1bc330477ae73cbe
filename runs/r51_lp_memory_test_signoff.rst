..
   ============================================================================
   r51_lp_memory_test_signoff.rst : low-power level sign-off, release 1.7
   ============================================================================

=================================================
r51: Sign-off of the Low-Power Level, Release 1.7
=================================================

Run r51 takes the low-power level with the memory test of release 1.7
through ``make signoff-lp`` at commit 1517505 (the layout scripts of run
r50 with the crosstalk stage's removal of clock buffers that drive no pin),
with ``--record``, and then ``make test-lp``: the level's stuck-at patterns
on its final netlist, their simulation and the sampled fault check, and
the memory test's tester procedure on the final netlist. The layout stages
rebuilt from the committed scripts to the final DEF of run r50 (sha256
a627a3d4f03cb057). The compact derivative was not signed off, since its
layout does not close (Spectrum Engine Release Notes, section 3.11).


1. Sign-off
===========

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1069 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 39.104 (at most 38.6) [open: ...]
   SIGNOFF OPEN spectrum_engine_lp (not signed off): 29 passed; open: goals;
     not applicable: rebuilt, levels, faults, record

Every check passed in the functional, shift and capture modes at the three
corners but the workload power goal, which stands in ``signoff/pending``
(Release Notes, section 3.10). The bench check ran the locked bench on the
project's macro models, and the coverage and mutants checks counted the
memory test bench as the second bench: mutants 28 of 30 and 19 of 20.
The ``record`` check was not applicable, since the run renewed
``runs/signoff.csv``.

The table compares the level with its release 1.6 layout (run r49). Power
is the workload's at the typical corner; the memory test's own power comes
from run r50.

=================================  ===============  ===============
Figure                             r49 (1.6)        r51 (1.7)
=================================  ===============  ===============
cells after synthesis              32,663           36,153
cells placed                       42,443           48,693
cell area (um2)                    599,793          680,676
setup, func, slow (ns)             +0.516           +0.453
hold, worst mode, fast (ns)        +0.071           +0.101
timed endpoints                    25,834           29,734
exceptions                         16               18 (3 multicycle)
routed signal wire (m)             1.85             2.70
workload power (mW)                37.40            39.10 (limit 38.6)
clock network (mW)                 4.16             5.17
registers (mW)                     7.43             7.40
other logic (mW)                   6.52             7.24
SRAMs (mW)                         19.29            19.29
memory test power, whole (mW)      -                34.61
memory test, first pass (mW)       -                45.05
=================================  ===============  ===============


2. Own checks
=============

The level's own checks ran after the sign-off. The register skew check
reports ``clk_dsp`` at 0.189 ns against the 0.150 ns budget, open in
``signoff/pending`` (Release Notes, section 3.13).

.. code-block:: text

   check_clock_slew: pass
   OPEN  spectrum_engine_lp.register_skew.clk_dsp: 0.189 ns (capture) over the
         budget of 0.150 ns, pending at 0.189 ns
   pass  spectrum_engine_lp.register_skew.clk_fabric: 0.035 ns (capture)
   check_em: pass, 0 items over the limit (per-cut reading)


3. Stuck-at patterns
====================

The generator ran on the final netlist with the test logic and the read
bypass in the fault list (seed 1, 4 threads). Aborted faults (AB) count as
not detected.

.. code-block:: text

   Faults 308542 uncollapsed, 211618 collapsed.
   Patterns 1441 (capture clk_dsp 1278, capture clk_fabric 146, flush 1,
     reset rst_dsp_n 8, reset rst_fabric_n 8)

   class     uncollapsed  collapsed
   DT             240422     165583
   DC              43794      34845
   TI               9029       4759
   TM               1801        793
   RE                299        234
   SO              12084       4435
   SC                498        449
   AB                615        520

   coverage          uncollapsed  collapsed
   fault                  92.12%     94.71%
   test                   95.56%     97.37%

   PASS pattern simulation: 1441 patterns, 5848407 bits compared, 0 and 0
        differ (seeds 1 and 2)
   PASS fault check: 250 faults, 234 agree, 16 listed as pessimistic or
        start-state dependent, runs 1033 s

The memory test's tester procedure (17 steps: register writes over the
host bus, the wait and the expected status and results) was written to the
level's test views, read back equal, and simulated on the final netlist
with the kit's SRAM models from two start states:

.. code-block:: text

   PASS memory test simulation: seeds 1 and 2, 87354 cycles, busy falls
        78886 clk_dsp cycles (671.3 us) after the start write, the wait
        holds 87000

Test coverage is 95.56% on the uncollapsed list and 97.37% on the
collapsed list, against 93.98% and 95.93% for the level in release 1.6.
The read bypass took class SC from 2,439 to 498 faults; the SRAMs' input
pins, now with the BIST pins, still hold class SO at 12,084.


4. Not run
==========

The compact derivative has no final layout, so neither its sign-off nor its
patterns ran. No ``--release`` run, no views and no read-back of the views
were made for either level, and the release run of release 1.7 from a clean
checkout has not been made (Spectrum Engine Release Notes, sections 3.11 and
3.12).
