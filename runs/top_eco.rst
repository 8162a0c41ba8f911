.. ===========================================================================
   top_eco.rst : timing repair on the routed bfn_top
   ===========================================================================

###################################
ECO stage of bfn_top
###################################

1 Cause
=======

On the routed top, sign-off read setup about 0.37 ns and hold about
0.15 ns worse than the flow's own final report (top_signoff_1: flow
+0.06 ns, sign-off -0.312 ns at the twiddle rows). Larger margins at
global routing (top_r2: 0.35 ns setup, 0.15 ns hold) still ended at
-0.18 ns in the flow after detailed routing and -0.550 ns at sign-off
(top_signoff_2), on the same path from the twiddle multiply to the rows of
``u_tw.g_part[0]``, which crosses the hub through three wire buffers.

2 Stage
=======

flow/top/eco.tcl (``make eco-top``) reads the final database with the
flow's own extraction for both corners, removes the fillers, repairs slew
and capacitance, setup with ECO_SETUP_MARGIN and hold with ECO_HOLD_MARGIN,
legalizes, routes every signal net again (about five minutes at this
size), repairs antennas and places the fillers. The stock steps then write
the final report and the GDS again.

3 Runs
======

The following table gives the slack of each run, from the flow's own
extraction and from sign-off.

==========  =======================  ============  ============  ======================================
Run         Database, margin         Flow setup    Sign-off      Sign-off misses
==========  =======================  ============  ============  ======================================
top_eco_3   top_final_11, 0.3 ns     +0.33 ns      -0.075 ns     1 setup endpoint; two SRAM BIST
                                                                 enables at 1.07 ns slew
top_eco_4   top_final_12, 0.5 ns     +0.53 ns      +0.322 ns     one SRAM BIST address at 2.16 ns slew
                                                                 (hold +0.067 ns)
top_eco_5   top_final_12, 0.5 ns     +0.53 ns      stopped       same slew, 1.94 ns in the flow report
top_eco_6   top_final_12, 0.5 ns     +0.58 ns      +0.366 ns     clock pin slew 155.8 ps against 150 ps
                                                                 at 3 registers (hold +0.058 ns)
top_eco_7   top_final_12, 0.5 ns     +0.41 ns      +0.363 ns     two SRAM BIST address pins at 0.700 ns
                                                                 slew against 0.595 ns (hold +0.075 ns)
top_eco_8   top_final_12, 0.5 ns     +0.41 ns      +0.363 ns     minimum area at 9,840 places, one
                                                                 Metal2 spacing (patch wires dropped)
top_eco_9   top_final_12, 0.5 ns     +0.42 ns      +0.369 ns     none: SIGNOFF PASS (top_signoff_8,
                                                                 hold +0.080 ns)
==========  =======================  ============  ============  ======================================

The run on top_eco_3 was judged by sign-off's slack, electrical and clocks
checks only. Its hold read +0.063 ns, and clocks still failed on the leaf
clock slew of top_signoff_2.

In top_eco_4 the setup repair removed a buffer after the first slew
repair, so the stage repairs slew again after setup. In top_eco_5 that did
not help: legalizing had moved a wire buffer ``sg13g2_buf_1`` 250 um away
from the two BIST address pins that it drives, after the repairs. The
stage now repairs slew once more on the placement's estimate after
legalizing, and sizes up the drivers of pins still over their limit, before
it routes again (top_eco_6). That run passed every check of sign-off but
the clock pin slew at typical: three registers of the spine hang on a leaf
buffer 700 to 940 um away. The stage now gives the registers of a leaf net
that lie farther than 400 um from its driver a buffer of their own before
the repairs (top_eco_7). That run met the clock pin slew (138.5 ps, 9 leaf
nets buffered) but left two BIST address pins of the output corner-turn
SRAM at 0.700 ns of slew: the repairs met the limit on the placement
estimate, and the routed net came out longer.

4 SRAM input slew on the routed extraction
==========================================

The net of ``A_BIST_ADDR[0]`` and ``B_BIST_ADDR[0]`` of
``u_cto.u_ctout.u_mem`` is driven by a ``sg13g2_buf_4`` that stands beyond
the SRAM's upper edge, while the pins lie on its lower edge. The router
took the net round the macro, and its extraction holds 243 fF and 903 ohm
against about 540 um of direct distance. The flow's extraction gave
0.631 ns at the slow corner, and sign-off, which adds 12 % capacitance
there, read 0.700 ns.

flow/top/eco_slew.tcl now follows the final report of the ECO. It reads
the report's SPEF, and every SRAM input over 0.476 ns (80 % of the limit)
gets a ``sg13g2_buf_8`` 5 um outside the SRAM edge beside its pins, with
the driver sized up to ``sg13g2_buf_16``. Only those nets are routed again,
the final report extracts the top once more, and the stage repeats until
it finds no pin over the bar, at most three times. The first version made
the extraction inside the ECO's session (top_eco_8). extract_parasitics
removes the router's patch wires, and the database written after it broke
the minimum area rules at 9,840 places in top_signoff_7. The stage
therefore never extracts in the session that writes the database.

The following lines come from the stage's log on top_final_12 (top_eco_9)::

    [INFO FLW-0978] Routed slew 0.631 ns at u_cto.u_ctout.u_mem/A_BIST_ADDR[0]
    [INFO FLW-0978] Routed slew 0.532 ns at u_cto.u_ctout.u_mem/A_BIST_ADDR[5]
    [INFO FLW-0975] 4 cells placed or sized, 6 nets routed again.
    [INFO FLW-0977] No SRAM input over 0.476 ns of slew on the routed extraction.

top_signoff_8 on top_eco_9 passes all 30 checks. Only SRAM inputs are
checked in this way. Standard-cell inputs are held to 1 ns by the flow's
SDC, against 2.5 ns in the Liberty, and clock pins are left to the leaf
buffering above.

5 Register clock pins of a clean rebuild
========================================

``make signoff`` from a clean checkout (make_signoff_1) built a top whose
placement and tree differ from top_final_12, since the partition's
rebuild differs too (setup +0.221 ns against +0.269 ns). Its sign-off run
passed every check but clocks: 11 register clock pins read up to
209.9 ps at the typical corner against 150 ps, the worst at
``u_sched.g_down[0].spine_tag_q[1]``, where the flow's extraction read
0.233 ns at the slow corner.

eco_slew.tcl now also reads the slew at every register clock pin. The
registers of a leaf net over ECO_CLOCK_SLEW (0.16 ns at the slow corner,
about 150 ps at typical) get a ``sg13g2_buf_16`` of their own at their
middle. On the rebuild's routed top it buffered 13 registers on 4 leaf
nets, and a second round found none (top_eco_ck). A sign-off run limited
to clocks, slack, electrical and routing then passed on it, which is no
sign-off.

===============  ==============  ==============
Figure           make_signoff_1  top_ck_timing
===============  ==============  ==============
Clock pin slew   209.9 ps        121.9 ps
Setup, slow      +0.313 ns       +0.324 ns
Hold             +0.069 ns       +0.069 ns
===============  ==============  ==============

On top_eco_9 the stage finds no register clock pin over the bar (the
worst reads 0.156 ns), so the stage-by-stage layout is unchanged. A whole
``make signoff`` with the register clock check has not been run.


6 Antenna rounds of the ECO
===========================

The ECO on the clustered tree of top_cts_15 (top_eco_10) stopped after
its four antenna rounds with one net left. Each round put a diode beside
the gate and the router took the same Metal2 run again::

    Net: ctout_rdata\[7\]
      Pin:   u_mbist.u_bist_ctout.state\[4\]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
        Layer: Metal2
          Cumulative area ratio:  333.01
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The last two rounds now hop the wire up a layer (repair_antennas
-jumper_only), and a failure writes the verbose report
6_0_eco_antennas.log. Run again (top_eco_11), the ECO ended with no
antenna violation after the diode rounds, so the jumper rounds were not
needed there and are untried on a real case. Its final report in the func
mode read setup +0.023 ns and hold +0.069 ns. That run mixed the Liberty
revisions (stages up to routing on 0.1.3, the ECO on 0.1.4), so its
figures only show that the stage runs.
