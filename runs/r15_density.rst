..
   ============================================================================
   r15_density.rst : layer densities of the final layout
   ============================================================================

========================================
r15: Layer Densities of the Final Layout
========================================

The GDS of the final layout of run r05 was measured against the kit's density
rules, to tell the chip which density its fill must reach in the block's area.
The GDS is the final layout of r05 as built (sha256
``8eac9e3c67b8c5da744ad33b51f53d447b3ff9f3ab2ca6b655348e571c1019d9``), made
from the final DEF of r05 (sha256 ``77805f0e...``). Nothing was rebuilt.

1. Commands
===========

The kit's density deck ran in its density-only mode on 4 threads (5 minutes
49 seconds)::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/pnr/final.gds --topcell=spectrum_engine \
        --run_dir=build/density/r15 --density_only --density_thr=4 --mp=1

The project's ``flow/layer_density.py`` then measured each layer over the
box, over the L-shaped outline and in every 800 x 800 um window of the deck's
grid, with the limits read from the same rule files as the deck (3 minutes
14 seconds on one thread)::

    $PYTHON_EXE flow/layer_density.py build/pnr/final.gds --top spectrum_engine \
        --notch 1227.84 805.14 \
        --rules $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
        --rules $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
        --json build/density/layer_density.json

``flow/integration_tables.py`` writes the density tables of the Spectrum
Engine Integration Notes, section 6, from that JSON file.

2. Kit's density run
====================

The GDS has no boundary layer, so the deck took the layout's extent, the
2,046.24 x 1,462.86 um box (2,993,362.65 um2), as the chip area. The global
densities that it printed are listed below.

=========  ===================  ==========  ==============
Layer      Area (um2)           Density     Kit's limits
=========  ===================  ==========  ==============
Activ      779,533.96           26.04%      35% to 55%
GatPoly    542,203.65           18.11%      at least 15%
Metal1     638,110.57           21.32%      35% to 60%
Metal2     400,596.56           13.38%      35% to 60%
Metal3     462,317.98           15.44%      35% to 60%
Metal4     443,799.18           14.83%      35% to 60%
Metal5     258,079.52           8.62%       35% to 60%
TopMetal1  453,338.03           15.14%      25% to 70%
TopMetal2  0                    0.00%       25% to 70%
LBE        0                    0.00%       at most 20%
=========  ===================  ==========  ==============

The run ended with ``KLayout DRC Check Failed`` on the rules below, with the
number of markers of each in its report. Every other rule of the deck,
the upper limits and the slit rule Slt.i among them, gave no marker.

=======================================================  =======================
Rules                                                    Markers
=======================================================  =======================
AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c       1 each (global)
AFil.g2                                                  5 of 15 windows
M1Fil.h                                                  8 of 15 windows
M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h                       15 of 15 windows each
=======================================================  =======================

3. Own measurement
==================

``flow/layer_density.py`` found no filler shape (datatype 22) and no no-fill
shape (datatype 23) on any layer. Its global areas equal the deck's on
GatPoly, Metal3 to Metal5 and TopMetal1 and TopMetal2. On Activ, Metal1 and
Metal2 the deck's areas are larger by 158.6, 122.3 and 7.4 um2 (0.02% or
less), which changes no density by more than 0.01 point; the script merges
overlapping shapes before it takes the area, and the cause of the difference
in the deck was not looked into. The windows below a lower limit are the same
in number as the deck's markers: 5 on Activ, 8 on Metal1 and all 15 on
Metal2 to Metal5. The figures of each layer are listed below.

=========  ======  ================  =============  ==============================  ==============
Layer      Box     L-shaped outline  Lowest window  Lowest window clear of notch    Highest window
=========  ======  ================  =============  ==============================  ==============
Activ      26.04%  31.75%            5.49%          31.07%                          32.77%
GatPoly    18.11%  22.08%            -              -                               -
Metal1     21.31%  25.99%            3.78%          24.32%                          28.46%
Metal2     13.38%  16.32%            0.86%          13.75%                          21.32%
Metal3     15.44%  18.83%            1.22%          15.66%                          23.95%
Metal4     14.83%  18.08%            0.31%          14.69%                          24.57%
Metal5     8.62%   10.51%            0.36%          7.82%                           13.54%
TopMetal1  15.14%  18.47%            -              -                               -
TopMetal2  0.00%   0.00%             -              -                               -
LBE        0.00%   0.00%             -              -                               -
=========  ======  ================  =============  ==============================  ==============

The lowest window of every layer with a window rule is the one at (1,246.24, 662.86) um, which
holds most of the empty notch.

4. Checks seen to fail
======================

``flow/layer_density.py`` exited 2 with ``no value for rule AFil.g1`` when
given a rule file that holds only AFil.g. ``flow/integration_tables.py``
exited 1 on three bad inputs: a copy of the notes without the
``.. generated density`` markers, a copy of the final DEF with the first link
of chain 0 cut (``chain 0: 0 successors after scan_in[0]``), and, with
``--check``, a copy of the notes whose density table was edited by hand.

5. Outcome
==========

The block meets every upper density limit of the kit and the lower limit of
GatPoly, and lies below every other lower limit, since it carries no fill.
The density rules stay open for chip assembly, as in run r05, and the
Spectrum Engine Integration Notes, section 6, give the chip the limits and the
block's figures. Whether the block's area can be filled up to the lower
metal limits was not tried.

6. Release layout
=================

The GDS of the release run r17, a clean checkout of commit 7b9fd78 rebuilt by
``make signoff`` (GDS sha256
``829147c6a5cfe4bed04da33c78ccae77edb594a241587aa4e12c090f2574de9b``, final
DEF sha256 ``38ce7aa5...``), was measured with the two commands of section 1.
Nothing was rebuilt. The kit's deck ran on 4 threads (5 minutes 24 seconds,
run folder ``build/density/r17``) and ``flow/layer_density.py`` on one thread
(2 minutes 56 seconds). The figures below carry the run id r17, since they
belong to that layout, and the Spectrum Engine Integration Notes, section 6,
give them.

The deck again ended with ``KLayout DRC Check Failed`` on the same rules as in
section 2, with the same number of markers, but for M1Fil.h, which now marks
7 of 15 windows instead of 8. Slt.i and every upper limit gave no marker. Its
global areas differ from the script's by the same amounts as on r05's GDS:
158.6, 122.3 and 7.4 um2 more on Activ, Metal1 and Metal2, none on the other
layers. The script found no filler and no no-fill shape. The figures of both
layouts are listed below (box and L-shaped outline).

=========  ==========  ==========  ==============  ==============
Layer      Box, r15    Box, r17    Outline, r15    Outline, r17
=========  ==========  ==========  ==============  ==============
Activ      26.04%      26.13%      31.75%          31.86%
GatPoly    18.11%      18.00%      22.08%          21.94%
Metal1     21.31%      21.49%      25.99%          26.20%
Metal2     13.38%      13.47%      16.32%          16.43%
Metal3     15.44%      15.58%      18.83%          19.00%
Metal4     14.83%      14.99%      18.08%          18.28%
Metal5     8.62%       8.90%       10.51%          10.85%
TopMetal1  15.14%      15.14%      18.47%          18.47%
TopMetal2  0.00%       0.00%       0.00%           0.00%
LBE        0.00%       0.00%       0.00%           0.00%
=========  ==========  ==========  ==============  ==============

The windows of the layers with a window rule are compared below: the lowest
window, the lowest window clear of the notch and the highest window, and the
number of windows under the lower limit of 25%.

=========  ==============  ==============  ==============  ===============
Layer      Lowest          Lowest clear    Highest         Under 25%
           r15 / r17       of the notch    r15 / r17       r15 / r17
                           r15 / r17
=========  ==============  ==============  ==============  ===============
Activ      5.49 / 5.51%    31.07 / 31.43%  32.77 / 33.24%  5 / 5
Metal1     3.78 / 3.78%    24.32 / 24.68%  28.46 / 28.52%  8 / 7
Metal2     0.86 / 0.88%    13.75 / 13.82%  21.32 / 21.42%  15 / 15
Metal3     1.22 / 1.24%    15.66 / 15.81%  23.95 / 23.91%  15 / 15
Metal4     0.31 / 0.34%    14.69 / 14.48%  24.57 / 24.72%  15 / 15
Metal5     0.36 / 0.45%    7.82 / 8.43%    13.54 / 14.55%  15 / 15
=========  ==============  ==============  ==============  ===============

The lowest window of each layer is again the one at (1,246.24, 662.86) um over
the notch. The outcome of section 5 holds for the release layout: every upper
limit and the lower limit of GatPoly are met, every other lower limit is not,
and the density rules stay open for chip assembly.
