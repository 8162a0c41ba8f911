.. ===========================================================================
   make_signoff_1.rst : first whole make signoff from a clean checkout
   ===========================================================================

###################################
make_signoff_1
###################################

1 Run
=====

``make signoff`` was run once from a clean clone of commit deeb34d, with
build/ empty and an empty HOME, at 8 threads. It rebuilt both levels from
RTL to GDS, ran ``signoff`` on each level and then the ten own checks of
that commit, one after the other. It took 205 minutes and ended with exit
status 2.

The following table gives the time of each part of the run.

========================  ========  ======================================
Part                      Minutes   Note
========================  ========  ======================================
Partition flow and views  27        detailed routing 13 minutes
Partition sign-off        64
Top flow and ECO          49        ECO and slew stage 24 minutes
Top sign-off              27
Own checks                37        flat timing 13, scan shift 11
========================  ========  ======================================

2 Result
========

The rebuilt partition gave SIGNOFF PASS (setup +0.221 ns, hold
+0.027 ns). The rebuilt top failed two checks:

- clocks, with 11 register clock pins at up to 209.9 ps of slew at the
  typical corner against 150 ps, the worst at
  ``u_sched.g_down[0].spine_tag_q[1]`` (the flow read 0.233 ns there at the
  slow corner);
- record, since runs/signoff.csv held the figures of the stage-by-stage
  layout (1,826 excepted endpoints against 1,832).

Its setup was +0.313 ns and its hold +0.069 ns. The ECO's slew stage
buffered 6 SRAM inputs. All ten own checks passed, among them flat timing
(setup +0.246 ns, hold +0.030 ns), the scan shift, the netlist BIST and TAP
runs, em-top at 51.3 % and em-pfb at 17.1 % of the bar.

3 Cause and follow-up
=====================

The spine's registers hung on leaf buffers 700 to 940 um away, because
the tree builder filled the leaves near dense register groups and sent
the rest to free leaves further along the spine. The slew stage was then
given a register clock pin check (top_eco_ck), and the tree was later
rebuilt over clusters of registers (runs/top_cts.rst, section 6). The
partition's rebuild read setup 0.048 ns worse than the stage-by-stage
layout pfb_signoff_3, which had been built by the same scripts in earlier
versions, stage by stage, so the record was written again from a whole
run.
