.. ===========================================================================
   release.rst : contents and open items of release 1.0
   ===========================================================================

###############################
jijiga-bfn release 1.0
###############################

1 Release
=========

Release 1.0 is the commit that adds this note. Its figures come from
the whole run make_signoff_4, made from a clean clone of commit e1e7aa3
with build/ empty, an empty HOME and 8 threads, in one invocation of
``make signoff``, started at 00:25 on 2026-12-26. The commits after it
change documents, run records and runs/signoff.csv, not the flow.

Both levels gave SIGNOFF PASS in that run, and every own check of the run
passed, so the design is signed off by the specification's definition.
The partition ``bfn_pfb`` passed its record check against the figures of
the earlier whole run make_signoff_3; the top ``bfn_top`` recorded its
figures in that run. ``signoff run --release`` on the databases of each
level gave SIGNOFF PASS with release true (the partition 29 checks, the
top 30). The top's release run left out the kit's extra rules, which a
release of over 10,000 cells does not run, and the density rules; it took
the partitions and the kit's SRAMs as black boxes in drc and lvs, the
partitions on the strength of their own passed run. Its record check read
the figures that the same layout had written. The figures are in the run
record make_signoff_4 and the README.

2 Contents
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
producing runs and the commit. On make_signoff_4 it gave PASS with 27
files, both sign-off verdicts PASS and commit e1e7aa34c1df in its
manifest.

3 Open items
============

The open items are given in the following table, with their figures from
make_signoff_4. signoff/pending holds the first.

=====================  ==================================================================
Item                   Figure and cause
=====================  ==================================================================
Partition size         35,470 logic cells against the limits' ceiling of 34,000 (the
                       sign-off size check, whose bar is 51,000, passes)
Keep-out abstract      the top's LEF obstructs the whole outline, keep-out included
                       (integration notes, section 9)
=====================  ==================================================================

The following weaknesses are known and not open items:

- under the kit's Liberty revision 0.1.4 the partition's hold margin is
  +0.004 ns at the fast corner in flat timing (+0.048 ns under the
  platform's 0.1.3, which sign-off reads);
- two gates at the top and one in the partition stay within 10 % of the
  antenna limit by the router's reading (188.5 to 193.0 of 200), scan
  inputs of flops at their largest drive; the strict check passes them;
- the surviving mutants of runs/mutants.rst, of which 92 (a March engine
  that reports done early) is seen by no test at the pins.

4 Not run
=========

The following were not run for this release:

- a whole ``make signoff`` with both levels' figures committed and neither
  level recording. The partition's record was checked on a whole rebuild
  (make_signoff_4 against make_signoff_3), and the top's on a rebuild of
  the top alone from commit 95ff33f with make_signoff_4's partition
  copied in, which gave an identical DEF and SIGNOFF PASS with record
  among its 30 checks (run record make_signoff_4, section 7);
- the kit's extra rules and density rules at the top, which a release of
  over 10,000 cells leaves out.
