.. ===========================================================================
   release.rst : contents and open items of release 1.2.1
   ===========================================================================

###############################
jijiga-bfn release 1.2.1
###############################

1 Release
=========

Release 1.2.1 mends three faults of the top's RTL and lays the top out
again. The four partitions take the top's TAPS, so the bank at TAPS = 6
or 7 sums TAPS taps. A configuration beat is judged against the swap's
pending state at its own pin cycle, so a header in the last two pin
cycles of frame F + 1 is dropped while a swap is pending (interface
specification, section 4.2). The request kind and inject bits of the TAP
and the core's status holding register have no reset, and neither have
the core's request synchronizer, acknowledge and handshake, so
``trst_n`` and ``rst_n`` no longer change the data of a qualified
crossing while the other side can see its qualifier: a request answered
before an ``rst_n`` keeps its snapshot, and a copy that a reset may have
met is never answered (interface specification, section 6.3). The mends
are patches in eco/ on a copy of rtl/, which stays as frozen for 1.0.1,
and the partition's RTL does not change. At TAPS = 8 the synthesized
netlist is unchanged by the TAPS mend (run record top_mends_1).

``bfn_top`` is built from the patched copy, which also holds the TDO
enable of release 1.1, so the ECO level ``bfn_top_eco`` is no longer
built. Its script eco/tdo_en.tcl stays in eco/ and runs at commit 4af9bd7
(``make build-eco``). The top's flow bounds ``rst_n`` to the partitions'
pins in shift mode and repairs hold on the routed top with a margin of
0.17 ns (run record top_mends_3). ``bfn_top_fill`` is built on the new
top with the fill level's steps of release 1.2. The partition levels
``bfn_pfb`` and ``bfn_pfb_fill`` are those of release 1.2.

The figures of this release come from the development run top_mends_4,
in which every level was built again from committed files in a checkout
whose build folder was empty, on commit 1438dd3 (run record
top_mends_4). ``bfn_pfb`` gave SIGNOFF PASS (30 checks), ``bfn_pfb_fill``
SIGNOFF OPEN on TM2.c as in release 1.2 (30 passed) and ``bfn_top``
SIGNOFF PASS (30 checks, figures recorded), and ``bfn_top_fill`` SIGNOFF
OPEN (28 passed, lock, frozen 7 of 7 and goals 8 of 8 among them, figures
recorded) on the listed drc and lvs items inside the partitions and on
its levels check. No whole ``make
signoff`` from a clean clone has been made of release 1.2.1, so it is not
signed off.

2 Changes since 1.2
===================

The changes since release 1.2 are given in the following table.

=====================  ==============================================================
Part                   Change
=====================  ==============================================================
RTL mends              eco/taps_rtl.patch, eco/pending_rtl.patch,
                       eco/crossing_rtl.patch and eco/handshake_rtl.patch on
                       ``bfn_top``, ``bfn_cfg``, ``bfn_tap`` and ``bfn_mbist``,
                       applied after the TDO enable patch (``make eco-src``);
                       ``make unmended-src`` leaves them out
Tests                  a header at every cycle of slot 15 of frame F + 1 in the
                       bench's packets run; ``make taps-sim`` (TAPS 6, 7 and 8
                       against the model); ``make crossing-sim`` (the qualified TAP
                       crossings under both resets in every phase of a handshake,
                       with TCK at 100, 200, 300 and 400 ns), which CI now runs
Top                    laid out again from the patched copy; ``tdo_en`` is placed
                       by the pin placer, four tracks above ``tdo``; in the flow's
                       mode ``rst_n`` is bounded to the partitions' ``rst_n`` pins
                       at 5.1 ns, and the repair on the routed top keeps 0.17 ns of
                       hold margin
Fill level of the top  built on the new top; its frozen table names the five cells
                       that the repair ahead of the fill sized up and moved
Sign-off               signoff/bfn_top.toml takes the patched design and the
                       ``tdo_en`` budget; the crossing reasons of the kind, inject
                       and holding registers state their loading without reset and
                       the acknowledge's fall; signoff/bfn_top_eco.toml is removed
make signoff           four levels; the ECO build and its sign-off are gone, and
                       the top's sign-off runs while its fill level is built; the
                       detailed route starts again when the tree's database changes
Documents              interface specification sections 4, 5, 6 and 8 state eleven
                       outcomes that were open, and section 6.3 that ``rst_n`` does
                       not lower an acknowledge; integration notes refer to it
=====================  ==============================================================

The changes of release 1.2 against release 1.1, which brought the fill
levels, are given in the following table. They left the RTL, the benches
and the build scripts of the three earlier levels unchanged.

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
Patches                eco/ (RTL and bench patches for ``tdo_en``, the mends of
                       the top and their tests, the SDC of ``tdo_en``;
                       the ECO script of release 1.1, not run)
Flow                   flow/ (constraints and hooks by level, the top's timing
                       repair after routing, flow/fill/ for the fill levels)
Sign-off               signoff/ (configuration of four levels, locked limits,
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
manifest. On the development run top_mends_4 it gave PASS with 27 files
and commit 1438dd3 in its manifest.

4 Open items
============

signoff/pending holds five items. The first four are those of release
1.2, and their figures are those of make_signoff_10 unless a run of
release 1.2.1 is named:

- ``bfn_pfb_fill``, drc TM2.c: the partition's TopMetal2 density is 0%
  against the 25% minimum, because that layer is the top's grid over the
  partition (specification, section 8.1), and fill there would lie under
  the top's straps. The top's TopMetal2 is judged by the density check.
  The level is therefore SIGNOFF OPEN;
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
  port checks of ``bfn_pfb_fill`` failed (all at the typical corner, by up
  to 0.033 ns) and 14 of 24 of ``bfn_top_fill`` (typical, and slow at
  ``tms`` and ``tdi``, by up to 0.18 ns, run top_mends_4). The checks of the fast views, written
  without fill, passed;
- flat-timing: on the top of run top_mends_4, flat timing with fill
  passes under the platform's Liberty 0.1.3, which sign-off reads, and in
  shift mode under both revisions, since ``rst_n`` now reaches the
  partitions in time (+0.356 ns under 0.1.4). Under the kit's Liberty
  0.1.4 hold is -0.011 ns at one endpoint at the fast corner in every
  mode, from ``scan_in[4]`` to a scan flop of ``u_pfb2`` (+0.054 ns under
  0.1.3).

``bfn_top_fill`` is therefore SIGNOFF OPEN as well, on the two items of
its own and on its levels check, which reads the partition's open run.

The following weaknesses are known:

- under the kit's Liberty revision 0.1.4 the partition's hold margin in
  flat timing with fill was +0.003 ns at the fast corner, on input-port
  paths of ``col_data`` (+0.044 ns under the platform's 0.1.3, which
  sign-off reads), in make_signoff_10;
- the filled top's setup slack is +0.179 ns in sign-off and +0.174 ns
  with fill, and setup first fails at 1.07 times the fill's capacitance
  (+0.215 ns and more than 1.10 on the release 1.2 top);
- in two of five further mutant draws of the release 1.1 top (seeds 2
  and 3) fewer than 85% were caught (runs/mutants.rst, section 6). With
  the mends, survivor 91 of the default draw is caught only by
  crossing-sim, which the mutant check does not run (runs/mutants.rst,
  section 7);
- one gate in the partition and one at the top (``hold17246/A``, 185.21 of
  200 on Metal2) stay within 10% of the antenna limit by the router's
  reading;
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
view arcs, and the top's density check. The four-state run, the SRAM
probe runs, taps-sim and crossing-sim run on the patched RTL, since the
fill levels change no source, and the floorplan check on the placed
partition, since the fill level has no placement stage.

On release 1.2.1 these passed in the development run top_mends_4: scan
shift (11 chains, 36,453 scan flops), the BIST and TAP runs of the filled
top's netlist, the four-state run (0 unknown values in 130,994 samples),
the SRAM probe runs, taps-sim, crossing-sim (0 violations in 17,536
points), the column path, TopMetal2 spacing, the plain channels
(40.0 um), the fill timing check at both levels, current density at both
levels (53.8% and 19.6% of the bar), the grid report (1.128% VDD and
1.046% VSS at 1.25 times peak), clock arrival, the strict antenna check
of the partition and the views checks and clock slew of both tops.
view-arcs fails, as listed. Flat timing with fill passes under Liberty
0.1.3 and in shift mode, and fails in hold under 0.1.4 by 0.011 ns at one
endpoint (listed). ``make handoff`` passed with 27 files, and the top's
density check passed (50 markers, none judged failing; TopMetal2 53.44%
over the die less the keep-out), as did the top's strict antenna check
(no gate over 200 without a diode).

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
