.. ===========================================================================
   release.rst : contents and open items of release 1.0
   ===========================================================================

###############################
jijiga-bfn release 1.0
###############################

1 Release
=========

Release 1.0 is the commit that adds this note. Its figures come from
the whole run make_signoff_3, made from a clean clone of commit 55e07ae
with build/ empty, an empty HOME and 8 threads, in one invocation of
``make signoff``, started at 21:19. The commits after it change documents,
run records and the order of steps in scripts/make_signoff.sh, not the
flow.

The partition ``bfn_pfb`` gave SIGNOFF PASS in that run, and again with
``signoff run --release`` on the same databases (release true, 29
checks). The top ``bfn_top`` is not signed off: its sign-off in that run
failed lvs and levels, because the run started it before the partition
had passed, and drc, with 7,168 off-grid Metal1 pin markers over one
partition that are not yet diagnosed. The design
is therefore not signed off by the specification's definition, and
release 1.0 goes out with the open items of section 3. The figures are
in the run record make_signoff_3 and the README.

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
producing runs and the commit.

3 Open items
============

The open items are given in the following table, with their figures from
make_signoff_3. signoff/pending holds the same items.

=====================  ==================================================================
Item                   Figure and cause
=====================  ==================================================================
Top sign-off           FAIL in make_signoff_3 on lvs and levels (started before the
                       partition passed) and drc (7,168 metal1_pin_Offgrid markers);
                       ``signoff run --release`` of the top was not run
Top power              54.9 mW without the partitions' power (303.35 mW with it in
                       top_signoff_8), so the top's IR drop (0.21 %) and current
                       density (21.1 % of the bar) read low; cause not yet found
Strict antenna ratio   1 net at 200.4 in the partition (input of output buffer
                       output8403) and 1 at 200.1 at the top; the kit's deck and
                       sign-off pass both
Partition size         35,470 logic cells against the limits' ceiling of 34,000
Record                 runs/signoff.csv was written by make_signoff_3 itself; no rebuild
                       has been compared with it
Keep-out abstract      the top's LEF obstructs the whole outline, keep-out included
                       (integration notes, section 9)
=====================  ==================================================================

4 Not run
=========

The following were not run for this release, or did not end before it
was committed:

- the top's sign-off with --release;
- make grid-report and flat timing of the top on make_signoff_3 (flat timing of the partition was run by hand on the
  run's sign-off outputs and passed under both Liberty revisions);
- make handoff on make_signoff_3, which needs the grid report;
- a second whole make signoff to check the recorded figures.

The hand-off and grid report scripts were run on the stage-by-stage
layouts top_eco_9 and pfb_final_13 (runs/grid_peak125.rst).
