..
   ============================================================================
   r49_release_1_6.rst : release run of release 1.6
   ============================================================================

==============================
r49: Release Run of 1.6
==============================

Run r49 is ``make signoff`` from a clean checkout of commit 4bc3511: release
1.0 from RTL to GDS, the release 1.1 ECO on its layout, the fast grade, the
low-power level and the compact derivative, each signed off with its
configuration, now with the capture mode, and checked with the project's
own checks, the scan enable check included; then the stuck-at patterns of
all five levels, side by side, each simulated on its final netlist with the
sampled fault check. It took 158 min 22 s (4 threads; the layout stages on 8) and ended with exit status 0. The release bars of the three repaired
levels ran beside the pattern work, and their views, the test views
included, followed in the same checkout.


1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each configuration timed three modes at three corners. The ``record``
check passed against the figures renewed from r47's timing checks. Every
final DEF equals run r46's (sha256, first 16 digits):

.. code-block:: text

   level     final.def          equal to
   base      38ce7aa520ecf04f   r46 (r42)
   eco       c57212a009fa0bb5   r46 (r42)
   fast      318f621e609d5636   r46 (r45)
   lp        938766c9ad0db2c7   r46 (r45)
   compact   43ea875b1b36cd12   r46 (r45)

The capture mode's worst slacks equal r47's: setup at the slow corner
+6.614, +6.616, +6.025, +6.856 and +6.811 ns, hold at the fast corner
+0.118, +0.118, +0.098, +0.107 and +0.108 ns (release 1.0, the ECO layout,
the fast grade, the low-power level, the compact derivative). The
functional figures are those of r46 (setup +0.928, +0.928, +0.290, +0.516,
+0.901 ns; hold +0.099, +0.100, +0.098, +0.071, +0.065 ns; workload power
42.94, 42.94, 49.46, 37.40, 37.94 mW).


2. Own checks
=============

Every own check passed on every level: floorplan and scan (38 items on the
L, 34 with the compact targets), no TopMetal2, clock-path slew in all three
modes, register skew, electromigration (no item over its limit),
crosstalk (release 1.0's and the ECO layout's misses open at their listed
figures, now with the capture mode's hold bound on the same path), the
four-state reset check on the RTL and the final netlist, the scan shift
through 8 chains, and the equivalence of the low-power level's and the
compact derivative's netlists with their gate copies merged. The scan
enable check gave the figures of r47 (setup at least +24.105 ns, hold at
least +0.178 ns, every SCE pin timed on every level).


3. Stuck-at patterns
====================

``make test-all`` ran the five levels side by side, 4 threads each, beside
the release bars. Generation took 407 to 480 s a level (the solver 209 to
291 s of it), and each Verilator model 5 to 7 minutes to build. Classes on
the uncollapsed list and the pattern counts:

.. code-block:: text

   level    faults   DT       DC      TI     TM  RE   SO      SC     AB     patterns  test cov. (coll./uncoll.)
   base     272,092  210,611  36,201  9,267  4   205  10,244  2,574  2,986  837       95.99% / 93.98%
   eco      272,176  210,678  36,223  9,267  4   206  10,244  2,574  2,980  818       96.00% / 93.99%
   fast     273,708  210,958  38,030  9,267  4   231   9,748  2,364  3,106  875       96.01% / 94.24%
   lp       273,916  211,733  36,746  9,267  8   238  10,154  2,439  3,331  927       95.93% / 93.98%
   compact  274,442  211,648  37,050  9,267  4   242  10,378  2,677  3,176  947       96.04% / 93.87%

The conflict limit of 200,000 leaves 3 to 5 faults a level at the
solver's limit (22 at 20,000 in r48); the solver now proves 17 to 22 more
faults a level redundant. Compaction took 1,377 to 1,659 kept patterns to
818 to 947, and a second pass removed none.

Every level's patterns passed on its final netlist:

.. code-block:: text

   PASS pattern simulation: 837 patterns, 2907387 bits compared, 0 and 0 differ (seeds 1 and 2), build 419 s, runs 64 s
   PASS pattern simulation: 818 patterns, 2841382 bits compared, 0 and 0 differ (seeds 1 and 2), build 302 s, runs 46 s
   PASS pattern simulation: 875 patterns, 3038235 bits compared, 0 and 0 differ (seeds 1 and 2), build 389 s, runs 51 s
   PASS pattern simulation: 927 patterns, 3364253 bits compared, 0 and 0 differ (seeds 1 and 2), build 281 s, runs 58 s
   PASS pattern simulation: 947 patterns, 3432501 bits compared, 0 and 0 differ (seeds 1 and 2), build 410 s, runs 72 s

and the sampled fault check:

.. code-block:: text

   level    sample  agree  pessimistic (listed)
   base     250     240    10
   eco      250     240    10
   fast     250     240    10
   lp       250     241    9
   compact  250     240    10

Every fault listed as pessimistic is aborted: a scan-enable pin stuck at 0
that the netlist's chain test shows from its random start states and the
fault simulator's three-valued one cannot.


4. Release bars and views
=========================

In the same checkout, beside the pattern work, the release bars
(``--release``, one sign-off at a time) passed with release true: the fast
grade in 12 min 58 s, the low-power level in 15 min 5 s and the compact
derivative in 13 min 48 s. ``make views``, ``fast-views``, ``lp-views`` and
``compact-views`` then wrote every level's views with the capture mode's
constraints and the test views (STIL of 7.3 MB for release 1.1) in
8 min 22 s. The read-back targets found every item of the views as the
sign-off measured it, compared the fast grade's and the low-power level's
LEF with release 1.1's (outline and pins equal) and the compact
derivative's with its plan; they parsed each STIL back into patterns equal
to the generator's, compared each chain description with a fresh trace of
the final netlist, and simulated the STIL's patterns again on the netlist.
The view read-back of commit 4bc3511 timed only the functional and shift
modes' constraints of the views, although the views hold the capture
mode's too; from commit f38226a it times every mode that the views
hold, and run again on the four views folders of this checkout it read the
capture mode within 1 ps of the sign-off at every corner (every item
passed). The test views' read-back (20 min for all the read-backs):

.. code-block:: text

   1.1 ECO:
     PASS STIL: 818 patterns, 8 chains, 3060138 load bits, build/eco/test/readback/patterns.txt read back equal
     PASS chains: build/views/test/spectrum_engine_chains.tsv equals the netlist's 8 chains and 3741 flip-flops
     PASS pattern simulation: 818 patterns, 2841382 bits compared, 0 and 0 differ (seeds 1 and 2), build 110 s, runs 26 s
   fast:
     PASS STIL: 875 patterns, 8 chains, 3273375 load bits, build/fast/test/readback/patterns.txt read back equal
     PASS chains: build/views_fast/test/spectrum_engine_chains.tsv equals the netlist's 8 chains and 3741 flip-flops
     PASS pattern simulation: 875 patterns, 3038235 bits compared, 0 and 0 differ (seeds 1 and 2), build 179 s, runs 32 s
   low-power:
     PASS STIL: 927 patterns, 8 chains, 3488301 load bits, build/lp/test/readback/patterns.txt read back equal
     PASS chains: build/views_lp/test/spectrum_engine_chains.tsv equals the netlist's 8 chains and 3763 flip-flops
     PASS pattern simulation: 927 patterns, 3364253 bits compared, 0 and 0 differ (seeds 1 and 2), build 130 s, runs 38 s
   compact:
     PASS STIL: 947 patterns, 8 chains, 3563561 load bits, build/compact/test/readback/patterns.txt read back equal
     PASS chains: build/views_compact/test/spectrum_engine_chains.tsv equals the netlist's 8 chains and 3763 flip-flops
     PASS pattern simulation: 947 patterns, 3432501 bits compared, 0 and 0 differ (seeds 1 and 2), build 105 s, runs 46 s
   1.0:
     PASS STIL: 837 patterns, 8 chains, 3129543 load bits, build/test/readback/patterns.txt read back equal
     PASS chains: build/test/views/spectrum_engine_chains.tsv equals the netlist's 8 chains and 3739 flip-flops
     PASS pattern simulation: 837 patterns, 2907387 bits compared, 0 and 0 differ (seeds 1 and 2), build 144 s, runs 30 s


5. What was not run
===================

The views of release 1.0, which the chip does not take, were not written;
its test views were written and read back alone. No four-state simulation
of the patterns and no shift-power analysis were run.
