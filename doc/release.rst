.. ===========================================================================
   release.rst : contents and open items of release 1.0.1
   ===========================================================================

###############################
jijiga-bfn release 1.0.1
###############################

1 Release
=========

Release 1.0.1 is the commit that adds this note. It gives chip
integration views that it can use and integration figures with a run
behind them. The RTL is unchanged since release 1.0. Its figures come
from the whole run make_signoff_6, made from a clean clone of commit
abbef3f with build/ empty, an empty HOME, 8 threads and SIGNOFF_RECORD
unset, in one invocation of ``make signoff``, started at 16:50 on
2026-12-26 in a clone that sits where the locked limits are found, so
that sign-off checked lock at both levels and each level checked its
recorded figures. Both levels gave SIGNOFF PASS: the partition with 30
checks, lock and record (15 of 15) among them, the top with 31 checks,
lock and record (16 of 16) among them. All 20 steps of the run passed,
and ``make handoff`` passed after it. The release commit differs from
abbef3f only in README.md, doc/ and runs/, with runs/signoff.csv
unchanged.

The top's figures moved with the corrected partition views. They were
recorded by the run make_signoff_5 (setup +0.219 ns, hold +0.096 ns,
293.79 mW, IR drop 0.693% (VDD), clock pin slew 59.0 ps at typical) and
make_signoff_6 gave the same. The partition's figures are those of
release 1.0 (setup +0.166 ns, hold +0.048 ns, 59.61 mW).

2 Changes since 1.0
===================

The changes since release 1.0 are given in the following table.

=====================  ==============================================================
Part                   Change
=====================  ==============================================================
Top abstract           flow/top/abstract.tcl instead of the stock step: obstructions
                       from Metal1 to TopMetal2 that leave every signal pin reachable,
                       nothing in the keep-out, USE CLOCK on the clocks, and supply
                       pins that are exactly the twelve landings; checked by
                       flow/top/check_views.py and a pin access run
Top Liberty            flow/top/views.tcl from the views mode of bfn_top.sdc
                       (undriven clock ports, no derate or uncertainty, func case
                       analysis), pg_pins, one corner a session
Corner extraction      the Liberty views of both levels read the extraction with
                       the capacitance that sign-off reads at the corner (slow 1.12,
                       fast 0.88), and the top is closed again on the partition's
                       corrected views
View arcs              ``make view-arcs`` holds both levels' views to their sign-off
                       port slack
Clock arrival          ``make clock-arrival`` gives the clock arrival at both levels'
                       registers and at the partitions' clock pins
Fill margin            ``make fill-margin`` gives the slack with more capacitance as
                       a stand-in for the chip's metal fill
Top routing            global routing without the detailed router's pin access
                       (DRT-9419 in the parasitic update, run record top_views_1)
Antenna margin         a gate still over the limit after the diode and the next
                       drive is moved behind an ``sg13g2_buf_8``
Limits                 the partition's ceiling is 71,000 cells, twice the plan as
                       corrected at RTL freeze, and signoff/pending is empty
Documents              integration notes (clocks, supply landings, fill policy, scan
                       capture, views), specification sections 6.5 and 10
=====================  ==============================================================

3 Contents
==========

The release holds the sources and scripts from which every view is built.
No view is committed. The contents are given in the following table.

=====================  ==========================================================
Part                   Contents
=====================  ==========================================================
Specification          doc/spec.rst, doc/interface.rst, doc/design_review.rst,
                       doc/top_floorplan.rst, doc/integration.rst
Model and vectors      model/ (bit-exact reference model), tests/ (generator
                       and generated vectors)
RTL                    rtl/lib (wrappers, BIST engines), rtl/pfb (partition),
                       rtl/top (top level), frozen at commit 2422d2c apart from
                       assertion code in the SRAM wrappers
Benches                tb/bfn_tb.sv (sign-off bench), tb/sram_probes.sv (SRAM
                       probes of the own runs), four-state and scan benches
Flow                   flow/ (constraints and hooks by level, the top's ECO)
Sign-off               signoff/ (configuration, locked limits, open items)
Own checks             scripts/ and the Makefile targets that make signoff runs
Records                runs/ (run table, run records, sign-off record, pictures)
=====================  ==========================================================

``make handoff`` collects the views of both levels from the databases that
``make signoff`` built: GDS, LEF abstract, Liberty at the slow, typical
and fast corners, the final netlist, SPEF at both sign-off corners, one
SDC per mode, the grid reports at 1.25 times peak and the logs of the BIST
and TAP runs of the final netlists, with a manifest of sizes, checksums,
producing runs and the commit. On make_signoff_6 it gave PASS with 27
files, both sign-off verdicts PASS and commit abbef3fface0 in its
manifest.

4 Open items
============

signoff/pending holds no item. The following weaknesses are known:

- under the kit's Liberty revision 0.1.4 the partition's hold margin is
  +0.004 ns at the fast corner in flat timing (+0.048 ns under the
  platform's 0.1.3, which sign-off reads);
- one gate at the top (``u_sched.wr_word_q[20]``, 183.36) and one in the
partition (188.54) stay within 10 % of the antenna limit by the router's
reading, scan inputs of flops at their largest drive; the strict check
of the partition passes them;
- the setup margin covers about 3% more capacitance on every net, so the
  chip must time the block again with its metal fill (integration notes,
  section 8);
- the slow-corner allowance of the view arcs check is up to 4% of the arc,
  because the flow's slow views use the kit's Liberty 0.1.4 and sign-off
  reads the platform's 0.1.3;
- the surviving mutants of runs/mutants.rst, of which 92 (a March engine
  that reports done early) is seen by no test at the pins.

5 Not run
=========

The following were not run for this release:

- the kit's extra rules and density rules at the top, which a release of
  over 10,000 cells leaves out, and metal fill at either level;
- scan capture on the final netlist, and the views in mbist and shift.
