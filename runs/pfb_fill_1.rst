.. ===========================================================================
   pfb_fill_1.rst : fill level of the partition, first whole run
   ===========================================================================

###############################################
Run pfb_fill_1: filled partition bfn_pfb_fill
###############################################

1 Run
=====

The fill level was built by ``make build-pfb-fill`` stage by stage in the
development build, from the 1.0.1 partition's final database of
make_signoff_8's scripts (final DEF identical by MD5), at 4 threads. Each
stage writes a database of its own in the variant ``fill``. The stages,
with their times, are given in the following table.

================  ======  ==========================================================
Stage             Time    Result
================  ======  ==========================================================
spares            10 min  26 groups, 650 cells, 130 tie nets routed, 0 DRC, 0 antenna
decaps            11 s    52,751 decap_8, 8,761 decap_4, 12,875 fill_2, 14,257 fill_1
metal             8 min   261,757 fill shapes, none removed by the final guard
final report, GDS 11 min  stock steps of the flow on 6_1_fill
front-end fill    30 s    1,960 Activ and 915 GatPoly fill shapes
views             2 min   LEF identical to the 1.0.1 partition's, three Liberty views
================  ======  ==========================================================

2 Spares and decaps
===================

The partition has 52,538 cells of its own, so 1% is 26 groups of 20
spares, with 5 tie cells each. The spares took free sites at the group
centres, and the tie nets were routed by ``detailed_route`` on the routed
start:

.. code-block:: text

   spares: 52538 cells, 26 groups of 20 spare cells
   spares: 650 cells added in 26 groups
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

No routed Metal1 wire or via of a signal net lay within 0.3 um of a
decap's own Metal1 on any free site, because the router reaches the cells'
Metal1 pins from Metal2 and leaves Metal1 outside the cells empty:

.. code-block:: text

   decaps: 164460 routed Metal1 shapes of signal nets
   decaps: 52751 sg13g2_decap_8, 8761 sg13g2_decap_4, 12875 sg13g2_fill_2, 14257 sg13g2_fill_1; 0 decap places next to routed Metal1 refused

3 Fill
======

The quiet nets were 1,928 clock nets (1,902 by signal type and the rest
on flop clock pins) and 454 nets on 97 paths within 0.3 ns of failing
setup at the slow corner. They gave 265,419 zones, which the generator
kept clear. Its count is given in the following table (drawn and total in
percent of the die, lowest window of 800 um).

==========  ======  ======  ======  ======  ======  ===========
Layer       Drawn   Placed  Kept    Total   Lowest  Time
==========  ======  ======  ======  ======  ======  ===========
Metal1      40.3     2.2     2.2    42.5    41.6    201 s
Metal2       9.4    28.9    27.7    37.1    31.2    132 s
Metal3      13.0    26.6    25.3    38.3    32.8     65 s
Metal4       7.4    43.4    38.9    46.3    44.3     48 s
Metal5      15.5    48.1    34.4    49.9    49.6     17 s
TopMetal1   18.4    23.2    23.2    41.6    41.1      2 s
==========  ======  ======  ======  ======  ======  ===========

Metal1 drawn is 40.3% here against 28.0% in release 1.1, from the decaps.
Metal4 and Metal5 were thinned to 50% per 100 um tile, so no window
approaches the 60% maximum. The front-end fill brought Activ from 40.32%
to 41.81% and GatPoly from 24.55% to 24.96%, on the 2% of the die that
lies outside every cell instance.

4 Timing with fill
==================

The fill timing check (``scripts/fill_timing.py`` on the final database,
with the settings of the partition's sign-off run) gave the figures in
the following table, in ns.

======  ================  ==========  =======  ==========  =======  ======
Mode    Corner            Setup       Setup    Hold        Hold     Margin
                          no fill     fill     no fill     fill
======  ================  ==========  =======  ==========  =======  ======
func    slow_1p08V_125C   +0.1684     +0.1228  +0.2020     +0.1660  1.04
func    fast_1p32V_m40C   +1.2552     +1.2400  +0.0482     +0.0367  >1.10
mbist   slow_1p08V_125C   +0.1684     +0.1228  +0.2020     +0.1660  1.04
mbist   fast_1p32V_m40C   +1.2552     +1.2400  +0.0482     +0.0367  >1.10
shift   slow_1p08V_125C   +12.9985    +12.9529 +0.2020     +0.1660  >1.10
shift   fast_1p32V_m40C   +14.0853    +14.0701 +0.0482     +0.0367  >1.10
======  ================  ==========  =======  ==========  =======  ======

Setup at func slow by the fill extraction's capacitance scale was +0.1009
ns (1.01), +0.0666 ns (1.02), +0.0321 ns (1.03) and -0.0022 ns (1.04).
No repair was needed.

5 Sign-off
==========

``signoff run signoff/bfn_pfb_fill.toml -j 4 --record`` on the level took
67 minutes beside the top's fill build. It wrote the level's 13 figures
to runs/signoff.csv and ended as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 393 s
   OPEN  drc          3 of 4 items passed, 4039 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (876.72, 584.01) in bfn_pfb [open: ...]
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN bfn_pfb_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Every other density rule of the deck passed, windows included, and so
did lvs, routing (no router violation), antenna, equiv and the slack of
all modes and corners. TM2.c stands in signoff/pending: the partition has
no TopMetal2, which is the top's layer over it. The level is therefore
open and not signed off.

6 Before and after
==================

The level against its start is given in the following table. Densities
are the deck's at 1.1 (fill_measure_1) and, for the fill level, the
generator's count and the front-end fill's own figures, which the deck in
sign-off's drc confirmed by passing every rule but TM2.c. IR drop and
current density are at 1.25 times peak, from each sign-off run's solution
(``make em-pfb``).

=========================  ===============  =================
Figure                     bfn_pfb (1.0.1)  bfn_pfb_fill
=========================  ===============  =================
Activ                      32.9%            41.8%
GatPoly                    18.8%            25.0%
Metal1                     28.0%            42.5%
Metal2                      9.4%            37.1%
Metal3                     13.0%            38.3%
Metal4                      7.4%            46.3%
Metal5                     15.5%            49.9%
TopMetal1                  18.4%            41.6%
TopMetal2                   0.0%             0.0%
Cells added                                 650
Cells moved, removed                        0, 0
Nets rerouted                               327 (130 new)
Setup, func slow           +0.166 ns        +0.168 ns, +0.123 ns with fill
Hold, func fast            +0.048 ns        +0.048 ns, +0.037 ns with fill
IR drop at 1.25 x peak     0.049%           0.056%
Current density, worst     17.2% of bar     19.6% of bar (VSS Metal1)
DRC                        not run          TM2.c only
=========================  ===============  =================

The goal of 390 rerouted nets (130 new tie nets and at most two neighbours
each) held with 327. The setup and hold without fill are sign-off's and
barely moved, since only tie nets were added.

7 Other checks
==============

The strict antenna check passed on the level's GDS (``check_antenna_strict:
PASS, no gate over the ratio of 200 without a diode``). The flat timing
with fill is in the top's record (top_fill_1). The level was built stage
by stage in the development build, not by ``make signoff`` from a clean
clone, and the views' hand-off was not run.
