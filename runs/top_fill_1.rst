.. ===========================================================================
   top_fill_1.rst : fill level of the top, first whole build
   ===========================================================================

###############################################
Run top_fill_1: filled top bfn_top_fill
###############################################

1 Run
=====

The fill level of the top was built by the stages of ``make
build-top-fill`` in the development build, from the final database of
``bfn_top_eco`` (final DEF identical by MD5 to make_signoff_8's), with the
views of ``bfn_pfb_fill`` from run pfb_fill_1 as its four partitions, at
6 threads. The stages and their results are given in the following
table.

================  =======  ===========================================================
Stage             Time     Result
================  =======  ===========================================================
straps            9 s      87 TopMetal2 stripes from 24 to 16 um, 12,163 TopVia2
                           arrays rebuilt, cuts 371,616 to 217,190
spares            5 min    14 groups, 350 cells, 70 tie nets routed, 0 DRC, 0 antenna
decaps            20 s     246,783 decap_8, 7,599 decap_4, 8,567 fill_2, 9,276 fill_1,
                           no place refused
metal             31 min   551,270 fill shapes, none removed by the final guard
final report, GDS 16 min   stock steps of the flow on 6_1_fill
front-end fill    3 min    32,818 Activ and 28,223 GatPoly fill shapes
views             15 min   pin access 0 of 298 pins without access, views check passed
clock slew        3 min    worst 0.092 ns (slow) over 3,412 register clock pins
================  =======  ===========================================================

The top has 28,515 cells of its own (each partition and SRAM counts
once), so 1% is 14 groups. Its quiet nets were 909 clock nets and 89 nets
on 11 paths within 0.3 ns of failing setup. The metal fill took most of
its time in Metal1 (20 minutes), because the generator reads the merged
partitions to thin each layer.

2 Fill
======

The generator's count over the whole die (keep-out included, where
nothing is drawn) is given in the following table in percent. The top's
global rules are judged over the die less the keep-out, 11% less area,
so those figures are about 1.12 times higher.

==========  ======  ======  ======  ======  ========
Layer       Drawn   Placed  Kept    Total   Highest
==========  ======  ======  ======  ======  ========
Metal1      34.9     5.9     4.4    39.4    45.7
Metal2      21.8    19.7    17.5    39.3    58.5
Metal3      23.3    17.7    15.9    39.2    57.8
Metal4      26.5    22.0    15.9    42.3    49.9
Metal5      30.1    20.8    14.4    44.5    53.7
TopMetal1   41.1     2.1     1.8    42.9    60.3
==========  ======  ======  ======  ======  ========

The front-end fill brought Activ from 33.98% to 38.99% and GatPoly from
23.07% to 24.78% over the whole die. The lowest Activ window clear of
the keep-out rose from 33.68% to 41.97%.

3 Timing with fill
==================

The fill timing check on the top level (the partitions as their fill
views) gave setup +0.0442 ns with fill at func slow, against +0.2161 ns
without, and hold +0.0831 ns at func fast (+0.0962 ns without). The
margin on top of the fill is a capacitance scale of 1.02 (+0.0069 ns at
1.01, -0.0306 ns at 1.02). The worst path with fill runs in the twiddle
unit, from ``u_tw.neg_re_q[16]`` to ``u_tw.g_part[0].row_q[1][24]``,
through long hub wires (a ``sg13g2_nand2_2`` driving 150 fF with a 0.73
ns slew). Its slack without fill was over 0.3 ns, so its nets were not
quiet. The check's first run read the sign-off run while that was still
writing its shift-mode files and failed on two sessions for that reason.

4 Own checks
============

The quick own checks passed on the fill level:

.. code-block:: text

   PASS column path 4 cycles from 208 pins to 192 column register bits in 4 partitions
   check_tm2_spacing: 6_final.odb: 91 TopMetal2 polygons, 91 wider than 5 um
   check_tm2_spacing: PASS
   PASS  plain channels at most 40.0 um
   PASS  11 chains, 36450 scan flops, 4273-cycle shift matches

The spare flops are plain flops on no chain, so the scan shift through
all 11 chains is unchanged.

5 Flat timing with fill
=======================

``scripts/flat_timing.sh`` ran on the netlists of both fill levels'
sign-off runs with the fill timing check's two extractions of each level
(the partition's from pfb_fill_1). Under the flow's Liberty revision
0.1.3 every session passed: setup +0.044 ns (func, slow), hold +0.042 ns
(fast). Under the kit's revision 0.1.4 setup missed in two sessions:

.. code-block:: text

   FAIL top 0.1.4 slow func: setup -0.120 ns tns -0.120 ns 1 failing, hold 0.166 ns tns 0.000 ns 0 failing
   FAIL top 0.1.4 slow mbist: setup -0.120 ns tns -0.120 ns 1 failing, hold 0.166 ns tns 0.000 ns 0 failing
   PASS top 0.1.4 slow shift: setup 0.053 ns tns 0.000 ns 0 failing, hold 0.166 ns tns 0.000 ns 0 failing

The failing endpoint is ``u_tw.g_part[0].row_q[1][24]``, the same path
as in section 3. It was the worst path without fill (+0.216 ns), so its
nets were quiet, and the fill still added 0.18 ns of data arrival (for
example 145.9 to 149.6 fF on the ``sg13g2_nand2_2`` at its end). The
quiet zones of 2.0 um on the net's own layer and 0.5 um on the layers
above and below are not enough for the hub's long wires. The miss stands
in signoff/pending. The repair is the plan's: size or buffer the path at
its cause ahead of the decaps, and draw the fill again.

6 Sign-off and not run
======================

A sign-off run of the level without bench, coverage, mutants, lvs and
record (``--only``, its own out folder) had passed these checks when this
record was written:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  slack        60 of 60 items passed, 3351 s
   PASS  corners      15 of 15 items passed, 3354 s

Its drc, routing, grid, ir and goals were still running, and their
verdicts are not known. Not run at all: lvs of the top, which takes the
partition's GDS as clean only from a passing sign-off of the partition
(its run is open on TM2.c, so how the top's lvs treats it is not yet
known), the density
check on the final GDS (started and not finished), the BIST and TAP runs
on the netlist, view arcs, clock arrival, the grid report and current
density on the narrowed grid, and the hand-off.

7 Density
=========

The project's density check (``make density-top``) on the level's final
GDS took 42 minutes. Every window clear of the keep-out passed, and every
global figure over the die less the keep-out but one:

.. code-block:: text

   markers: AFil.g2 8, M1Fil.h 8, M2Fil.h 9, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8, TM2.d 1
   Metal2     chip  39.324%, clear  44.240%, windows  30.380% to  58.466%
   TopMetal2  chip  70.037%, clear  78.792%, windows  77.495% to  80.185%
   FAIL TM2.d     TopMetal2 78.792% of the chip less the keep-out, over 70.00%
   FAIL density of bfn_top: 0 failing markers, 1 global rules failing outside the keep-out

TopMetal2 had not moved from release 1.1. The database held only the
narrowed 16 um stripes, but pdngen had also made each stripe a pin shape
of VDD or VSS at 24 um, and narrow_straps.py left those, so the GDS still
carried the full 24 um of metal (87 shapes 24 um wide beside the 87 of
16 um). The script now narrows the supply pins' shapes with their
stripes (2 pins, seen on the ECO's database), and the level's frozen
table names VDD and VSS with that reason. The level must be built again
from the straps stage.

8 Front-end fill
================

scripts/feol_fill.py keeps 1.5 um from every instance that holds a
front-end layer and ignores instances without one (the router's via cells
and the grid's via stacks). On the 1.1 GDS, 107,000 um2 of the top's
Activ fill and 262 um2 of the partition's lies under via-cell boxes. With
``--all-instances`` every instance blocks fill, and both outputs stayed
clean on the kit's filler rules. On the 1.1 GDS without decaps the fill
alone left Activ short of 35% (34.38% at the partition, 29.70% at the
top). The decaps of the fill levels close that gap (41.8% and 39.0%).
