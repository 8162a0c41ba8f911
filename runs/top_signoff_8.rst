.. ===========================================================================
   top_signoff_8.rst : whole sign-off of bfn_top on top_eco_9
   ===========================================================================

###################################
bfn_top sign-off, top_eco_9
###################################

1 Run
=====

The top was routed from top_cts_12 (top_final_12), repaired on its own
extraction by the ECO stage, and its SRAM inputs were checked and
buffered on the final report's extraction by eco_slew.tcl (top_eco_9).
``signoff run signoff/bfn_top.toml -j 6 --record`` took 25 minutes, with
the kit's extra DRC rules left out (``decks.extra_rules``; the partition
passed them in pfb_signoff_3). It wrote runs/signoff.csv.

The command's summary lines were::

    PASS  electrical   28 of 28 items passed, 245 s
    PASS  slack        60 of 60 items passed, 246 s
    PASS  clocks       33 of 33 items passed, 465 s
    PASS  routing      6 of 6 items passed, 576 s
    PASS  ir           2 of 2 items passed, 983 s
    PASS  lvs          12 of 12 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1402 s
    SIGNOFF PASS bfn_top: 30 passed; not applicable: frozen, rebuilt, faults, record

2 Figures
=========

The following table gives the main figures of the run against those of
the two runs before it.

=====================  ==================  ==================  ==================
Figure                 top_signoff_6       top_signoff_7       top_signoff_8
=====================  ==================  ==================  ==================
Layout                 top_eco_7           top_eco_8           top_eco_9
Setup, slow            +0.363 ns           +0.363 ns           +0.369 ns
Hold, every corner     +0.075 ns           +0.075 ns           +0.080 ns
SRAM input slew        0.700 ns (0.595)    passes              passes
Clock pin slew, typ    138.5 ps            passes              138.4 ps
Routing, DRC           pass                9,841 misses        pass
IR drop                0.70 %              passes              0.70 %
Power, workload        303.4 mW            303.35 mW           303.35 mW
Verdict                FAIL                FAIL                PASS
=====================  ==================  ==================  ==================

In top_signoff_7 the minimum area misses (8,166 on Metal2, 1,240 on
Metal3, 434 on Metal4) and one Metal2 spacing came from the ECO's own
extraction, which removes the router's patch wires before the database
was written. runs/top_eco.rst gives the cause and the fix.

3 Not checked
=============

The command's notes name what it leaves out at this level. The kit's
extra DRC rules and density were not run on the top. Sign-off reads no
antenna values for the inputs of ``bfn_pfb``, whose abstract has none, so
those nets rely on the diodes that the flow places beside each partition
input and gate driven by a partition. The partitions are timed through
their Liberty views, not flat (flat timing is an own check). The
equivalence check compares with ``scan_en`` at 0, and ``scan_out[8]`` to
``scan_out[10]`` are not compared.
