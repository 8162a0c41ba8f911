.. ===========================================================================
   top_mends_4.rst : the core's handshake under rst_n, and the top laid out
   from it
   ===========================================================================

#################################################################
Run top_mends_4: the core's handshake under rst_n, top laid out
#################################################################

1 Fault and mend
================

After the mends of run top_mends_1, the status holding register could
still change while the TAP's acknowledge synchronizer was high (run
record top_mends_1, section 4). ``rst_n`` cleared the core's acknowledge
and its handshake. A request answered just before the reset was still
high when the core left reset, so the core refused it and copied the
status again, about (L + 5) ``clk`` cycles after the fall for a reset of
L cycles. The TAP's synchronizer still held the acknowledge from before
the reset and took its snapshot at the second TCK edge after the fall.
The two meet whenever that copy falls between one and two TCK periods
after the fall, so for any reset length there is a TCK rate below
10 MHz at which they meet.

eco/handshake_rtl.patch mends ``bfn_mbist`` on the copy, after
eco/crossing_rtl.patch:

- the request synchronizer ``u_req_sync`` has no reset, so the core
  follows the request while it is held in reset;
- the handshake state and the acknowledge have no reset. With the
  request low they go idle from any state, which also sets them at
  power-up while the TAP's reset holds the request low. So ``rst_n``
  never lowers an acknowledge that the TAP may still see, a request
  answered before the reset keeps its snapshot, and the acknowledge falls
  only once the core has seen the request fall;
- the status is copied in one state, and one cycle later the acknowledge
  flop alone decides from ``sync_filled_q`` whether the copy was made
  outside ``rst_n``. A copy that a reset may have met, even one whose
  assertion tore it, is never answered: the handshake goes idle with the
  acknowledge low, and the request is refused after the reset with
  ``aborted`` set, as the interface specification, section 6.3, gives
  for a request not answered before the reset;
- ``aborted_q`` keeps its reset and is set when a request is taken or
  refused, as before.

The crossing table's reason for ``u_mbist.hold`` in
signoff/bfn_top.shared.toml now names the acknowledge's fall, and the
interface specification, section 6.3 and the table of section 8, states
that ``rst_n`` does not lower an acknowledge.

2 Test
======

eco/crossing_tb.patch extends the crossing bench: TCK runs at 100, 200,
300 and 400 ns in turn (10, 5, 3.3 and 2.5 MHz), and at each period both
resets are swept at their minimum length and a longer one (``trst_n`` 2
and 5 TCK cycles, ``rst_n`` 16 and 40 ``clk`` cycles), from 20 ns before
the request edge to 5.6 TCK periods after it, for run, run with inject
and both kinds of status request. The step is a quarter, three quarters
or one and a quarter ``clk`` periods, so that successive points meet the
``clk`` edges in four phases. That gives 17,536 points. The report gives
each assertion's counts for each period, reset and length.

The bench was run with Verilator (``scripts/crossing_sim.sh``) on the
patched copy before the mend and with it, at commit 1438dd3:

=========================================  ============  =========================
Holding register under ``rst_n``            before        with the mend
=========================================  ============  =========================
TCK 100 ns, 16 / 40 cycles                  97 / 0        0 / 0
TCK 200 ns, 16 / 40 cycles                  197 / 53      0 / 0
TCK 300 ns, 16 / 40 cycles                  344 / 202     0 / 0
TCK 400 ns, 16 / 40 cycles                  294 / 220     0 / 0
All assertions, all points                  FAIL 1,407    PASS 0 in 17,536 points
=========================================  ============  =========================

.. code-block:: text

   before the mend:
   ERROR hold while TAP sees ack: hold went to 00000010 with the TAP synchronizer at 10 at 37354897.214 ns; TCK 200 ns, rst_n of 289.320 ns fell 326.899 ns earlier, 202.415 ns after the request edge (TAP first stage), run request
   FAIL 1407 crossing violations, 0 points not idle again
   with the mend:
   PASS 0 crossing violations in 17536 points

``req_run`` and ``req_inject`` held in every point of both runs. The
sweep takes about 5 minutes, so ``crossing-sim`` now runs in CI. On the
mended copy the sign-off's bench (17 of 17), coverage and mutants (27 of
30, control 17 of 20; survivors 2, 4, 17, 90, 91 and 93) passed,
as did the four-state run (0 unknown values in 130,994 samples) and the
SRAM probe runs. A first form of the mend, which let a copy under way
finish and raise the acknowledge during the reset, also passed the sweep.
It was not kept, because a reset asserted at the copy's clock edge could
tear the copied status, which that form would then have answered; no
simulation shows such a tear, since none models the reset's arrival
within a flop's setup and hold window.

3 Layout of the top
===================

Every level was built again from committed files, since the build folder
was empty: the partition (``make build-pfb`` at 8 threads, 52 minutes)
and its fill level as in release 1.2, and the top from the mended copy
with the flow of run top_mends_3 (``rst_n`` bounded to the partition pins
at 5.1 ns in the flow's mode, hold margin 0.17 ns on the routed top):
``make build-top`` at 8 threads, 78 minutes, at commit 1438dd3. The
global route had no overflow (Metal3 at 20.3% of its resource), and its
repair left -0.274 ns at ``u_sfft.product1_q[28]``. Detailed routing
ended with 0 violations. The repair on the routed top found 9 setup
endpoints and 621 hold endpoints, inserted 606 hold buffers and routed
again to 0 violations. One gate stays within 10% of the antenna ratio by
the router's reading:

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0046] Found 621 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 606 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] Antenna gate hold17246/A left at 185.21 of 200 on Metal2.

The picture runs/top_mends_4_floorplan.png, drawn by
scripts/draw_floorplan.py from the filled top's final database, shows the
partitions, the top's SRAMs, the density of the top's cells, the signal
pins and the tap landings.

The worst register clock pin slew of the new top is 43 ps at the fast
corner over 3,387 register clock pins (``make clock-slew-top``).

Sign-off of ``bfn_pfb`` gave SIGNOFF PASS (30 checks) against its
recorded figures, and sign-off of ``bfn_top`` gave SIGNOFF PASS with 30
checks, lock among them, and wrote its figures to runs/signoff.csv
(``--record``):

======================  ===================  ===================
Figure                  top_mends_3          top_mends_4
======================  ===================  ===================
Setup slack, slow       +0.348 ns            +0.250 ns
Hold slack, fast        +0.031 ns            +0.107 ns
Cell area               480,947 um2          475,649 um2
Wire length             2,393,077 um         2,368,440 um
Power, workload         293.33 mW            293.31 mW
Static IR drop, peak    0.692 %              0.692 % (VDD), 0.646 % (VSS)
Clock pin slew, typ     60.9 ps              62.6 ps
Coverage                98.4 %, 97.3 %       98.2 %, 97.2 %
Mutants (all, control)  27 of 30, 17 of 20   27 of 30, 17 of 20
======================  ===================  ===================

4 Fill level
============

The fill level's steps ran unchanged on the new top (``make
build-top-fill-layout``, 39 minutes, and ``make views-top-fill
clock-slew-top-fill``). Its timing repair sized 7 cells up and added
none; its list of changed cells (``6_0_repair.txt`` in the fill level's
results) marks five of them as moved:

.. code-block:: text

   # before setup -0.3799 hold 0.0949
   # after setup -0.1153 hold 0.0949
   sized _16341_ sg13g2_inv_4 sg13g2_inv_8 moved
   sized _20830_ sg13g2_nor2_1 sg13g2_nor2_2 moved
   sized place14768 sg13g2_buf_8 sg13g2_buf_16 moved
   sized wire17408 sg13g2_buf_1 sg13g2_buf_2 moved
   sized wire17407 sg13g2_buf_1 sg13g2_buf_4 moved

These slacks are the repair's own reading with the fill's capacitance
scaled in, not sign-off's. The frozen check on the new fill level first
failed on the five moves (0.48 to 7.56 um) and on the name of
top_mends_2's moved cell, which matches nothing here. The frozen table
now names the five cells, and the goal of moved cells is 5; with that
table the frozen check passed 7 of 7 before the level's sign-off.

Sign-off of ``bfn_top_fill`` (``-j 4 --record``, 98 minutes from 18:33 to 20:11, with the
frozen table of commit 90566a2 in the working tree) gave SIGNOFF OPEN:
28 checks passed, lock, frozen 7 of 7 and goals 8 of 8 among them, and
its figures were written to runs/signoff.csv. It is open on the listed
drc rule metal1_pin_Offgrid (7,168 markers, all inside the partitions'
SRAMs) and lvs inside/bfn_pfb, and on levels, which reads the
partition's open run. Its figures: setup +0.179 ns, hold +0.107 ns, cell
area 479,874 um2, power 293.50 mW, static drop 0.857% (VDD) and 0.798%
(VSS). The goals read 350 cells added, 7 resized, 5 moved, 0 removed and
135 nets rerouted.

5 Own checks
============

The own checks ran on the fill levels in the same build folder, after or
beside the sign-offs:

==================  ====================================================================
Check               Result
==================  ====================================================================
four-state          PASS, 0 unknown values in 130,994 samples
sram-faults         PASS, bist and handshake runs with SRAM probes
taps-sim            PASS, TAPS 6, 7 and 8 give the model's beam words
crossing-sim        PASS, 0 violations in 17,536 points
crossing-sim on     FAIL, 7,966 violations, as it must (the copy without the mends)
the unmended copy
scan-sim            PASS, 11 chains, 36,453 scan flops, 4,273-cycle shift
netlist-sim         PASS, bist and tap on the filled top's netlist, 15 SRAMs, 989 s
column-path         PASS, 4 cycles from 208 pins to 192 register bits
tm2-top             PASS
channels-top        PASS, plain channels at most 40.0 um
fill-timing-pfb     PASS, margin over 1.10 times the fill
fill-timing-top     PASS, setup +0.174 ns and hold +0.084 ns with fill; setup first
                    fails at 1.07 times the fill's capacitance
em-pfb, em-top      PASS, 19.6% and 53.8% of the bar
grid-report         PASS, 1.128% (VDD) and 1.046% (VSS) at 1.25 times peak
clock-arrival       PASS, slow clk mean 3.780 ns, partition pins -0.588 to -0.424 ns
antenna-pfb         PASS, no gate over 200 without a diode
view-arcs           FAIL as listed: 4 of 8 port checks of the partition, 14 of 24 of
                    the top (typical, and slow at ``tms`` and ``tdi``, by up to 0.18 ns)
flat-timing         FAIL: 3 of 24 sessions, hold -0.011 ns at one endpoint under
                    Liberty 0.1.4 at the fast corner (listed)
handoff             PASS, 27 files, commit 1438dd3 and release 1.2.1 in the manifest
antenna-top         PASS, no gate over the ratio of 200 without a diode (started 20:35,
                    ended 21:26)
density-top         PASS, 50 markers, none judged failing; TopMetal2 53.44% over the die
                    less the keep-out (windows 52.09% to 54.57%)
==================  ====================================================================

Flat timing with fill now passes in shift mode under both Liberty
revisions: the flow's bound on ``rst_n`` to the partitions holds (worst
shift setup +0.389 ns under 0.1.3 and +0.356 ns under 0.1.4, against
-0.716 ns on top_mends_2). The one failing endpoint is a hold path from
the input ``scan_in[4]`` to the scan input of a flop in ``u_pfb2``:

.. code-block:: text

   top 0.1.3: worst setup 0.179 ns, worst hold 0.054 ns
   top 0.1.4: worst setup 0.040 ns, worst hold -0.011 ns
   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: u_pfb2/u_sfft.u_fft/g_bank[0].entries[229]$_DFF_P_
   FAIL flat timing with fill: 3 of 24 sessions failed, worst setup 0.040 ns, worst hold -0.011 ns

6 Not run
=========

No whole ``make signoff`` from a clean clone was made, so the final DEFs
were not compared with a second build.
