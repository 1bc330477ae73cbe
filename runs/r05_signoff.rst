..
   ============================================================================
   r05_signoff.rst : routed layout and the first full sign-off
   ============================================================================

================================
r05: Routed Layout and Sign-off
================================

The frozen design was rebuilt from a clean checkout of commit 0516bde with
``make signoff SIGNOFF_FLAGS=--record`` (9 minutes 12 seconds on 8 threads,
synthesis to GDS and the whole sign-off run included). The sign-off command
ended with the line below, and every check of the project's own that
``make signoff`` runs after it passed::

    SIGNOFF PASS spectrum_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` check was not applicable in this run because the run wrote
``runs/signoff.csv``, which holds its main figures. A second clean rebuild,
of commit 2695c3c with a plain ``make signoff`` (10 minutes 55 seconds),
compared its figures with that file and ended with
``SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the project's own checks passing after it. A third clean
rebuild, of commit e8a37cc after the document and view corrections, gave the
same verdict in 11 minutes 2 seconds.

1. Flow figures
===============

The flow's own reports of each stage are listed below (setup at the slow
corner and hold at the fast corner, functional mode, on the flow's own
extraction).

==============  ========  ========  =========  ========  ==========  =============
Stage           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  Router DRC  Area (um2)
==============  ========  ========  =========  ========  ==========  =============
placement       +1.021    0.000     -          -         -           529,888
clock tree      +1.027    0.000     +0.101     -         -           -
detailed route  +1.028    0.000     +0.073     0         0           -
ECO, 1 round    +1.025    0.000     +0.134     -         0           -
final           +1.025    0.000     +0.133     0         0           582,987
==============  ========  ========  =========  ========  ==========  =============

2. Sign-off figures
===================

The sign-off command extracts the parasitics itself, with maximum RC at the
slow corner and minimum RC at the fast one. Its main figures are listed below.

=======================================  =====================
Figure                                   Value
=======================================  =====================
setup slack, func, slow                  +1.028 ns
setup slack, shift, slow                 +6.577 ns
hold slack, func, fast                   +0.123 ns
hold slack, shift, fast                  +0.079 ns
clock latency / skew (clk_dsp, slow)     1.305 ns / 0.139 ns
clock slew (typical)                     55 ps
port skew                                0.046 ns
power (workload, typical)                41.9 mW, 19.3 mW in the SRAMs
static IR drop, VDD / VSS                0.31 mV / 0.28 mV (0.03%)
DRC markers, router markers              0, 0
placed cells, cell area                  41,204, 582,987 um2
wire length, vias                        1.77 m, 282,422
bench lines / branches                   98.8% / 98.2%
mutants caught, all / control            90% / 85%
=======================================  =====================

3. Causes and fixes on the way
==============================

The first routed layouts missed three sign-off items that the flow's own
reports did not show. Repairs had chained tie nets through buffers over
hundreds of um, so some ``RESET_B`` pins saw slews up to 1.59 ns; every
constant load now gets its own tie cell and tie nets are kept out of later
repairs. Eighty-six ports had no buffer; the clock stage now buffers every
port, including the inputs that case analysis holds. Scan shift missed hold
from ``scan_in`` by 0.023 ns; hold is now repaired in the shift mode as well,
with a 0.05 ns margin. Without a skew bound the clock tree spread ``clk_dsp``
arrivals over 1.2 ns; the bound brought the skew to 0.14 ns.

None of these runs called for a change of the RTL, so the RTL stands as it
was frozen at commit de61968.

The release bars (``signoff run --release``) on the rebuild of commit
2695c3c gave the same verdict, ``SIGNOFF PASS spectrum_engine: 30 passed``.

4. Extra rules and density
==========================

The configuration leaves the kit's extra DRC rules and its density rules out,
as a release run does for a block of over 10,000 cells. A separate run of the
drc check on the GDS of commit 0516bde, with a scratch copy of the
configuration that turned both on (20 minutes on 4 cores), found no marker of
the extra rules. It failed only on the density rules, for example::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The block carries no metal or Activ fill, and TopMetal2 belongs to the chip,
so these rules can be met only when the chip is filled. The density rules
stay open for chip assembly.

5. What was not checked
=======================

* The density rules, as section 4 explains.
* The SRAMs are black boxes to DRC and LVS.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* The flow's own IR analysis, at the tool's default activity (107 mW), gave
  6.3 mV (0.52%) on VDD and 6.4 mV on VSS for the same feed points. The
  sign-off figure is twenty times lower at 2.6 times less power. The cause
  of the difference was not found. Both lie well within 2%.
* 220 of 12,965 compare points of the check against the RTL rest on random
  simulation (the butterfly's partial products), not on a proof.
