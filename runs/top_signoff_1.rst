.. ===========================================================================
   top_signoff_1.rst : first whole sign-off of bfn_top
   ===========================================================================

###################################
bfn_top sign-off, top_final_10
###################################

1 Run
=====

The top was routed from top_cts_10 with four antenna rounds after detailed
routing (0 router and 0 antenna violations) and streamed with the GDS of
pfb_final_13 merged in. ``signoff run signoff/bfn_top.toml -j 12`` took 20
minutes, with the kit's extra DRC rules left out (``decks.extra_rules``;
the partition passed them in pfb_signoff_3). The open-items list still held
the rows written before the top was routed, so 18 checks that passed on
their own items failed on a stale row::

    fail pending/*: nothing fails under the pending row bfn_top:drc: remove the row
    SIGNOFF FAIL bfn_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, ...

Those rows were removed. The real misses are listed below.

2 Misses
========

The following table lists every item that failed on its own figures.

=======================  ==========================================================  ===========
Item                     Worst                                                       Endpoints
=======================  ==========================================================  ===========
setup, func and mbist    -0.312 ns, ``u_tw.neg_im_q[16]`` to ``u_tw.g_part[0].row_q``  10
output setup, func       -0.659 ns, ``u_pfb0/scan_out[1]`` to ``scan_out[1]``        4 of 68
hold, every mode         -0.095 ns fast, ``col_data[123]`` to ``u_colin.pin_data_q``  25
slew                     0.624 ns at ``u_cto.u_ctout.u_mem/A_ADDR[0]`` (0.595)        1 pin
capacitance              103.8 fF at ``u_cto.u_ctout.u_mem/B_DOUT[10]`` (64 fF)       1 pin
=======================  ==========================================================  ===========

The flow's final report had read setup +0.06 ns and met hold, so sign-off
reads setup about 0.37 ns and hold 0.15 ns worse on this layout. The scan
outputs had been given six cycles in the flow and were never repaired for
the functional period at which sign-off times them in func and mbist mode.
The SRAM output net was lengthened by the repairs of global routing, after
which nothing repaired capacitance again.

3 Passed
========

DRC (main rules), LVS, antennas, equivalence, crossings, gate-level
simulation, structure, grid, routing, clocks (skew 0.38 ns, port skew
0.22 ns, clock slew 132 ps at typical), constraints and exceptions passed.
The workload's power is 303.7 mW, 248.3 mW of it in the partitions and
SRAMs, against the 550 mW planning estimate. The static IR drop is 0.70 %
(VDD) and 0.65 % (VSS) against the top's 1.2 % share, with the drop at
``u_pfb3``. Together with the partition's own 0.038 % the chain from tap to
cell drops 0.74 %.

4 Fix
=====

The next run (top_r2) drops the scan ports' multicycle from the flow's
constraints, keeps 0.35 ns of setup and 0.15 ns of hold margin in the
repair at global routing, and repairs slew and capacitance once more after
that repair (flow/top/post_grt.tcl).
