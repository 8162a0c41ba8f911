.. ===========================================================================
   mutants.rst : surviving mutants of the bench
   ===========================================================================

###################################
Surviving mutants
###################################

1 Runs
======

The mutants were read from the whole runs top_signoff_1 and pfb_signoff_3
and again after the bench change of this record, with ``signoff run ...
--only lock,design,bench,mutants``. The following table gives the caught
share against the bar of each level.

=========  ===============  ===================  ===================
Level      Set              Before               After
=========  ===============  ===================  ===================
bfn_top    all              26 of 30 (86.7 %)    26 of 30 (86.7 %)
bfn_top    control          16 of 20 (80 %)      17 of 20 (85 %)
bfn_pfb    all              26 of 30 (86.7 %)    26 of 30 (86.7 %)
bfn_pfb    control          17 of 20 (85 %)      17 of 20 (85 %)
=========  ===============  ===================  ===================

2 Killed
========

Top control mutant 105 kept ``u_pfb2``'s coefficient March engine from
returning to its first element. No run had two complete BIST runs without
a reset between them, so the engine's state after a run was never used.
The bist run now ends with a second full run after the table reload and
reads MBIST_STATUS, which must be 0005 (interface specification, sections
6.5 and 7). With the mutant applied to a copy of the RTL the run reads
040d.

3 Not observable at the pins
============================

Many outputs are muted by the specification (section 5.3 and interface
specification, section 3.3): every output frame that depends on data
written before lock, during or shortly after a BIST run, or without both
tables valid. The remaining survivors are listed in the following table
with the reason each one cannot be seen at the pins. The numbers are those
of the runs named above.

=====  =======  ==============================================  ==========================================================
No.    Level    Mutant                                          Reason
=====  =======  ==============================================  ==========================================================
2      top      ``u_pfb0.u_coefu.write_pending`` never clears    stores the last coefficient again at the same address, in
                                                                a page that every packet rewrites before it is active
4      top      ``u_syn.u_sdl`` MEN not gated by stop            extra reads in the idle cycles beside a BIST_EN change,
                                                                outside the March compare, feeding only muted results
10     top      BIST engines start two cycles early              the run ends two cycles sooner, and the run length is
                                                                given only approximately (interface specification, 7)
17     top      bit 12 of ``u_sfft.beam0_in`` toggles            the register is read only on even cycles after a load,
                                                                where the value is right, or while outputs are muted
90     top      ``u_adl_march.stop_q`` never set                 as 4
92     top      ``u_adl_march`` done high early                  the partition's done is the AND of three engines that
                                                                run in step
110    top      ``u_adl_march`` goes straight to LEAVE           leaves one SRAM untested; status is unchanged with a
                                                                fault-free macro, and inject reaches only ``u_twid``
11     pfb      ``u_syn.u_sdl`` A_REN also high on writes        the MAC never accumulates the data of a write cycle
13     pfb      ``read_pipe`` not reset                          empties within two cycles of reset while ``fail_q`` is
                                                                held, and ``rst_n`` lasts 16 cycles
20     pfb      ``acc_group_q`` not reset                        read only while ``acc_active``, whose start loads it
26     pfb      ``pass_start`` also one cycle early              the extra start changes no state before the real one
92     pfb      ``drain_last`` set during the March              element 5 always clears it before it is read
97     pfb      ``frame_q`` ignores an unaligned sync            one frame behind everywhere alike, used only modulo 16
105    pfb      ``u_coef`` engine keeps ``drain_last``           one cycle shorter drain on a second run, hidden by the
                                                                AND of the engines' done
=====  =======  ==============================================  ==========================================================

These judgments come from reading the RTL against the specification. They
were not proved formally.
