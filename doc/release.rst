.. ===========================================================================
   release.rst : contents and open items of release 1.1
   ===========================================================================

###############################
jijiga-bfn release 1.1
###############################

1 Release
=========

Release 1.1 adds the output ``tdo_en``, the enable of the chip's TDO
driver (interface specification, section 6.1), to the top of release
1.0.1. The RTL and the build scripts of 1.0.1 are frozen, so the change
is a functional ECO: patches in eco/ that make applies to copies of rtl/
and tb/, and a script that adds four cells and a pin to the routed 1.0.1
top (run record eco_tdo_en_1). The partition does not change. The
released top is the ECO level, ``bfn_top_eco``.

The release commit is fe69971. The figures come from the whole run
make_signoff_8, made from a clean clone of that commit with
SIGNOFF_RECORD unset, in which all three levels gave SIGNOFF PASS with
lock and record checked: ``bfn_pfb`` (30 checks, record 15 of 15),
``bfn_top``, the 1.0.1 top that the ECO starts from (31 checks, record 16
of 16), and ``bfn_top_eco`` (32 checks, frozen 7 of 7, goals 7 of 7 and
record 16 of 16). All 24 steps passed in 4 h 38 min, and ``make
handoff`` passed after it. The ECO level's figures were recorded by
make_signoff_7, and the final DEFs of all three levels are identical by
MD5 in both runs.

2 Changes since 1.0.1
=====================

The changes since release 1.0.1 are given in the following table.

=====================  ==============================================================
Part                   Change
=====================  ==============================================================
Port ``tdo_en``        new output of ``bfn_top`` and ``bfn_tap``, registered on the
                       falling edge of TCK, 1 exactly in Shift-IR and Shift-DR,
                       0 in reset; budget 45 ns as ``tdo`` in every mode
Bench                  a TAP state model checks ``tdo_en`` at every falling TCK
                       edge in every run, and ``trst_n`` in mid-shift; the
                       four-state bench samples ``tdo_en``
ECO                    eco/tdo_en.tcl on the 1.0.1 final database: register,
                       decode, wire and port buffers on filler sites, the pin on
                       Metal3 beside ``tdo``, incremental routing of 8 nets
Sign-off               signoff/bfn_top_eco.toml with the locked limits, a frozen
                       table and the ECO's goals; both top configurations share
                       signoff/bfn_top.shared.toml
make signoff           builds and signs off the three levels, and runs the top's
                       own checks on the ECO level
make handoff           takes the top's views from the ECO level and names it
CI                     lock, design, bench and mutants of the ECO level, its
                       four-state run, and ``--early`` on its synthesized netlist;
                       the function checks run in two chains beside the flow
Documents              port tables of the interface specification, the
                       specification and the integration notes; the pin and arc
                       of ``tdo_en`` in the integration notes
=====================  ==============================================================

The frozen build scripts are unchanged: ``git diff 63f1cba -- flow rtl tb
designs/bfn_top.json designs/bfn_pfb.json`` is empty, and the Makefile's
stage targets are as in 1.0.1 (run record eco_tdo_en_1, section 5).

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
ECO                    eco/ (RTL and bench patches for ``tdo_en``, the ECO
                       script on the routed 1.0.1 top, its SDC)
Flow                   flow/ (constraints and hooks by level, the top's ECO)
Sign-off               signoff/ (configuration, locked limits, open items)
Own checks             scripts/ and the Makefile targets that make signoff runs
Records                runs/ (run table, run records, sign-off record, pictures)
=====================  ==========================================================

``make handoff`` collects the views of the partition and of the ECO level
from the databases that ``make signoff`` built: GDS, LEF abstract, Liberty at the slow, typical
and fast corners, the final netlist, SPEF at both sign-off corners, one
SDC per mode, the grid reports at 1.25 times peak and the logs of the BIST
and TAP runs of the final netlists, with a manifest of sizes, checksums,
producing runs, the commit, the top's level and the release. On
make_signoff_8 it gave PASS with 27 files, commit fe69971, the verdicts
of bfn_pfb and bfn_top_eco PASS and release 1.1 in its manifest.

4 Open items
============

signoff/pending holds no item. The following weaknesses are known:

- the ECO cost ``tdo`` 0.10 ns of its 45 ns budget, because the wire to
  its port buffer now runs beside the enable's (slack +3.489 ns);
- in two of five further mutant draws of the ECO level (seeds 2 and 3)
  fewer than 85 % were caught. Of their 23 survivors, three can be seen at
  the pins with stimuli that the bench lacks: negative full scale on a
  beam other than beam 0, subband samples beyond the clamp of the spatial
  FFT's 45 degree rotations, and configuration beats inside a BIST run,
  which needs a rule in the specification first (runs/mutants.rst,
  section 6). The bench of release 1.1 does not contain them;
- one mutant draw found that the BIST snapshot of the TAP needs no reset
  to pass (runs/mutants.rst, section 5);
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

5 Own checks on the ECO level
=============================

The top's own checks run on the ECO level, the layout that ships:
four-state and SRAM probe runs on the patched sources, column path,
TopMetal2 spacing, channels, fill margin, scan shift, the BIST and TAP
runs of the final netlist, strict antennas, current density, grid
report, flat timing, view arcs and clock arrival. The 1.0.1 top keeps
its sign-off run, its views check and pin access run and its clock slew
check, since the ECO starts from it. Its other own checks were last run
in make_signoff_6 on the same final DEF.

6 Not run
=========

The following were not run for this release:

- the kit's extra rules and density rules at the top, which a release of
  over 10,000 cells leaves out, and metal fill at either level;
- scan capture on the final netlist, and the views in mbist and shift.
