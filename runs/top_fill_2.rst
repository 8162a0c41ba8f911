.. ===========================================================================
   top_fill_2.rst : fill level of the top, built again with the timing repair
   ===========================================================================

###############################################################
Run top_fill_2: filled top with narrowed pins and timing repair
###############################################################

1 Run
=====

Run top_fill_1 left two misses: TopMetal2 at 78.79% over the die less
the keep-out, because the supply pins kept their 24 um shapes on the
narrowed stripes, and flat timing with fill at -0.120 ns under the kit's
standard-cell Liberty (revision 0.1.4) on a twiddle path of the top. This
run builds the level again from the straps stage, with the supply pins
narrowed by narrow_straps.py and the timing repair ahead of the decaps
(flow/fill/repair_fill.tcl, specification, section 11.3). Its partitions
are the views of run pfb_fill_2. The stages ran in the development build
from the final database of ``bfn_top_eco``, as given in the following
table.

=====================  =======  ==========================================================
Stages                 Time     Result
=====================  =======  ==========================================================
straps, spares         4 min    87 stripes to 16 um and the 2 supply pin shapes with them;
                                14 groups, 350 cells, 70 tie nets routed, 0 DRC, 0 antenna
                                (6 threads)
repair to clock slew   28 min   at 8 threads, after pfb_fill_2's views were written
=====================  =======  ==========================================================

2 Timing repair
===============

.. code-block:: text

   [INFO FLW-1133] Before repair: setup -0.3717 ns (slow), hold 0.0182 ns (fast).
   [INFO FLW-1139] 0 buffers on 2 paths within 0.05 ns of failing setup.
   [INFO FLW-1135] Repair: 1 cells added, 12 resized, 0 moved, 28 nets routed again.
   [INFO FLW-1137] After repair: setup -0.0578 ns (slow), hold 0.0324 ns (fast).

The resizer sized 12 cells up, among them ``place12846`` (``sg13g2_buf_2``
to ``_4``) and ``place15005`` on the twiddle path of top_fill_1, and
added one hold delay cell (``hold18155``). Three of the resized cells
(``fanout16075``, ``place12846``, ``place13449``) grew into a neighbour and
were moved by the legalizer; they are named in the level's [frozen]
exceptions. The setup left at -0.058 ns in the repair's own estimate is a
multiplier path of ``u_sfft`` (``product2_q[27]``) of short wires, where
1.15 times the capacitance overstates the fill; no driver on it exceeded
the 0.5 ns slew for a buffer. The fill timing and flat timing checks
judge the result (section 4).

3 Fill
======

The decap stage placed 246,777 ``sg13g2_decap_8`` and 7,601
``sg13g2_decap_4``, with 8,569 ``sg13g2_fill_2`` and 9,274 ``sg13g2_fill_1``
where no decap fitted, and refused no place for routed Metal1. The quiet
nets were 909 clock nets and 70 nets on 8 paths within 0.3 ns of failing
setup at the slow corner (979 in all, 97,953 zones). The generator drew
551,505 shapes in 631 s, none removed by the final guard. Its count over
the whole die (keep-out included) is given in the following table in
percent.

==========  ======  ======  ======  ======  ========
Layer       Drawn   Placed  Kept    Total   Highest
==========  ======  ======  ======  ======  ========
Metal1      34.9     5.9     4.4    39.4    45.7
Metal2      21.8    19.7    17.5    39.3    58.5
Metal3      23.3    17.7    15.9    39.2    57.8
Metal4      26.6    22.0    15.9    42.4    49.9
Metal5      30.1    20.8    14.4    44.6    53.7
TopMetal1   41.1     2.1     1.8    42.9    60.3
==========  ======  ======  ======  ======  ========

The front-end fill added 32,818 Activ and 28,223 GatPoly shapes
(749,572 and 256,251 um2) on the 7.1% of the die outside every cell
instance.

4 Timing with fill
==================

The fill timing check (``make fill-timing-top``, on the level's sign-off
run of section 7, with the partitions as pfb_fill_2's views) gave the
figures in the following table, in ns.

======  ================  ==========  =======  ==========  =======  ======
Mode    Corner            Setup       Setup    Hold        Hold     Margin
                          no fill     fill     no fill     fill
======  ================  ==========  =======  ==========  =======  ======
func    slow_1p08V_125C   +0.2257     +0.1998  +0.2600     +0.2559  >1.10
func    fast_1p32V_m40C   +2.5060     +2.4637  +0.0963     +0.0961  >1.10
mbist   slow_1p08V_125C   +0.2257     +0.1998  +0.2600     +0.2559  >1.10
mbist   fast_1p32V_m40C   +2.5060     +2.4637  +0.0963     +0.0961  >1.10
shift   slow_1p08V_125C   +1.7703     +1.4222  +0.2600     +0.2559  >1.10
shift   fast_1p32V_m40C   +4.2906     +4.2246  +0.0963     +0.0961  >1.10
======  ================  ==========  =======  ==========  =======  ======

Setup at func slow was +0.0098 ns with the fill extraction's capacitance
at 1.10 times, against a margin of 1.02 in top_fill_1 (setup with fill
+0.044 ns there, +0.200 ns here).

Flat timing with fill (``make flat-timing``, 24 sessions, both levels'
sign-off netlists and the fill timing check's two extractions of each)
passed every session:

.. code-block:: text

   top 0.1.3: worst setup 0.087 ns, worst hold 0.043 ns
   top 0.1.4: worst setup 0.047 ns, worst hold 0.011 ns
   partition 0.1.3: worst setup 0.214 ns, worst hold 0.044 ns
   partition 0.1.4: worst setup 0.120 ns, worst hold 0.003 ns
   PASS flat timing with fill: 24 sessions, worst setup 0.047 ns, worst hold 0.003 ns

The twiddle endpoint of top_fill_1 (-0.120 ns under 0.1.4) is met; the
top's worst setup under 0.1.4 (+0.047 ns) is in shift mode, and in func
mode it is +0.120 ns. The first whole run of this check was started
while the top's first sign-off run of this level was still writing, and
that sign-off run was then killed by the kernel for memory (section 7);
the check read only the netlist and timing files, which the second run
wrote again from the same database.

5 Density
=========

The project's density check (``make density-top``) on the level's final
GDS took 24 minutes (the deck 1,275 s on 4 threads) and passed:

.. code-block:: text

   check_density: bfn_top, deck 1275 s, own figures 169 s, 78 windows
     markers: AFil.g2 8, M1Fil.h 8, M2Fil.h 9, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8
     TopMetal2  chip  47.498%, clear  53.435%, windows  52.091% to  54.565%
   PASS density of bfn_top: 50 markers, none judged failing

TopMetal2 fell from 78.79% to 53.44% over the die less the keep-out. All
50 markers are windows that overlap the keep-out, as listed by the
check, the lowest at 0% on every layer where a window lies wholly in it.
The global densities over the die less the keep-out and the lowest
window clear of it are given in the following table in percent.

==========  ======  ======  ===============
Layer       Rule    Clear   Lowest window
==========  ======  ======  ===============
Activ       35-55   43.86   41.96
GatPoly     15 min  27.87   22.62
Metal1      35-60   44.27   41.22
Metal2      35-60   44.23   30.41
Metal3      35-60   44.08   32.32
Metal4      35-60   47.76   44.03
Metal5      35-60   50.13   48.38
TopMetal1   25-70   48.30   41.61
TopMetal2   25-70   53.44   52.09
==========  ======  ======  ===============

6 Own checks
============

On the level's final database, netlist and GDS:

.. code-block:: text

   PASS column path 4 cycles from 208 pins to 192 column register bits in 4 partitions
   check_tm2_spacing: 6_final.odb: 91 TopMetal2 polygons, 91 wider than 5 um
   check_tm2_spacing: PASS
   PASS  plain channels at most 40.0 um
   CHAIN 10 length 108 compared 4165 mismatches 0 unknown 0 first -1
   SHIFT PASS
   BIST sweep: 15 SRAM faults, run length 2574 cycles
   tdo_en checked at 908 falling TCK edges in 16 of 16 TAP states
   BENCH PASS
   check_antenna_strict: PASS, no gate over the ratio of 200 without a diode

The scan shift ran through all 11 chains (``make scan-sim``), the BIST
and TAP benches on the netlist (``make netlist-sim``, bist and tap both
BENCH PASS), and the strict antenna check on the top's GDS took 31
minutes. The partition's strict antenna check on pfb_fill_2's GDS passed
as well.

7 Sign-off
==========

``signoff run signoff/bfn_top_fill.toml -j 4 --record`` took 76 minutes,
after a first run of it was killed by the kernel for memory 21 minutes in
(beside the partition's sign-off, the density check, the strict antenna
check and flat timing). It wrote the level's 14 figures to
runs/signoff.csv and ended as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 511 s
   PASS  slack        60 of 60 items passed, 3200 s
   FAIL  drc          3 of 4 items passed, 3579 s
           fail rule/metal1_pin_Offgrid: 7168 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2777.92, 2579.72) in bfn_top, ...
   ERROR lvs          12 of 13 items passed, 3982 s
           error inside/bfn_pfb: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  ir           2 of 2 items passed, 4354 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail bfn_pfb: build/signoff/bfn_pfb_fill/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL bfn_top_fill (not signed off): 28 passed; failed: drc, lvs; open: levels; not applicable: rebuilt, faults, record

Both failures follow from the partition's open TM2.c. Sign-off takes a
partition's GDS as clean only from a passing run of that partition; in
release 1.1 its drc and lvs noted ``bfn_pfb (passed in .../bfn_pfb/
report.json)`` and left the partitions as black boxes. Here drc checks
the partitions inside, where it does not treat the kit's SRAMs as black
boxes: all 7,168 markers lie inside the 12 SRAMs of the four partitions
(6,144 in the 256x48 and 1,024 in the 256x16 macros), on Metal1 pin
shapes of the kit's SRAM layout that are off the 5 nm grid and stand in
release 1.1's GDS as well. lvs found no open and no short at the top and
passed every macro's edge, but cannot compare inside the partitions. Both
items and the partition's TM2.c are in signoff/pending; this run started
before they were listed.

A second run on the same layout with the items listed (``-j 5``, without
``--record``) gave ``OPEN lvs 12 of 13 items passed`` with the pending
reason, so the list covers lvs. Its drc ended in ``ERROR ... klayout
exited with -9``: the kernel killed a tile of the deck at 19.4 GB for
memory, beside two other KLayout processes and the tool's own 12 GB, with
nothing else running. The run was stopped there, so whether the list
covers drc is not shown. ``make signoff`` runs this level at ``-j 4``, as
in the first run, whose drc finished, and starts the top's two other
KLayout decks only after it.

8 Before and after
==================

The level against its start is given in the following table. Densities
are over the die less the keep-out (fill_measure_1 for release 1.1, the
density check for the fill level). IR drop is sign-off's at peak and
``make grid-report``'s at 1.25 times peak for both levels together;
current density is ``make em-top`` at 1.25 times the solved currents.

=========================  =================  ====================================
Figure                     bfn_top_eco (1.1)  bfn_top_fill (top_fill_2)
=========================  =================  ====================================
Activ                      27.78%             43.86%
GatPoly                    18.20%             27.87%
Metal1                     22.24%             44.27%
Metal2                      7.44%             44.23%
Metal3                     10.61%             44.08%
Metal4                      5.85%             47.76%
Metal5                     12.67%             50.13%
TopMetal1                  31.95%             48.30%
TopMetal2                  78.79%             53.44%
Cells added                                   351 (350 spares and ties, 1 repair)
Cells resized, moved                          12, 3 (the repair's)
Cells removed                                 0
Nets rerouted                                 142 (70 tie nets, 28 repair nets)
Setup, func slow           +0.219 ns          +0.226 ns, +0.200 ns with fill
Hold, func fast            +0.096 ns          +0.096 ns with and without fill
IR drop at peak (VDD)      0.693%             0.858% (top), bar 1.2%
IR drop at 1.25 x peak     0.915% (VDD)       1.129% (VDD), 1.048% (VSS), bar 2%
Current density, worst     48.6% of bar       53.9% of bar (VSS source at (45.00, 1845.48))
DRC                        pass               partitions' SRAMs only (section 7)
=========================  =================  ====================================

The narrowed TopMetal2 straps raised the top's drop from 0.693% to
0.858% at peak, and the drop of both levels at 1.25 times peak from
0.915% to 1.129%, within the 2% of the specification. The goals of the
level's configuration held: 351 cells added (at most 400), 12 resized
(20), 3 moved (3), none removed, 142 nets rerouted (360).

9 Other checks and not run
==========================

The clock slew of the level's registers was at most 0.092 ns (slow, 0 of
3,412 clock pins over 0.150 ns), the views check passed, and the pin
access run left 0 of 298 pins without access. The clock arrival check
passed (slow clk mean 3.841 ns, partition pins -0.608 to -0.459 ns). The
view-arcs check fails at both fill levels, because their slow and typical
views are written from the extraction with fill and the check holds them
to sign-off's slack without fill (signoff/pending). A picture of Metal3
with its fill in an 80 x 48 um window of the top's logic is
runs/top_fill_metal3.png (blue: wires, grey: fill), made by
scripts/fill_picture.py from the level's final GDS.

``make handoff`` collected the fill levels' views from these runs:

.. code-block:: text

   handoff: PASS, 27 files in build/handoff (MANIFEST.tsv), commit fe6997157a23

The manifest names the levels and their verdicts (``bfn_pfb_fill OPEN,
bfn_top_fill FAIL; release 1.2``), the GDS with fill, the views, the
netlists with the spares, the SDC by mode, and SPEF per corner from the
fill timing check's extraction with the fill tied to VSS. Its commit is
stale: the hand-off reads the commit that ``make signoff`` writes at its
start, and the development build was last made by make_signoff_8's run of
fe69971. Only a hand-off after ``make signoff`` names the right commit.

Not run in this record: ``make signoff`` from a clean clone, which builds
all five levels at fixed thread counts (this level was built at 6 and 8
threads in the development build), the four-state and SRAM probe runs (on
the RTL, which the fill levels leave as it is), and a whole sign-off run
with the pending items listed (section 7).
