.. ===========================================================================
   top_views_1.rst : corrected views and the top closed on them
   ===========================================================================

###################################
top_views_1
###################################

1 Run
=====

The partition and the top were rebuilt in one work area at 8 threads, with
the changes of commits 5c6cda4 to 1eff34e in the working tree: both
levels' Liberty views from the extraction scaled per corner as sign-off
reads it, the top's views mode and its own abstract, and the later fixes
of sections 3 and 4. The partition's layout did not change. Its sign-off
on the rebuilt partition gave SIGNOFF PASS with 30 checks, lock and record
(15 of 15) among them, and the size check passed against the corrected
ceiling of 71,000 cells. The partition's views now read the scaled
extraction::

    [INFO FLW-0956] Parasitics of 6_final with capacitance x 1.12 at corner slow.

The top was built on these views, from synthesis to its ECO stage.

2 Global routing of the top
===========================

The first top build stopped in global routing, in the parasitic update
after the hold repair, and a second attempt stopped at the same place::

    [ERROR DRT-9419] Inst _16609_ not found in insts_set_
    [WARNING EST-0165] Exception during parasitic update: DRT-9419.
    Error: global_route.tcl, 121 DRT-9419

``_16609_`` is an ``sg13g2_inv_1`` of the hub. The stock global routing
step runs the detailed router's pin access before it routes, and the
incremental update of that pin access after the repairs did not find the
inverter. The changed partition views changed the repairs enough to reach
this. flow/top/pre_route.tcl now leaves pin access to detailed routing,
so global routing takes its pin positions from the cells' shapes. Global
routing then passed (2,889,835 um of wire), and detailed routing, the
final stage and the ECO stage ran through.

3 Antenna
=========

The top's sign-off on that build passed every check but antenna::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: u_ofifo.g_lane[0].u_fifo.mem_q[1][21] on Metal2
        at u_cto.u_ctout.b_rdata[25]$_DFF_P_/SCD (ratio 200.49, at most 200.00)

The flow's antenna margin had given the scan input a diode and found no
larger drive for its ``sg13g2_sdfrbpq_2``, and the route after the diode
left it at 200.49 by the router's own reading. flow/common/antenna_margin.tcl
now moves a gate that is still over the limit after both rounds behind an
``sg13g2_buf_8`` beside it, whose input has about three times the gate
area of the flop's scan input. A repeat of the top's final and ECO stages
from the same routed database gave::

    [INFO FLW-0999] Antenna gate u_cto.u_ctout.b_rdata\[25\]$_DFF_P_/SCD moved behind antenna_buffer_1.
    [INFO FLW-0998] Antenna gate u_sched.wr_word_q\[20\]$_DFF_P_/SCD left at 183.36 of 200 on Metal2.

Sign-off's antenna check on the repeated layout passed (``signoff run
signoff/bfn_top.toml --only antenna``)::

    PASS  antenna      1 of 1 items passed, 58 s

The whole sign-off of the repeat then failed parasitics, because the
buffer's output net had no route::

    FAIL  parasitics   0 of 3 items passed, 452 s
        fail slow_1p08V_125C: 1 of 28935 loaded nets have no or partial parasitics
        (unrouted or open?): antenna_buffer_net_1

The incremental global route takes up only nets that are created after
its start, and the third round had made the buffer's net before it. The
round now starts the incremental route first (commit f69e277). The repeat
was stopped there, and the fixed round was next run in make_signoff_5.

4 Figures
=========

The top's sign-off figures on the build of section 2 are compared with
those of make_signoff_4 in the following table. The layout of that build
still had the antenna of section 3.

==========================  ===============  ==============
Figure                      make_signoff_4   top_views_1
==========================  ===============  ==============
Setup slack                 +0.195 ns        +0.219 ns
Hold slack                  +0.056 ns        +0.096 ns
Power                       293.32 mW        293.79 mW
IR drop, VDD                0.693%           0.693%
Clock pin slew, typical     60.4 ps          59.0 ps
Logic cells                 18,093           18,112
==========================  ===============  ==============

5 Views and their checks
========================

The new views were written on this build and checked as follows.

- ``make views-top``: the abstract has 297 signal pins, 12 supply landings
  and 563 obstruction rectangles, and nothing in the keep-out. The
  landings of S1 to S3 and N1 are 20 x 20 um and those of W1 and W2 24 x
  24 um, except the west VDD landings, which the strap's end cuts to 22 x
  24 um. flow/top/check_views.py passed, and failed with 29 findings on the
  stock abstract and Liberty (USE CLOCK missing, 46 and 45 supply shapes
  for 6 landings each, pins under obstructions, shapes in the keep-out, no
  pg_pins).
- flow/top/pin_access.tcl placed the abstract in a scratch die and found an
  access point on all 297 signal pins. The stock abstract also gave 0
  pins without access there, because its obstructions end at the die edge
  where the pins lie, so a router enters from outside. The script was seen
  to fail (297 of 297 without access, DRT-0073) on a copy of the stock
  abstract whose obstructions reach 1 um past the edges.
- ``make view-arcs``: 8 port checks of the partition and 20 of the top
  passed against their sign-off runs. The stock views failed at every
  corner, by 0.21 ns at the typical corner on the partition, which is the
  delay of the ``sg13g2_buf_2`` that the stock step puts on the clock port.
  The stock views carry no derate and no uncertainty in their arcs, since
  write_timing_model leaves both out.

6 Fill margin
=============

``make fill-margin`` on the partition gave setup +0.084, +0.012, -0.048
and -0.196 ns with every net's capacitance raised by 0, 3, 5 and 10%,
and hold +0.050 to +0.052 ns. The figures at 0% are the final report's
(the flow's slow corner reads the kit's Liberty 0.1.4), which sits 0.08
ns below sign-off's +0.166 ns. The target was seen to fail when the top's
final database was missing.

7 Not checked
=============

No detailed look was taken at why the router's pin access lost the
inverter. The antenna repeat of section 3 was judged by the checks of
that section, and its sign-off was stopped after the parasitics failure.
