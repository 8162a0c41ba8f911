.. ===========================================================================
   pfb_fill_2.rst : fill level of the partition, with the timing repair
   ===========================================================================

######################################################
Run pfb_fill_2: filled partition with timing repair
######################################################

1 Run
=====

Run pfb_fill_1 left the partition's flat timing with fill short under the
kit's standard-cell Liberty (revision 0.1.4): setup -0.031 ns at a clock
gate of ``u_sfft`` (a ``sg13g2_buf_1`` driving 124 fF with 0.79 ns of
slew) and hold -0.006 ns at four input-port paths (``col_data`` to
``u_io.lane0_q``), in the run of flat timing recorded in top_fill_1. This
run adds the stage ``repair-pfb-fill`` (flow/fill/repair_fill.tcl,
specification, section 11.3) between the spares and the decaps, and
builds every later stage again with ``make repair-pfb-fill decaps-pfb-fill
metal-pfb-fill final-pfb-fill feol-pfb-fill views-pfb-fill`` at 8 threads
in the development build. The spares stage was pfb_fill_1's, from the
same scripts. The stages took 9 minutes (repair) and 18 minutes (the rest).

2 Timing repair
===============

The repair read the 1.0.1 partition's extraction under the kit's
Liberty, with the capacitance at 1.15 times sign-off's for setup at the
slow corner and without fill for hold at the fast corner:

.. code-block:: text

   [INFO FLW-1133] Before repair: setup -0.3443 ns (slow), hold -0.0855 ns (fast).
   [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT
   [INFO FLW-1138] Buffer fill_repair_1_ after u_sfft.u_fft/_11326_/Y (slew 0.787 ns)
   [INFO FLW-1138] Buffer fill_repair_2_ after u_sfft.u_fft/_10580_/Y (slew 0.669 ns)
   [INFO FLW-1138] Buffer fill_repair_3_ after u_sfft.u_fft/place18396/X (slew 0.587 ns)
   [INFO FLW-1138] Buffer fill_repair_4_ after u_sfft.u_fft/place18397/X (slew 0.522 ns)
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-1135] Repair: 72 cells added, 14 resized, 0 moved, 171 nets routed again.
   [INFO FLW-1137] After repair: setup 0.0139 ns (slow), hold 0.0144 ns (fast).

The 72 added cells are the four buffers and 68 ``sg13g2_dlygate4sd3_1``
for hold, most of them on SRAM data and BIST inputs, whose hold the
kit's fast view reads lowest. Of the 14 resized cells (13 sized up, one
hold delay cell of the 1.0.1 partition made a ``sg13g2_buf_1``), six grew
into a neighbour and were moved by the legalizer, by at most 12.48 um
(``u_sfft.u_fft/place18006``). They are named in the level's [frozen]
exceptions. The 171 nets of the changed cells were routed again with no
router violation; five antenna violations were repaired by the router's
own antenna repair. The figures after the repair read the placement
estimate on the changed nets, not an extraction.

Two earlier attempts of this stage failed and are not counted: the
resizer's buffer moves stop on a net whose global routes do not reach
both pins (RSZ-0074), so the stage sizes only and adds its own buffers;
and hold repair with setup violations allowed put a 0.61 ns delay cell on
the input port ``col_valid[1]`` and took its setup path to -0.26 ns, so
hold repair now keeps setup.

3 Decaps and fill
=================

The decap stage placed 52,640 ``sg13g2_decap_8`` and 8,774
``sg13g2_decap_4``, with 12,879 ``sg13g2_fill_2`` and 14,261
``sg13g2_fill_1``, and refused no place for routed Metal1. The quiet nets
were 1,928 clock nets and 376 nets on 60 paths within 0.3 ns of failing
setup at the slow corner (2,304 in all, 259,743 zones). The generator drew
261,881 shapes, none removed by the final guard. Its count is given in
the following table (drawn and total in percent of the die, lowest window
of 800 um).

==========  ======  ======  ======  ======  ======
Layer       Drawn   Placed  Kept    Total   Lowest
==========  ======  ======  ======  ======  ======
Metal1      40.3     2.2     2.2    42.5    41.6
Metal2       9.5    28.8    27.6    37.1    31.1
Metal3      13.0    26.6    25.3    38.3    32.9
Metal4       7.4    43.6    39.1    46.5    44.8
Metal5      15.5    48.2    34.5    49.9    49.6
TopMetal1   18.4    23.3    23.3    41.7    41.2
==========  ======  ======  ======  ======  ======

The front-end fill added 1,960 Activ and 906 GatPoly shapes on the 2% of
the die outside every cell instance. The LEF of the level's views is
identical to the 1.0.1 partition's (``cmp``), and the views check passed.

4 Timing with fill
==================

The fill timing check (``make fill-timing-pfb``, on the level's sign-off
run of section 5) gave the figures in the following table, in ns.

======  ================  ==========  =======  ==========  =======  ======
Mode    Corner            Setup       Setup    Hold        Hold     Margin
                          no fill     fill     no fill     fill
======  ================  ==========  =======  ==========  =======  ======
func    slow_1p08V_125C   +0.2707     +0.2146  +0.2018     +0.1661  >1.10
func    fast_1p32V_m40C   +1.3121     +1.2934  +0.0565     +0.0439  >1.10
mbist   slow_1p08V_125C   +0.2707     +0.2146  +0.2018     +0.1661  >1.10
mbist   fast_1p32V_m40C   +1.3121     +1.2934  +0.0565     +0.0439  >1.10
shift   slow_1p08V_125C   +13.1007    +13.0447 +0.2018     +0.1661  >1.10
shift   fast_1p32V_m40C   +14.1422    +14.1235 +0.0565     +0.0439  >1.10
======  ================  ==========  =======  ==========  =======  ======

Setup at func slow was still +0.1060 ns with the fill extraction's
capacitance at 1.10 times. Against pfb_fill_1 the setup with fill rose
from +0.123 to +0.215 ns and hold with fill from +0.037 to +0.044 ns.

Flat timing with fill (``scripts/flat_timing.sh`` with the partition's
level alone, then as part of the whole check in run top_fill_2) passed
all 12 sessions of the partition:

.. code-block:: text

   partition 0.1.3: worst setup 0.214 ns, worst hold 0.044 ns
   partition 0.1.4: worst setup 0.120 ns, worst hold 0.003 ns
   PASS flat timing with fill: 12 sessions, worst setup 0.120 ns, worst hold 0.003 ns

Hold under 0.1.4 at the fast corner is met by 3 ps only, on the input
ports that were short in pfb_fill_1. The repair's hold margin of 0.02 ns
was read without fill, and the fill on the capture clock takes most of
it back.

5 Sign-off
==========

``signoff run signoff/bfn_pfb_fill.toml -j 3 --record`` took 48 minutes
beside the top's fill build and sign-off. It wrote the level's 13
figures to runs/signoff.csv and ended as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 151 s
   PASS  lvs          11 of 11 items passed, 564 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  slack        63 of 63 items passed, 1453 s
   OPEN  drc          3 of 4 items passed, 2780 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (876.72, 584.01) in bfn_pfb [open: ...]
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN bfn_pfb_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Sign-off's own timing (without fill) read setup +0.271 ns and hold
+0.057 ns. Every density rule and window but TM2.c passed. The level is
open and not signed off, as in pfb_fill_1.

6 Before and after
==================

The level against its start is given in the following table. Densities
are the deck's in each level's sign-off drc (fill_measure_1 for 1.0.1).
IR drop is sign-off's static drop at peak and, from ``make grid-report``,
at 1.25 times peak; current density is ``make em-pfb`` at 1.25 times the
solved currents.

=========================  ===============  ===================================
Figure                     bfn_pfb (1.0.1)  bfn_pfb_fill (pfb_fill_2)
=========================  ===============  ===================================
Activ                      32.9%            41.8%
GatPoly                    18.8%            24.9%
Metal1                     28.0%            42.5%
Metal2                      9.4%            37.1%
Metal3                     13.0%            38.3%
Metal4                      7.4%            46.5%
Metal5                     15.5%            49.9%
TopMetal1                  18.4%            41.7%
TopMetal2                   0.0%             0.0%
Cells added                                 722 (650 spares and ties, 72 repair)
Cells resized, moved                        14, 6 (the repair's)
Cells removed                               0
Nets rerouted                               538 (130 tie nets, 171 repair nets)
Setup, func slow           +0.166 ns        +0.271 ns, +0.215 ns with fill
Hold, func fast            +0.048 ns        +0.057 ns, +0.044 ns with fill
IR drop (VDD)              0.039%           0.045% at peak, 0.056% at 1.25 times
Current density, worst     17.2% of bar     19.6% of bar (VSS Metal1)
DRC                        not run          TM2.c only
=========================  ===============  ===================================

The goals of the level's configuration held: 722 cells added (at most
750), 14 resized (20), 6 moved (6), none removed, 538 nets rerouted (990).
The setup without fill rose from +0.166 ns to +0.271 ns because the
repair sized the paths that bound it.

7 Other checks and not run
==========================

The strict antenna check passed on the level's GDS
(``check_antenna_strict: PASS, no gate over the ratio of 200 without a
diode``), and the flat timing with fill is in section 4. The Liberty
views' arcs fail the project's view-arcs check at the typical corner,
where they are written from the extraction with fill and the check holds
them to sign-off's slack without fill (signoff/pending). The level was
built stage by stage in the development build at 8 threads, not by
``make signoff`` from a clean clone, which runs it at 4 threads; the
hand-off was not run.
