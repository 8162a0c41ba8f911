.. ===========================================================================
   top_mends_2.rst : the top laid out from its mended sources
   ===========================================================================

##############################################
Run top_mends_2: top from the mended sources
##############################################

1 Run
=====

The top was laid out once from the patched copy, which holds the TDO
enable of release 1.1 and the three mends of run record top_mends_1, with
``make build-top`` at 8 threads on commit 4a0d27d. Its fill level was
built on the result with ``make build-top-fill-layout views-top-fill
clock-slew-top-fill``. The machine had been replaced, so the partition
and its fill level were built first from the same commit with ``make
build-pfb build-pfb-fill``. Their RTL and scripts are those of release
1.2. The TDO enable ECO (eco/tdo_en.tcl) is no longer run, because the
synthesized top carries ``tdo_en``, and its level ``bfn_top_eco`` is no
longer built.

The top's synthesis drops the TAPS override on the partitions' instances,
because the partition's Liberty cell has no parameter (run record
top_mends_1, section 3). The pin ``tdo_en`` is placed by the pin placer
among the east-edge pins below the keep-out, six tracks above ``tdo``.

2 Layout of the top
===================

Detailed routing ended with 0 violations. The timing repair on the routed
top (flow/top/eco.tcl) found 5 setup endpoints and 61 hold endpoints at
the scaled extraction, resized 8 cells, inserted 53 hold buffers and
routed again to 0 violations:

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] Antenna gate hold17002/A left at 187.51 of 200 on Metal2.

Sign-off of ``bfn_top`` gave SIGNOFF PASS with 30 checks and lock, and
wrote its figures to runs/signoff.csv (``--record``). The figures are
compared with those of the release 1.1 top in the following table.

======================  ===================  ===================
Figure                  1.0.1 top (record)   mended top
======================  ===================  ===================
Synthesized cells       19,621               19,630
Setup slack, slow       +0.219 ns            +0.325 ns
Hold slack, fast        +0.096 ns            +0.033 ns
Wire length             2,375,670 um         2,390,209 um
Power, workload         293.79 mW            293.06 mW
Mutants (all, control)  27 of 30, 17 of 20   27 of 30, 17 of 20
======================  ===================  ===================

The mended top's static IR drop at peak is 0.692 % against its 1.2 %
share, and its worst register clock pin slew at the typical corner is
58.7 ps. Hold at the fast corner has less margin than on the 1.0.1 top,
and it is met in every mode.

3 Fill level
============

The fill level's steps ran unchanged on the new top. Its timing repair
resized one cell and added one hold buffer. Under its own stress
condition (the kit's Liberty 0.1.4, capacitance times 1.288 at the slow
corner) setup stays short, as it did on the release 1.2 top (-0.058 ns
after the repair there), because only cells are sized and the three
worst paths end at ``u_sfft.product2_q``:

.. code-block:: text

   [INFO FLW-1133] Before repair: setup -0.0916 ns (slow), hold -0.0004 ns (fast).
   [INFO FLW-1135] Repair: 1 cells added, 1 resized, 0 moved, 5 nets routed again.
   [INFO FLW-1137] After repair: setup -0.0916 ns (slow), hold 0.0444 ns (fast).

The resized cell ``_25037_`` (``sg13g2_nor2_1`` to ``sg13g2_nor2_2``) grew
into a neighbour, and the legalizer moved it by 7.68 um. The frozen table
of signoff/bfn_top_fill.toml names it in place of the three cells of the
release 1.2 top, and the goal for moved cells is 1. With that table the
frozen check passed 7 of 7 items on the filled top:

======================  ===========  ============
Figure                  release 1.2  mended top
======================  ===========  ============
Cells added             351          351
Cells resized           12           1
Cells moved             3            1
Cells removed           0            0
Nets rerouted           142          143
======================  ===========  ============

The filled top's views passed their check (298 signal pins against the
LEF), and its worst register clock pin slew is 91 ps slow, 59 ps typical
and 41 ps fast over 3,414 register clock pins, none over 150 ps.

The picture runs/top_tdo_pins_metal3.png shows Metal3 (blue) and its fill
(grey) in a window of 50 x 30 um at the east edge from (5,420, 1,150) um,
which holds ``tms``, ``tdo`` and ``tdo_en``. It was drawn by
scripts/fill_picture.py from the filled top's GDS.

4 Sign-off of the filled top
===========================

Sign-off of ``bfn_top_fill`` ran after the partition's fill level had
given SIGNOFF OPEN on TM2.c alone, as in release 1.2. It gave SIGNOFF OPEN
with 28 checks passed and its figures written to runs/signoff.csv
(``--record``). The open items are those listed in signoff/pending for
this level:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4735 s
           fail rule/metal1_pin_Offgrid: 7168 of '3.1 metal1_pin_Offgrid: ...' [open: sign-off checks the partitions inside, ...
   OPEN  lvs          12 of 13 items passed, 4904 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail bfn_pfb: build/signoff/bfn_pfb_fill/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN bfn_top_fill (not signed off): 28 passed; open: drc, lvs, levels; not applicable: rebuilt, faults, record

Setup slack is +0.201 ns and hold slack +0.056 ns in sign-off's analysis,
whose extraction leaves the fill out. Static IR drop at peak is 0.857 %
and power 293.26 mW.

5 Own checks on the filled top
==============================

The own checks that read the filled top's sign-off run were run after
it. Fill timing passed with setup +0.199 ns and hold +0.040 ns with the
fill (margin x1.10), current density passed at 53.8% of the bar, the
grid report gave 1.127% (VDD) and 1.046% (VSS) at 1.25 times peak for
both levels together, and clock arrival passed. View arcs failed as
listed (4 of 8 and 16 of 24 port checks, by up to 0.38 ns at the slow
TAP ports). Flat timing with fill failed, which is new:

.. code-block:: text

   FAIL top 0.1.3 slow shift: setup -0.676 ns tns -128.543 ns 426 failing, hold 0.169 ns tns 0.000 ns 0 failing
   FAIL top 0.1.4 slow shift: setup -0.716 ns tns -146.795 ns 437 failing, hold 0.144 ns tns 0.000 ns 0 failing
   FAIL top 0.1.4 fast func: setup 2.365 ns tns 0.000 ns 0 failing, hold -0.010 ns tns -0.014 ns 3 failing
   FAIL flat timing with fill: 5 of 24 sessions failed, worst setup -0.716 ns, worst hold -0.010 ns

In shift mode the reset synchronizers pass ``rst_n`` straight through,
and its path to registers inside the partitions is held to the 7.0 ns
limit for asynchronous inputs. The worst path reaches the partition pin
of ``u_pfb2`` at 5.345 ns through a chain of eleven buffers at the top
and a register's RESET_B at 7.414 ns, against a required time of
6.738 ns. The top's own sign-off, which times the partitions through
their Liberty views, passes. The release 1.2 top passed the same check
by +0.087 ns. Both failures stand in signoff/pending as ``flat-timing``.
A constraint on the top's side of this path, derived from the
partition's share of the limit, is the next work.

6 Not run
=========

The runs of this record are development runs in the working checkout,
not a whole ``make signoff`` from a clean clone. The top's density check
and strict antenna check, and ``make handoff``, were not run on the
mended top.
