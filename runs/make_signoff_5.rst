.. ===========================================================================
   make_signoff_5.rst : fifth whole make signoff, release 1.0.1
   ===========================================================================

###################################
make_signoff_5
###################################

1 Run
=====

``make signoff`` was started at 13:29 from a clean clone of commit
6e8bb44, with build/ empty, an empty HOME, 8 threads and
SIGNOFF_RECORD=bfn_top, in a clone beside the project's locked limits, so
that sign-off checked lock at both levels. The top recorded its figures
because the corrected partition views move them and no layout built on
these views had passed yet. The partition checked its figures against
those recorded by make_signoff_3.

At 14:39, while the top was in global routing, the clone was moved on to
commit f69e277. The repeat of the top's ECO stage in run record
top_views_1 had shown that the new antenna buffer left its own net
unrouted, and f69e277 starts the incremental global route before that net
is made. The commits in between change flow/common/antenna_margin.tcl
(first read by the top's ECO stage, after the move), a comment in
flow/top/post_cts.tcl (whose stage had ended at 14:30),
scripts/check_view_arcs.py and scripts/view_arcs.tcl and the view-arcs
recipe of the Makefile (read after sign-off). The partition had been
finished with the earlier antenna_margin.tcl, whose first two rounds are
unchanged and whose third round found no gate in the partition. The run
therefore stands for commit f69e277, although build/checks/signoff.commit
names 6e8bb44.

Both levels gave SIGNOFF PASS with 30 checks each. The partition's
record check passed 15 of 15 figures, and lock passed at both levels. The
top's record check was not applicable, since the top recorded. The steps
that ended before this record was written all passed (section 2).

2 Steps
=======

The steps are given in the following table, from the run's log (each
step's exit status and last line).

====================  ======  ====================================================================================================
Step                  Status  Result
====================  ======  ====================================================================================================
build-pfb             pass    52 min; echo "$(date -u '+%Y-%m-%d %H:%M UTC') bfn_pfb views from 6_final" > /work/jijig
check-floorplan-pfb   pass    0 min; FLOORPLAN CHECK PASSED: /work/jijiga-rel5/build/pfb/results/ihp-sg13g2/bfn_pfb/b
four-state            pass    0 min; PASS 0 unknown values in 130194 checked samples
sram-faults           pass    0 min; PASS  2 runs with SRAM probes on the RTL (bist, handshake), 35 s
antenna-pfb           pass    13 min; check_antenna_strict: PASS, no gate over the ratio of 200 without a diode
signoff-pfb           pass    76 min; SIGNOFF PASS bfn_pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
em-pfb                pass    0 min; check_grid_em_signoff: PASS, worst 17.2% of the bar (VSS Metal1)
build-top             pass    77 min; report_clock_slew.tcl: 6_final fast (extracted parasitics) worst 0.041 ns over 3
column-path           pass    0 min; PASS column path 4 cycles from 208 pins to 192 column register bits in 4 partiti
tm2-top               pass    0 min; check_tm2_spacing: PASS
channels-top          pass    0 min; PASS  plain channels at most 40.0 um
fill-margin           pass    3 min; fill-margin: 16 figures in build/checks/fill_margin.txt
scan-sim              pass    17 min; PASS  11 chains, 36450 scan flops, 4273-cycle shift matches
signoff-top           pass    34 min; SIGNOFF PASS bfn_top: 30 passed; not applicable: frozen, rebuilt, faults, record
netlist-sim           pass    16 min; PASS  2 bench runs on the netlist (bist, tap), 15 SRAMs, 1013 s
em-top                pass    1 min; check_grid_em_signoff: PASS, worst 48.6% of the bar (VDD source at (4102.56, 20.
====================  ======  ====================================================================================================

flat-timing (16:32) and antenna-top (16:20) also passed: flat timing
of the whole hierarchy gave top +0.219 / +0.050 ns under Liberty 0.1.3
and +0.105 / +0.021 ns under 0.1.4, partition 0.1.4 +0.084 / +0.004 ns
(setup / hold). view-arcs and clock-arrival were still running in the
run when this record was written. view-arcs, clock-arrival and grid-report were also run by hand on
the run's databases and sign-off outputs, into a folder of their own, as
soon as the top's sign-off had ended, and their figures are those below.

3 Figures
=========

The sign-off figures are given in the following table.

==========================  ===============  ==============
Figure                      bfn_pfb          bfn_top
==========================  ===============  ==============
Setup slack                 +0.166 ns        +0.219 ns
Hold slack                  +0.048 ns        +0.096 ns
Power                       59.61 mW         293.79 mW
IR drop, VDD                0.039%           0.693%
Clock pin slew, typical     73.3 ps          59.0 ps
Logic cells                 35,470           18,112
Mutants killed              26 of 30         27 of 30
==========================  ===============  ==============

The partition's final DEF and its three Liberty views are identical (MD5)
to those of the work area of top_views_1, and so is the top's global
route. The top's abstract has 297 signal pins, 12 supply landings and 563
obstruction rectangles, pin access found no pin without access, and the
views checks of both levels passed in the build steps. ``make view-arcs``
passed 8 port checks of the partition and 20 of the top. ``make
clock-arrival`` passed (slow ``clk`` mean 3.836 ns at the top's
registers, partition pins 0.458 to 0.606 ns ahead of it). ``make
grid-report`` passed with 0.915% (VDD) at 1.25 times peak for both levels
together, and the worst grid shape at 18.4% of its DC limit. ``make
fill-margin`` gave the top +0.105, +0.008, -0.056 and -0.213 ns of setup
at 0, 3, 5 and 10% more capacitance, on the flow's extraction. The
``make handoff``, run by hand after the grid report, gave ``handoff: PASS,
27 files in build/handoff (MANIFEST.tsv), commit 6e8bb44eec75``, the new
views of the top among them (the manifest takes the commit from the
start of the run). The antenna buffer of the third round was placed once, in front of
``u_cto.u_ctout.b_rdata[25]``, and its net was routed.

4 Not run or not checked
========================

- neither level was checked against recorded figures for the top, since
  the top recorded; a run with SIGNOFF_RECORD unset is still to be made;
- the run's own view-arcs and clock-arrival steps had not ended when this
  record was written, and the session's end stops them.
