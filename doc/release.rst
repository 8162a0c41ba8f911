.. ===========================================================================
   release.rst : contents and open items of release 1.2
   ===========================================================================

###############################
jijiga-bfn release 1.2
###############################

1 Release
=========

Release 1.2 makes the base layers final for the chip's tapeout and
changes no function (specification, section 11). Two fill levels start
from the frozen databases of release 1.1 and are the released levels:
``bfn_pfb_fill``, from the final database of the 1.0.1 partition, and
``bfn_top_fill``, from that of ``bfn_top_eco``, with ``bfn_pfb_fill`` as
its four partitions. Each adds spare cells, a timing repair for the
fill's capacitance, decaps on free row sites, metal fill in the database
and Activ and GatPoly fill in its GDS; the top narrows its TopMetal2
straps from 24 to 16 um first. ``bfn_pfb``, ``bfn_top`` and
``bfn_top_eco`` are still built and signed off, as the starts of the
fill levels.

The release commit is 3353a93. Its figures come from the whole run
make_signoff_10, made from a clean clone of that commit beside the locked
limits, with build/ empty, an empty HOME and SIGNOFF_RECORD unset, so
that every level checked lock and its figures against runs/signoff.csv.
The three start levels gave SIGNOFF PASS with lock and record checked:
``bfn_pfb`` (30 checks, record 15 of 15), ``bfn_top`` (31 checks, record
16 of 16) and ``bfn_top_eco`` (32 checks, frozen 7 of 7, goals 7 of 7,
record 16 of 16). Both fill levels gave SIGNOFF OPEN, on items listed in
signoff/pending (section 4), so release 1.2 is not signed off:
``bfn_pfb_fill`` (30 checks passed, lock, frozen 7 of 7, goals 7 of 7 and
record 15 of 15 among them; open: drc on TM2.c) and ``bfn_top_fill`` (29
passed, lock, frozen 7 of 7, goals 8 of 8 and record 16 of 16 among them;
open: drc and lvs inside the partitions, and levels). The final DEFs of
all five levels are identical by MD5 to the development builds recorded
in pfb_fill_2, top_fill_2 and make_signoff_8. Of the project's own
checks on the fill levels, every one passed but view-arcs, a listed miss
(section 4). The top's density check passed (50 markers, all in windows over the keep-out; TopMetal2 53.44% over the die less the keep-out). The top's strict antenna check passed in 57 minutes (no gate over 200 without a diode). The run took 7 h 27 min, from 02:36 to 10:03; ``make signoff`` ended with exit status 2, from view-arcs alone.

2 Changes since 1.1
===================

The changes since release 1.1 are given in the following table. The RTL,
the benches and the build scripts of the three earlier levels are
unchanged.

=====================  ==============================================================
Part                   Change
=====================  ==============================================================
Fill levels            ``bfn_pfb_fill`` and ``bfn_top_fill``, built by flow/fill/ on
                       the frozen final databases (``make build-pfb-fill
                       build-top-fill``): TopMetal2 straps at the top, spare
                       cells, timing repair, decaps, metal fill, front-end fill
Spare cells            26 groups at the partition and 14 at the top, each of two
                       non-scan flops, 18 gates and 5 tie cells, every input tied
                       low, on no clock tree and in no chain (specification,
                       section 11.1; integration notes, section 8)
TopMetal2 straps       24 um to 16 um at the top, so that TopMetal2 holds its 70%
                       maximum: 53.4% over the die less the keep-out, against 78.8%
Timing repair          sizing, buffers on slow drivers and hold delay cells under
                       the kit's Liberty 0.1.4 with 1.15 times the capacitance for
                       the fill (flow/fill/repair_fill.tcl)
Sign-off               signoff/bfn_pfb_fill.toml and signoff/bfn_top_fill.toml:
                       the base levels' limits, modes and port budgets, a frozen
                       table on the start database with each exception named,
                       and goals derived in the run records pfb_fill_2 and
                       top_fill_2
Own checks             the density check of the top (``make density-top``) and
                       the fill timing check (``make fill-timing``); flat timing
                       reads the extractions with fill; the other own checks
                       move to the fill levels
make signoff           builds and signs off all five levels, and runs the own
                       checks on the fill levels
make handoff           takes the views of the fill levels by default: GDS with
                       fill, LEF, Liberty and SPEF per corner from the extraction
                       with the fill tied to VSS, netlists with the spares, SDC
                       by mode
CI                     lock and design of both fill levels, ``--early`` on the
                       placed partition and on the ECO's synthesized netlist
Documents              specification section 11, design review rows R10 to R14,
                       integration notes section 8 (density, spares, what the
                       chip must still do)
=====================  ==============================================================

The build scripts of the frozen levels differ from release 1.1 (commit
fe69971) in three view scripts, which take an optional extraction
(``VIEW_SPEF``) so that the fill levels' views can see the fill, and in
the removal of the fill margin script, whose table the fill timing check
replaces (run record frozen_scripts_1). The frozen levels' views are
written as before.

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
Flow                   flow/ (constraints and hooks by level, the top's ECO,
                       flow/fill/ for the fill levels)
Sign-off               signoff/ (configuration of five levels, locked limits,
                       open items)
Own checks             scripts/ and the Makefile targets that make signoff runs
Records                runs/ (run table, run records, sign-off record, pictures)
=====================  ==========================================================

``make handoff`` collects the views of the fill levels from the databases
that ``make signoff`` built: the GDS of each level with its fill, the LEF
abstracts (the partition's pins are unchanged from 1.0.1), Liberty at the
slow, typical and fast corners, the final netlists with the spares, SPEF
at both sign-off corners from the fill timing check's extraction with the
fill tied to VSS, one SDC per mode, the grid reports at 1.25 times peak
and the logs of the BIST and TAP runs of the final netlists, with a
manifest of sizes, checksums, producing runs, the commit, the levels and
the release. On make_signoff_10 it gave PASS with 27 files, commit 3353a93, the
verdicts of bfn_pfb_fill and bfn_top_fill OPEN and release 1.2 in its
manifest.

4 Open items
============

signoff/pending holds four items, all of which the run showed as listed
and none of which is met:

- ``bfn_pfb_fill``, drc TM2.c: the partition's TopMetal2 density is 0%
  against the 25% minimum, because that layer is the top's grid over the
  partition (specification, section 8.1), and fill there would lie under
  the top's straps. The top's TopMetal2 (53.44% over the die less the
  keep-out) is judged by the density check. The level is therefore
  SIGNOFF OPEN, which the release's plan did not foresee: it asked for
  SIGNOFF PASS with the density rules at the partition;
- ``bfn_top_fill``, drc metal1_pin_Offgrid: sign-off vouches for a
  partition's GDS only from a passing run of that partition, so it checks
  the partitions inside, and there it flags the Metal1 pin shapes of the
  kit's SRAMs, which lie off the 5 nm grid (7,168 markers, all inside the
  12 SRAMs of the four partitions);
- ``bfn_top_fill``, lvs inside/bfn_pfb: for the same reason sign-off
  cannot compare the partitions inside the top. The partition's own lvs
  passed on the same GDS;
- view-arcs: at the fill levels the slow and typical Liberty views are
  written from the extraction with the fill, while the check holds them
  to sign-off's port slack, whose extraction leaves the fill out. 4 of 8
  port checks of ``bfn_pfb_fill`` fail (all at the typical corner, by up
  to 0.033 ns) and 16 of 24 of ``bfn_top_fill`` (typical, and slow at the
  TAP ports, by up to 0.23 ns). The checks of the fast views, written without fill,
  pass.

``bfn_top_fill`` is therefore SIGNOFF OPEN as well, on these two items
and on its levels check, which reads the partition's open run.

The following weaknesses are known:

- under the kit's Liberty revision 0.1.4 the partition's hold margin in
  flat timing with fill is +0.003 ns at the fast corner, on input-port
  paths of ``col_data`` (+0.044 ns under the platform's 0.1.3, which
  sign-off reads);
- in two of five further mutant draws of the ECO level (seeds 2 and 3)
  fewer than 85% were caught (runs/mutants.rst, section 6), and one draw
  found that the BIST snapshot of the TAP needs no reset to pass
  (section 5). The bench is unchanged since release 1.1;
- in the 1.0.1 databases that the fill levels start from, one gate at
  the top and one in the partition stay within 10% of the antenna limit
  by the router's reading (release 1.1 notes); the strict checks of the
  fill levels' GDS pass every gate;
- the slow-corner allowance of the view arcs check is up to 4% of the arc,
  because the flow's slow views use the kit's Liberty 0.1.4 and sign-off
  reads the platform's 0.1.3;
- the keep-out's density windows read 0% until the chip's process monitor
  fills them (integration notes, section 8).

5 Own checks
============

The own checks run on the fill levels, which ship: scan shift through the
11 chains, the BIST and TAP runs of the final netlists, flat timing under
both Liberty revisions with the fill, the fill timing check at both
levels, the grid report and current density at 1.25 times peak on the
narrowed grid, strict antennas at both levels, TopMetal2 spacing, the
plain channels, the column path, clock arrival, the views checks and
view arcs, and the top's density check. The following still run on
earlier levels:

- the four-state run and the SRAM probe runs, on the ECO's patched RTL,
  since the fill levels change no source;
- the floorplan check, on the placed 1.0.1 partition, since the fill
  level has no placement stage;
- sign-off of ``bfn_pfb``, ``bfn_top`` and ``bfn_top_eco``, and the views
  checks, pin access run and clock slew of the levels whose views the
  fill levels' builds read, since the fill levels start from their
  databases. The fill levels write and check views of their own, and the
  filled top runs its own pin access run and clock slew check.

Each new own check was run once on a broken input and failed
(runs/own_checks.rst).

6 Not run
=========

The following were not run for this release:

- scan capture on the final netlist, and the views in mbist and shift,
  as in release 1.1;
- the kit's extra rules at the top, which a release of over 10,000 cells
  leaves out;
- the whole GDS of the chip: the keep-out's density and the fill between
  this block and the rest of the chip are the chip's;
- a comparison of the GDS files shape by shape against the development
  builds: they differ in their bytes by the time written into each.
