.. ===========================================================================
   pfb_signoff_3.rst : whole sign-off of bfn_pfb on pfb_final_13
   ===========================================================================

###################################
bfn_pfb sign-off, pfb_final_13
###################################

The partition was routed again from its clock tree database (pfb_cts_11)
with a 20 % slew margin in the repairs at global routing, after
pfb_signoff_2 read 0.652 ns at an SRAM address pin against its 0.595 ns
limit. Global routing repaired 12 slew misses with 31 buffers, detailed
routing ended with no violation, and the flow's final setup slack was
+0.33 ns. The whole run was made with ``signoff run signoff/bfn_pfb.toml
--record -j 4`` in 64 minutes, set by the DRC run, which started first::

    PASS  electrical   28 of 28 items passed, 1089 s
    PASS  slack        63 of 63 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 3854 s
    SIGNOFF PASS bfn_pfb: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The main figures are given in the following table, against pfb_signoff_2.

==========================  ==================  ==================
Figure                      pfb_signoff_2       pfb_signoff_3
==========================  ==================  ==================
Setup slack, slow           +0.265 ns           +0.269 ns
Hold slack                  +0.007 ns           +0.008 ns
Worst slew, SRAM pin        0.652 ns (over)     0.514 ns of 0.595
Worst fanout                8                   8 (diodes aside)
IR drop VDD / VSS           not read            0.038 % / 0.038 % of 0.4 %
Power, workload             57.8 mW             58.66 mW
DRC, LVS, antennas          clean               clean
Verdict                     FAIL                PASS
==========================  ==================  ==================

The run wrote its figures to runs/signoff.csv, so its record check is N/A
here and later runs are held to them. The project's current-density check
on this run's IR solution (``make em-pfb``) passed with the worst wire at
17.1 % of the bar (a Metal1 rail), and the sources' 54.31 mA agree with the
run's power. The flow's own final report counts eight antenna diodes on
one FFT net as fanout (16 against 8), which sign-off does not. Mutants
pass with seven survivors listed by the run.
