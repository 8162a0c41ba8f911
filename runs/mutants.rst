.. ===========================================================================
   mutants.rst : surviving mutants of the bench
   ===========================================================================

###################################
Surviving mutants
###################################

1 Runs
======

The sign-off figures come from the sign-off bench alone, which is
tb/bfn_tb.sv as the design files list it, compiled without SRAM_PROBES. It
works at the pins of ``bfn_top`` and holds no probe inside the design. The
SRAM fault probes and the BIST_EN check at the kit models are in
tb/sram_probes.sv, which only the own runs compile (``make sram-faults`` on
the RTL and ``make netlist-sim`` on the final netlists). Kills by those
runs are listed in section 2 and do not count in the sign-off figures.

The sign-off runs were made with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage -j 4`` on the current checkout, with the
default draw. The caught share against the bar of each level is given in
the following table, before and after the probes left the sign-off bench.

=========  ===============  ===================  ===================
Level      Set              With probes          Sign-off bench only
=========  ===============  ===================  ===================
bfn_top    all              28 of 30 (93.3 %)    27 of 30 (90 %)
bfn_top    control          19 of 20 (95 %)      17 of 20 (85 %)
bfn_pfb    all              26 of 30 (86.7 %)    26 of 30 (86.7 %)
bfn_pfb    control          17 of 20 (85 %)      17 of 20 (85 %)
=========  ===============  ===================  ===================

The bench and coverage figures of the same runs are given in the following
table. The bench time is the sum of the 12 runs, without the build. The
design check passes at both levels, with no place where the bench reaches
inside the design.

=========  ===============  ==========  ====================  ====================
Level      Bench, 12 runs   bist run    Lines                 Branches
=========  ===============  ==========  ====================  ====================
bfn_top    2.1 s            0.38 s      98.2 % (1106/1126)    95.9 % (537/560)
bfn_pfb    2.3 s            0.46 s      97.6 % (409/419)      97.0 % (223/230)
=========  ===============  ==========  ====================  ====================

The RTL probe run (``scripts/sram_fault_sim.py``, bist and handshake
tests, 2 threads) builds in 25 s and passes, with all 15 SRAM faults
reported. The netlist run (``scripts/netlist_sim.py`` on the final
netlists in ``build/top`` and ``build/pfb``, 2 threads) passes in 756 s
(build 388 s, bist 316 s, tap 49 s). Its bist run reports all 15 SRAM
faults and the exact run length.

2 Killed
========

2.1 Second BIST run
-------------------

Top control mutant 105 keeps ``u_pfb2``'s coefficient March engine from
returning to its first element. It is caught by the sign-off bench, since
the bist run ends with a second full run after the table reload, which
must read MBIST_STATUS 0005 (interface specification, sections 6.5 and 7).

2.2 Run length
--------------

Top mutant 10 starts the engines two cycles early, so the run ends two
cycles sooner. The interface specification (section 7.2) gives the run
length exactly, 2,574 ``clk`` cycles from the edge at which the core takes
the run request. After the operations of its case file, the bist run of
the sign-off bench makes three timed runs, given in the following table.
The bench places each status request so that the core takes it a given
number of cycles after the run request. It stretches one low phase of TCK
for this, which puts the request midway between two ``clk`` edges.

=============  ======  ========  ===========================================
Run            Inject  Read at   Expected MBIST_STATUS
=============  ======  ========  ===========================================
no fault       0       2,573     0007 (busy, last result), then 0005
inject         1       2,574     008d (done, fail, ``fail_twid``)
after inject   0       2,573     008f (busy, last result), then 0005
=============  ======  ========  ===========================================

The sign-off bench catches mutant 10 in the bist run. The first read gives
0005 instead of 0007. The same three runs open the bist run of the probe
build, ahead of the SRAM sweep.

2.3 SRAM faults (own runs)
--------------------------

Top control mutant 110 sends ``u_pfb2.u_bist.u_adl_march`` straight to its
leave state, so ``u_pfb2.u_adl`` is never tested. The sign-off bench cannot
see it, because the only fault that a pin can place is the inject bit in
``u_twid``. It survives the sign-off run.

With SRAM_PROBES, the bist run continues with one BIST run for each of the
15 SRAMs. In each run the probe holds one bit of the read data register of
that SRAM's kit model at 0 or 1, in turn, with the bit spread over the
width. MBIST_STATUS must then read exactly ``done``, ``fail`` and the fail
bit of the SRAM (``u_ctin``, ``u_ctout``, ``u_twid``) or of its partition.
The scripts also require a fault line and a failing read for each of the
15 SRAMs, and the sweep's summary line.

2.4 Accesses next to a BIST_EN change (own runs)
------------------------------------------------

Top mutants 4 and 90 remove the stop gating of ``u_pfb2.u_syn.u_sdl`` and
``u_pfb3.u_ana.u_adl``, so the datapath reaches the SRAM in the cycles next
to a BIST_EN change. The wrappers assert the macro's rule in RTL, but
mutants are simulated without assertions. The check of the rule at the
pins of every kit SRAM model is part of tb/sram_probes.sv, so both mutants
survive the sign-off run. The probe build runs the check from the fourth
``clk`` edge of every test, and ``make sram-faults`` runs the bist and
handshake tests.

2.5 Probe runs on the mutants
-----------------------------

The probe build was run on the mutated top that the sign-off run of
``bfn_top`` writes, in place of ``rtl/top/bfn_top.v``, with the mutant
chosen by its number. With no mutant chosen, both tests pass. The results
are given in the following table.

=====  ==========================================================================
No.    Result of the probe run
=====  ==========================================================================
110    bist fails: ``u_pfb2.u_adl`` reads 0005 instead of 040d, 14 of 15 faults
4      bist and handshake fail: SRAM accessed next to a BIST_EN change in
       ``u_pfb2.u_syn.u_sdl``
90     bist and handshake fail: the same in ``u_pfb3.u_ana.u_adl``
=====  ==========================================================================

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
4      top      ``u_pfb2.u_syn.u_sdl`` men without stop          no run of the sign-off bench shows an output change from
                                                                the extra accesses; see 2.4 and 2.5 for the probe runs
17     top      bit 12 of ``u_sfft.beam0_in`` toggles            the register is read only on even cycles after a load,
                                                                where the value is right, or while outputs are muted
90     top      ``u_pfb3.u_ana.u_adl`` never stopped            as mutant 4
92     top      ``u_adl_march`` done high early                  the partition's done is the AND of three engines that
                                                                run in step from the same run, reset and clock
110    top      ``u_pfb2.u_adl`` never tested                   a fault-free SRAM passes either way, and no pin can place a
                                                                fault in it; see 2.3 and 2.5 for the probe runs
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

5 ECO level bfn_top_eco
=======================

The ECO level (release 1.1) is the 1.0.1 RTL with eco/tdo_en_rtl.patch,
and its bench is tb/bfn_tb.sv with eco/tdo_en_tb.patch. The bench model
follows the TAP controller from the bench's own TMS and ``trst_n`` and
checks ``tdo_en`` 1 ns after every falling TCK edge in every run, and
2 ps after every fall of ``trst_n``. The tap run reaches all 16 states
and asserts ``trst_n`` in mid-shift in Shift-IR and in Shift-DR. The
default draw and five more draws (``--seed 1`` to ``5``) were run with
``signoff run signoff/bfn_top_eco.toml --only mutants -j 4``. Their
results are given in the following table.

=======  =====================  =====================  ==============================================
Draw     All                    Control                Mutants in ``bfn_tap``
=======  =====================  =====================  ==============================================
default  27 of 30 (90 %)        17 of 20 (85 %)        3, all caught, none in the ``tdo_en`` logic
1        96.7 %                 90 %                   ``req_q`` (line 213) caught
2        73.3 %                 75 %                   line 95 caught
3        80 %                   80 %                   106 (control): Shift-DR decode of ``tdo_en_q``
                                                       stuck at 0, caught in the lanes run; ``tdo_q``
                                                       inverted, caught
4        86.7 %                 100 %                  4: ``mbist_snapshot_q`` not reset, survived
5        86.7 %                 85 %                   line 182 caught
=======  =====================  =====================  ==============================================

Only the default draw is judged by sign-off. The survivors that keep the
draws of seeds 2 and 3 under the bar of 85 % lie in the filter banks, the
FFTs, BIST, the lane FIFOs and the scheduler, outside the ECO. The patch
only adds checks, so they would survive the 1.0.1 bench too. Those draws
were not run on the 1.0.1 bench, and their survivors are analysed in
section 6. Mutant 4 of
seed 4 leaves the BIST snapshot unreset. After ``trst_n`` the status
register captures 0 in ``ready`` until a request is answered, and the
interface specification (section 6.3) gives no value for the other bits
before that, so no test at the pins can require one.

Since one draw in six reached the new logic, the bench was also run by
hand (Verilator, tap run) on copies of the patched RTL with the new logic
broken. Each copy failed, as given in the following table.

==========================================  =====================================================
Broken copy of ``tdo_en``                    First failing line of the tap run
==========================================  =====================================================
one falling edge late                        ``tdo_en is 0 after the falling TCK edge in TAP state
                                             SHIFT_DR, expected 1``
0 in Shift-IR                                ``tdo_en is 0 after the falling TCK edge in TAP state
                                             SHIFT_IR, expected 1``
no asynchronous reset                        ``tdo_en is 1, not cleared at once by trst_n``
reset value 1                                ``tdo_en went to 1 while trst_n is low``
also high in Exit1-DR                        ``tdo_en is 1 after the falling TCK edge in TAP state
                                             EXIT1_DR, expected 0``
port not connected in ``bfn_top``            as one falling edge late; the four-state run reports
                                             ``tdo_en = z`` and fails with 800 unknown values
==========================================  =====================================================

6 Survivors of draws 2 and 3
============================

The 23 survivors of the draws with ``--seed 2`` (8 of all, 5 of control)
and ``--seed 3`` (6 of all, 4 of control) on the ECO level were read
against the specification, the interface specification and the 12 runs
of the bench. Eleven judgments were tried by runs on scratch copies of
the ECO sources and each draw's mutated top, built with the Verilator
options of the mutant runs. The other twelve rest on reading the RTL, and
none was proved formally. The classes are given in the following table.

==================================  ======  ======  =====================================
Class                               Seed 2  Seed 3  Mutants
==================================  ======  ======  =====================================
seen at the pins, no run covers it  2       1       seed 2: 4, 9; seed 3: 14
seen only by the probe build        5       1       seed 2: 17, 28, 92, 100, 104; seed 3: 2
not seen at the pins                1       3       seed 2: 14; seed 3: 12, 27, 97
equivalent by reading               5       5       seed 2: 15, 20, 22, 90, 91;
                                                    seed 3: 11, 31, 95, 101, 102
==================================  ======  ======  =====================================

The probe build (tb/sram_probes.sv, the bist run) stops on the BIST_EN
rule at the SRAM concerned for seed 2 mutants 17 and 100 and seed 3
mutant 2, and reads a wrong MBIST_STATUS in its fault sweep for seed 2
mutants 28, 92 and 104 (0005 instead of 080d, 020d and 002d). Those runs
compiled the kit models that the mutant runs use, not the kit files of
``make sram-faults``. Of the survivors not seen at the pins, seed 3
mutant 12 leaves ``u_pfb1.u_io.cycle_q`` unreset, and a four-state run of
a hand copy reports ``up_valid`` unknown until the lock (3,411 unknown
values), so the four-state run would catch it. Seed 3 mutant 97 starts
the ``u_ctin`` March engine one cycle late, and the run still ends at
cycle 2,574, so the probe build passes it too. Seed 3 mutant 31 clears
bit 6 of ``dot_re``, which is only used rounded at bit 14, and an
exhaustive check over plus and minus 2^26 found no changed result.

The three mutants that the pins can see need stimuli that no run of the
bench contains. They are given in the following table, by seed and
number, with the result of a scratch run that adds the stimulus. Each scratch run passes on the
unmutated top.

=======  ==================================  ============================  ======================================
Mutant   Change                              Missing stimulus              Scratch run on the mutant
=======  ==================================  ============================  ======================================
2/4      beam 4 Q of the synthesis MAC       negative full scale steered   36 errors: Q -2040 instead of -2048
         clamps at -2040                     to a beam other than beam 0
3/14     no clamp at -32768 on the           subband samples over 32767    beam 5 words wrong up to the bench's
         imaginary part of the 45 degree     in magnitude at the 45 degree limit of 40 errors
         rotation of the spatial FFT         rotations (full-scale taps)
2/9      ``dp_stop`` never rises, so         configuration beats inside a  CFG_STATUS reads 0413 (tables valid)
         configuration beats are taken       BIST run, then CFG_STATUS     instead of both tables invalid
         during a BIST run
=======  ==================================  ============================  ======================================

The first two stimuli lie within the interface specification and can
join the bench. The third rests on the RTL refusing configuration beats
during a BIST run, which neither specification states, and the model
raises a stimulus error for a beat near a BIST window. That rule must be
written into the specification and the model before such a run can join
the bench. The bench of release 1.1 is tb/bfn_tb.sv with the ``tdo_en``
patch, so none of the three runs is in it. The scratch cases and scripts
are not part of the repository. With all three stimuli in the bench,
seed 2 would catch 24 of 30 (80 %) and seed 3 25 of 30 (83.3 %) in the
all set, still under the bar. The rest of the gap is made of survivors
that are equivalent by reading but undecided by the mutant tool.

7 Top with the mends
====================

``bfn_top`` is built from the patched copy (run record top_mends_1). Its
sign-off run ``--only lock,design,bench,mutants,coverage`` with the default
draw caught 27 of 30 (90 %) in the all set and 17 of 20 (85 %) in control,
with 98.4 % of lines and 97.3 % of branches. Of the six survivors, 2, 4,
17 and 90 are those of section 4, and 93 (the case match of ``ST_LEAVE``
inverted in ``u_pfb3``'s March engine) is of the same engine as 92
there. Survivor 91 is new:

=====  =========================================================================
Draw   Survivor
=====  =========================================================================
91     ``run_update || status_update`` stuck at 1 in the load of ``req_run_q``
       and ``req_inject_q``, which then also load 0 whenever no request is
       pending
=====  =========================================================================

At the pins this changes nothing, because without a reset the request
stays pending until the core has seen it fall. Under ``trst_n`` the TAP
drops the request and clears its acknowledge synchronizer at once, so the
bits can change while the core still sees the request. The mutant,
applied by hand to a copy of the patched sources, fails ``make
crossing-sim`` at 58 points under ``trst_n`` of 2 cycles and 56 of 5
cycles (``req_run went to 0 with the core synchronizer at 10``). The
sign-off bench cannot see it, since it holds no probe inside the design.
