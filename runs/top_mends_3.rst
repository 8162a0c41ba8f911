.. ===========================================================================
   top_mends_3.rst : the mended top with the reset bound and hold margin
   ===========================================================================

##########################################################
Run top_mends_3: reset bound to the partitions, hold margin
##########################################################

1 Run
=====

Flat timing with fill failed on the top of run top_mends_2 in two ways
(run record top_mends_2, section 5). In shift mode ``rst_n`` reached
registers inside the partitions up to 7.414 ns after the pin against the
7.0 ns bound for asynchronous inputs, and hold under the kit's Liberty
0.1.4 was -0.010 ns at three endpoints at the fast corner. This run lays
the top out again with two changes of its flow, on commit f88d5b3, with
the partition and its fill level of release 1.2 as they were built for
top_mends_2:

- flow/top/bfn_top.sdc: in the flow's mode only, ``rst_n`` is bounded to
  the four partitions' ``rst_n`` pins at 5.1 ns. Inside a partition
  ``rst_n`` takes up to 2.34 ns from its pin to the farthest register's
  recovery check at the slow corner (7.414 - 5.344 + 0.262 ns in
  top_mends_2's flat timing). The partition's view folds that path into a
  setup arc of 0.46 ns against its clock pin, which leaves out the
  partition's own clock insertion, while the 7.0 ns bound ignores clock
  latency. So the top's sign-off passed while flat timing failed. 5.1 ns
  less the view's arc brings ``rst_n`` to the pins by 4.64 ns, and
  4.64 + 2.34 ns is within 7.0 ns. Sign-off and flat timing keep the
  7.0 ns bound alone, since they do not read the flow's mode;
- flow/top/config.mk: the hold margin of the repair on the routed top
  (flow/top/eco.tcl) is 0.17 ns in place of 0.1 ns. Flat timing with fill
  under 0.1.4 read the input port path of ``col_data[178]`` 0.066 ns worse
  than sign-off of ``bfn_top`` did (-0.010 ns against +0.056 ns).

The rule of the Makefile that starts the detailed route now depends on
the tree's database: the first attempt of this run, in the same build
folder, started ``make route-top`` from the global route of top_mends_2,
because that rule made ``5_1_grt.odb`` only when it was missing. That
attempt's layout was the old placement with the new repair margin, so it
was stopped and removed, and the global route was run again on the new
tree. A clean build was never affected, since it has no global route to
reuse.

2 Layout of the top
===================

Synthesis, floorplan, placement and the tree ran from the new SDC
(``make build-top`` at 8 threads), then the global route and the rest
(``make route-top final-top eco-top views-top clock-slew-top``). The
global route had no overflow. Its setup reading was -0.46 ns at
``u_sfft.product2_q``, against -0.21 ns at the same stage of top_mends_2,
which reached +0.325 ns at sign-off. ``rst_n`` reached the
partition pins by the following times in shift mode at the slow corner,
read by OpenSTA with the sign-off SDC's shift mode:

==================  ===========  ===========
Partition pin       top_mends_2  top_mends_3
==================  ===========  ===========
``u_pfb0/rst_n``    4.90 ns      3.60 ns
``u_pfb1/rst_n``    4.14 ns      2.54 ns
``u_pfb2/rst_n``    4.90 ns      3.60 ns
``u_pfb3/rst_n``    4.61 ns      2.87 ns
==================  ===========  ===========

Both columns were read in the same way, from each run's routed database
and the flow's extraction at the slow corner, with the Liberty files that
the flow loads; flat timing of top_mends_2, whose netlist, extraction and
Liberty differ, gave 5.345 ns at ``u_pfb2``. At global routing of this
run the pins read 3.77 ns. The path keeps its route from the west pin to
the bypass gate at the hub and back to the partitions, but the repair
sized its buffers up: of the 11 buffers to ``u_pfb2`` there are now 9
``sg13g2_buf_8``, against 5 before. The picture runs/top_reset_path.png,
drawn by scripts/draw_reset_path.py from both routed databases, shows
the cells of both paths in order over the die.

Detailed routing ended with 0 violations. The repair on the routed top
found 5 setup endpoints and, at the new margin, 792 hold endpoints,
inserted 772 hold buffers (53 on top_mends_2) and routed again to 0
violations:

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0046] Found 792 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 772 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] Antenna gate u_sched.g_down\[0\].hub_data_q\[5\]$_DFF_P_/SCD left at 189.18 of 200 on Metal2.

Sign-off of ``bfn_top`` gave SIGNOFF PASS with 30 checks and lock, and
wrote its figures to runs/signoff.csv (``--record``):

======================  ===================  ===================
Figure                  top_mends_2          top_mends_3
======================  ===================  ===================
Setup slack, slow       +0.325 ns            +0.348 ns
Hold slack, fast        +0.033 ns            +0.031 ns
Cell area               469,832 um2          480,947 um2
Wire length             2,390,209 um         2,393,077 um
Power, workload         293.06 mW            293.33 mW
Static IR drop, peak    0.692 %              0.692 %
Clock pin slew, typ     58.7 ps              60.9 ps
Coverage                98.4 %, 97.3 %       98.4 %, 97.3 %
Mutants (all, control)  27 of 30, 17 of 20   27 of 30, 17 of 20
======================  ===================  ===================

Hold at sign-off rose to +0.13 ns and more everywhere but one endpoint,
the partition pin ``u_pfb2/dn_data[0]`` from ``u_sched.g_down[2].
spine_data_q[0]`` (+0.031 ns in all three modes), which the repair left
below its margin. ``col_data[178]``, the worst input of top_mends_2's
flat timing, reads +0.429 ns.

3 Fill level
============

The fill level's steps ran unchanged on the new top (``make
build-top-fill-layout views-top-fill clock-slew-top-fill``). Its timing
repair sized 13 cells up, moved none and added one hold buffer:

.. code-block:: text

   [INFO FLW-1133] Before repair: setup -0.1143 ns (slow), hold 0.0173 ns (fast).
   [INFO FLW-1135] Repair: 1 cells added, 13 resized, 0 moved, 33 nets routed again.
   [INFO FLW-1137] After repair: setup -0.0206 ns (slow), hold 0.0463 ns (fast).

The filled top's views passed their check (298 signal pins against the
LEF), and its worst register clock pin slew is 94 ps slow, 61 ps typical
and 42 ps fast over 3,416 register clock pins, none over 150 ps. The pins
of ``tdo``, ``tdo_en`` and ``tms`` did not move. The scan shift through
all 11 chains (36,452 scan flops, 4,273-cycle shift) and the BIST and TAP
runs of the filled top's netlist passed. The top's density check passed
(50 markers, none judged failing).

4 Sign-off of the fill level
============================

Sign-off of ``bfn_top_fill`` on this top was started with ``--record``
and stopped unfinished when the session ended, with its drc and lvs
still running. Before it stopped it had passed lock, design, size,
structure, equiv, crossings and routing, and failed frozen: the fill
level's timing repair had moved 7 of the 13 cells that it sized up
(its own count of moved cells leaves resized cells out), while the
frozen table still excepted one cell name of top_mends_2, which matches
nothing in this layout. The figures that the unfinished run wrote to
runs/signoff.csv were not kept. Flat timing, the fill timing check and
the other own checks were not run on this top.

5 What followed
===============

This layout is not shipped. The mend of the core's handshake under
``rst_n`` changes the top's RTL, so the top is laid out again from the
mended copy with both flow changes of this run (run record top_mends_4).
