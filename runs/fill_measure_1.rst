.. ===========================================================================
   fill_measure_1.rst : density, fill extraction and fill clearance
   ===========================================================================

###############################################
Measurement fill_measure_1: density and fill
###############################################

1 Density of release 1.1
========================

The kit's density deck (``density.drc`` of the PDK's KLayout rule decks)
was run by scripts/check_density.py on the GDS files that make_signoff_8's
scripts build, in the development build (the partition's and the ECO's
final DEFs are identical by MD5 to make_signoff_8's). Neither GDS has
prBoundary, so the deck takes the layout extent as the chip. The
partition has 8 windows of 800 x 800 um, the top 78, of which 15 overlap
the keep-out (3646.72, 1823.36 to 5470.08, 2735.04 um, found in the
database as its hard blockage). The partition took 7.5 minutes, the top
92 minutes beside other runs.

The global densities, with the lowest window, are given in the following
table in percent. The top's global figures are given over the die less
the keep-out, and its lowest window is the lowest clear of the keep-out.

=========  ===========  ========  =========  ========  =========
Layer      Rule         bfn_pfb   lowest     bfn_top   lowest
=========  ===========  ========  =========  ========  =========
Activ      35 to 55     32.89     33.55      27.78     22.06
GatPoly    15 min       18.79     18.24      18.20     15.56
Metal1     35 to 60     27.99     28.74      22.24     12.88
Metal2     35 to 60      9.39      6.80       7.44      1.70
Metal3     35 to 60     12.97     10.39      10.61      2.84
Metal4     35 to 60      7.43      3.41       5.85      0.45
Metal5     35 to 60     15.49     15.44      12.67      3.50
TopMetal1  25 to 70     18.42     18.58      31.95     17.11
TopMetal2  25 to 70      0.00      0.00      78.79     77.50
=========  ===========  ========  =========  ========  =========

The window rule of Metal1 to Metal5 is 25% to 75%, that of Activ 25% to
65%. The partition had 40 markers (AFil.g, M1.j to M5.j, TM1.c, TM2.c and
all 8 windows of Metal2 to Metal5), the top 391 (294 clear of the
keep-out). The estimates of the plan hold in kind. Activ and Metal1 are
under their minimum where filler cells take the rows, Metal2 to Metal5
need most of their density from fill, and the top's TopMetal2 is over
its maximum (70.04% over the whole die, 78.79% less the keep-out), with
24 um straps at a 60 um pitch.

The partition has no TopMetal2, because that layer is the top's grid
over it (specification, section 8.1). TM2.c can therefore not hold at
the partition alone, and TopMetal2 fill in the partition would lie under
the top's straps.

2 Extraction of fill
====================

Sign-off extracts with OpenRCX, the kit's ``IHP_rcx_patterns.rules`` and
its own cut resistances (its parasitics step). A copy of the routed 1.0.1
partition was filled by ``density_fill`` with the platform's fill rules at
0.42 um from other metal (152,677 shapes on Metal1 to Metal5) and given
to ``signoff run signoff/bfn_pfb.toml --only parasitics -D run=COPY``. Its
layout/final.odb held all 152,677 fill shapes, and the tool's lines were
the same as without fill:

.. code-block:: text

   [INFO RCX-0442] 100% of 304041 wires extracted
   [INFO RCX-0045] Extract 51944 nets, 270386 rsegs, 270386 caps, 324661 ccs

Every one of the 51,944 nets had the same total capacitance as in
make_signoff_8's extraction. Sign-off's extraction does not count fill
that is in the database, so sign-off's own timing is not the figure with
fill, and the project's fill timing check gives it (section 4).

The same extraction counts fill as grounded metal once each fill shape is
a special wire of VSS: 456,718 wires were then extracted, and the total
capacitance rose by 5.6% (0.42 um) and 3.0% (1.0 um).

3 Clearance
===========

The clearance of fill to signal wires was measured on the partition at
three values, with the fill level's spares and decaps in place and fill
of 1 to 5 um at 0.6 um spacing from ``density_fill``. Capacitance is the
sum over all nets with the fill tied to VSS, and slack is func mode with
the fill on the late side of each check (section 4 of the fill timing
check's rule), from a session set up as sign-off's (0.166 ns and 0.048 ns
without fill, as in make_signoff_8).

The results are given in the following table.

=========  ========  ========  =========  =========  ==========  ==========
Clearance  Metal2    Metal3    Metal4     Total cap  Setup slow  Hold fast
=========  ========  ========  =========  =========  ==========  ==========
0.42 um    19.4%     20.9%     36.5%      +13.4%     -0.160 ns   +0.017 ns
1.0 um     12.6%     12.7%     28.5%      +6.9%      +0.093 ns   +0.035 ns
2.0 um      6.2%      6.4%     16.0%      +3.2%      +0.135 ns   +0.042 ns
=========  ========  ========  =========  =========  ==========  ==========

The fill area is given in percent of the die, before any drawn metal. No
uniform clearance reaches 35% on Metal2 and Metal3 and keeps setup. The
cost of fill is concentrated on few nets. The fill is therefore placed at
the kit's minimum of 0.42 um, except beside quiet nets, which are the
clock nets and every net on a path within 0.3 ns of failing setup at the
slow corner (2,382 nets on the partition). Clock nets keep 1.0 um on
their own layer, the others 2.0 um, and both keep 0.5 um on the layers
above and below.

``density_fill`` left much of the fragmented space between signal wires
empty (19.4% on Metal2 where a 1 um square fits on 54.7% of the die), so
the fill is drawn by flow/fill/metal_fill_gds.py from a stream of the
database. It places the largest rectangle first in KLayout's origin-free
mode, keeps to the quiet nets' zones as exclusions, and thins each 100 um
tile to 50% (60% on Metal2 and Metal3). With the same quiet zones the
partition then reached the figures in the following table.

===========================  ========  ========  =========  =========
Fill                         Metal2    Metal3    Setup      Hold
===========================  ========  ========  =========  =========
density_fill, zones removed  31.4%     34.5%     +0.121 ns  +0.032 ns
metal_fill_gds, zones kept   37.2%     38.6%     +0.123 ns  +0.037 ns
===========================  ========  ========  =========  =========

The densities are totals of the kit's deck (first row) and of the
generator's own count (second row). The slack is that of the fill timing
check at func slow and fast. The second row is the fill of the level.

4 Not run
=========

The clearance study used func mode only, and the partition only. The top
was not measured at three clearances.
