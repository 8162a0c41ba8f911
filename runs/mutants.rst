.. ===========================================================================
   mutants.rst : surviving mutants of the bench
   ===========================================================================

###################################
Surviving mutants
###################################

1 Runs
======

The mutants were read from the whole runs top_signoff_8 and pfb_signoff_3,
and again after the bench changes of this record with ``signoff run
signoff/NAME.toml --only bench,mutants,coverage``, at 2 threads on the
current checkout. Both use the default draw, so the numbers agree. The
following table gives the caught share against the bar of each level.

=========  ===============  ===================  ===================
Level      Set              Before               After
=========  ===============  ===================  ===================
bfn_top    all              26 of 30 (86.7 %)    28 of 30 (93.3 %)
bfn_top    control          17 of 20 (85 %)      19 of 20 (95 %)
bfn_pfb    all              26 of 30 (86.7 %)    26 of 30 (86.7 %)
bfn_pfb    control          17 of 20 (85 %)      17 of 20 (85 %)
=========  ===============  ===================  ===================

The bench and coverage figures of the same runs are given in the following
table. The bench time is the sum of the 12 runs, without the build.

=========  ===============  ==========  ====================  ====================
Level      Bench, 12 runs   bist run    Lines                 Branches
=========  ===============  ==========  ====================  ====================
bfn_top    2.9 s            0.91 s      98.2 % (1106/1126)    95.9 % (537/560)
bfn_pfb    3.6 s            0.97 s      97.6 % (409/419)      97.0 % (223/230)
=========  ===============  ==========  ====================  ====================

The netlist simulation (``scripts/netlist_sim.py`` with the netlists and
threads of ``make netlist-sim``) takes 755 s at 2 threads on the final
netlists in ``build/top`` and ``build/pfb`` (build 401 s, bist 298 s, tap
52 s). Its bist run reports all 15 SRAM faults and the exact run length.

2 Killed
========

2.1 Second BIST run
-------------------

Top control mutant 105 keeps ``u_pfb2``'s coefficient March engine from
returning to its first element. It is caught since the bist run ended with
a second full run after the table reload, which must read MBIST_STATUS
0005 (interface specification, sections 6.5 and 7).

2.2 SRAM faults
---------------

Top control mutant 110 sends ``u_pfb2.u_bist.u_adl_march`` straight to its
leave state, so ``u_pfb2.u_adl`` is never tested. It survived because no
run had a faulty SRAM outside ``u_twid``. The bist run now ends with a
sweep of 16 BIST runs: one without a fault and then one for each of the 15
SRAMs. In each faulty run the bench holds one bit of the read data register
of that SRAM's kit model at 0 or 1, in turn, with the bit spread over the
width. The fault lives in the bench alone, and the design is unchanged.
MBIST_STATUS must then read exactly ``done``, ``fail`` and the fail bit of
the SRAM (``u_ctin``, ``u_ctout``, ``u_twid``) or of its partition. With
mutant 110 the run with the fault in ``u_pfb2.u_adl`` reads 0005 instead of
040d.

The check was also run twice on the RTL with a changed copy of the bench.
With the fault left out, every faulty run fails, 16 reads in all (for
example 0005 instead of 002d for ``u_ctin``). With a fault in ``u_ctin``
during the fault-free run, that run reads 002d instead of 0005.

2.3 Run length
--------------

Top mutant 10 starts the engines two cycles early, so the run ends two
cycles sooner. The interface specification (section 7.2) now gives the
run length exactly, 2,574 ``clk`` cycles from the edge at which the core
takes the run request. The bench places each status request of the sweep
so that the core takes it exactly 2,573 or 2,574 cycles after the run
request. It stretches one low phase of TCK for this, which puts the
request midway between two ``clk`` edges. The reads at 2,573 (the first
and last runs) must show ``busy`` and the previous result, and the reads
at 2,574 must show ``done`` and the new result. With mutant 10 the first
read gives 0005 instead of 0007.

On copies of the bench, a run length of 2,575 fails 2 reads and 2,573
fails 14. A copy of ``bfn_mbist`` with a drain of one cycle fails the same
2 reads as mutant 10.

2.4 Accesses next to a BIST_EN change
-------------------------------------

Top mutants 4 and 90 remove the stop gating of ``u_pfb2.u_syn.u_sdl`` and
``u_pfb3.u_ana.u_adl``, so the datapath reaches the SRAM in the cycles
next to a BIST_EN change. The wrappers assert the macro's rule in RTL, but
mutants are simulated without assertions. The bench now checks the rule at
the pins of every kit SRAM model, from the fourth ``clk`` edge of the run,
on RTL, netlists and mutants alike. Both mutants fail the handshake run
with "SRAM accessed next to a BIST_EN change". A copy of ``pfb_ana``
without the gating fails the bist run in the same way.

3 Run length not seen
=====================

The status register answers for the whole run, so the bench sees only the
edge at which the last engine finishes. The following are not seen at the
pins:

* The length of a single engine. The top's engines finish 5 cycles before
  the run ends, and a partition's done is the AND of three engines, so an
  engine that finishes early is hidden (partition mutant 105).
* A change in the depth of the request synchronizer. It delays the run
  request and the status request alike, so the distance between them stays
  the same.
* The edges at which BIST_EN rises and falls, apart from the check of 2.4.
* The run length in test mode and after a reset in mid-run. An aborted run
  is checked through MBIST_STATUS only.

4 Not observable at the pins
============================

Many outputs are muted by the specification (section 5.3 and interface
specification, section 3.3): every output frame that depends on data
written before lock, during or shortly after a BIST run, or without both
tables valid. Every survivor was looked at again for a test at the pins,
and none was found. The survivors are listed in the following table with
the reason each one cannot be seen at the pins. The numbers are those of
the runs of this record.

=====  =======  ==============================================  ==========================================================
No.    Level    Mutant                                          Reason
=====  =======  ==============================================  ==========================================================
2      top      ``u_pfb0.u_coefu.write_pending`` never clears    stores the last coefficient again, with its own address
                                                                and value, in a page that every packet rewrites before it
                                                                is active; stop blocks it during a BIST run
17     top      bit 12 of ``u_sfft.beam0_in`` toggles            the register is read only on even cycles after a load,
                                                                where the value is right, or while outputs are muted
92     top      ``u_adl_march`` done high early                  the partition's done is the AND of three engines that
                                                                run in step from the same run, reset and clock
11     pfb      ``u_syn.u_sdl`` A_REN also high on writes        the MAC never accumulates the data of a write cycle
13     pfb      ``read_pipe`` not reset                          empties within two cycles of reset while ``fail_q`` is
                                                                held, and ``rst_n`` lasts 16 cycles
20     pfb      ``acc_group_q`` not reset                        read only while ``acc_active``, whose start loads it
26     pfb      ``pass_start`` also one cycle early              the extra start changes no state before the real one
92     pfb      ``drain_last`` set during the March              the change to the drain clears it before it is read
97     pfb      ``frame_q`` ignores an unaligned sync            one frame behind everywhere alike, used only modulo 16
105    pfb      ``u_coef`` engine keeps ``drain_last``           one cycle shorter drain on a second run, hidden by the
                                                                AND of the engines' done (section 3)
=====  =======  ==============================================  ==========================================================

These judgments come from reading the RTL against the specification. They
were not proved formally.
