.. ===========================================================================
   make_signoff_10.rst : whole make signoff of release 1.2
   ===========================================================================

###################################
Run make_signoff_10
###################################

1 Run
=====

make_signoff_10 is the ``make signoff`` of release 1.2. It was started at
02:36 on 2026-12-28 from a clean clone of commit 3353a93 beside the
locked limits, with build/ empty, an empty HOME and SIGNOFF_RECORD unset,
so that all five levels checked lock and their figures against
runs/signoff.csv. The clone was not changed during the run, and nothing
else ran on the machine beside it but a memory sample every 30 s. It
ended at 10:03 after 7 h 27 min, with exit status 2 from view-arcs alone
(a listed miss). ``make handoff`` was run in the same
clone with the same HOME beside the last own checks.

Commit 3353a93 differs from e12633b, on which the resumed rehearsal
make_signoff_9 ran its later steps, in scripts/make_signoff.sh (the
filled top's sign-off waits for the two other tops' sign-offs, commit
1cdf4de) and in README.md and runs/. The commit that adds this record
changes only README.md, doc/, runs/ and adds scripts/run_excerpts.sh,
which ``make signoff`` does not use, and leaves runs/signoff.csv as it
is.

2 Results
=========

The three start levels gave SIGNOFF PASS and both fill levels SIGNOFF OPEN on the listed items. Every own step passed but view-arcs (listed miss). The steps are given in the following table, in the order in
which they ended, with the tool's last line and each level's sign-off
verdicts in runs/make_signoff_10_excerpts.txt (scripts/run_excerpts.sh, which was seen to stop with exit 1 on a
clone without the fill levels' sign-off logs).

====================  ======  =====================================================================
Step                  Status  Result
====================  ======  =====================================================================
eco-src               pass    patched copies of rtl/ and tb/ under build/eco/src
build-pfb             pass    64 min; views of bfn_pfb from 6_final
check-floorplan-pfb   pass    FLOORPLAN CHECK PASSED (placed 1.0.1 partition)
four-state            pass    ECO sources: 0 unknown values in 130,994 samples
sram-faults           pass    ECO sources: bist and handshake with the SRAM probes, 98 s
build-pfb-fill        pass    50 min (4 threads); views of bfn_pfb_fill
build-top             pass    78 min; the 1.0.1 top, its views and clock slew
signoff-pfb           pass    86 min; SIGNOFF PASS bfn_pfb, 30 checks, lock and record 15 of 15
build-eco             pass    10 min; the ECO level, its views and clock slew
signoff-pfb-fill      open    61 min; SIGNOFF OPEN bfn_pfb_fill, 30 passed, lock, frozen 7 of 7,
                              goals 7 of 7 and record 15 of 15 among them; open: drc (TM2.c,
                              listed)
fill-timing-pfb       pass    12 sessions, setup margin over 1.10 times the fill
em-pfb                pass    worst 19.6 % of the bar (VSS Metal1)
build-top-fill        pass    36 min; the filled top's layout and front-end fill
views-top-fill        pass    4 min; views, views check, pin access, clock slew (0 of 3,412 pins
                              over 0.150 ns)
antenna-pfb           pass    18 min; no gate over 200 without a diode
scan-sim              pass    fill netlist: 11 chains, 36,450 scan flops, 4,273-cycle shift matches
netlist-sim           pass    fill netlist: bist and tap, 15 SRAMs, 1,166 s
signoff-top           pass    58 min; SIGNOFF PASS bfn_top, 31 checks, lock and record 16 of 16
signoff-eco           pass    62 min; SIGNOFF PASS bfn_top_eco, 32 checks, lock, frozen 7 of 7,
                              goals 7 of 7 and record 16 of 16
signoff-top-fill      open    136 min; SIGNOFF OPEN bfn_top_fill, 29 passed, lock, frozen 7 of 7,
                              goals 8 of 8 and record 16 of 16 among them; open: drc and lvs
                              (both listed), levels (the partition's run is open)
column-path           pass    fill netlist: 4 cycles, 208 pins to 192 register bits
tm2-top               pass    fill layout
channels-top          pass    fill layout: at most 40.0 um
em-top                pass    worst 53.9 % of the bar (VSS source at (45.00, 1845.48))
fill-timing-top       pass    12 sessions, setup margin over 1.10 times the fill
grid-report           pass    1.129 % (VDD), 1.048 % (VSS) at 1.25 times peak for both levels
view-arcs             fail    4 of 8 partition and 16 of 24 top port checks, at the typical corner
                              and at the slow TAP ports (listed miss, signoff/pending)
clock-arrival         pass    slow clk mean 3.841 ns, partition pins -0.608 to -0.459 ns
flat-timing           pass    with fill, 24 sessions: worst setup +0.047 ns, hold +0.003 ns
density-top           pass    41 min; 50 markers, all in windows that overlap the keep-out
antenna-top           pass    57 min; fill GDS: no gate over 200 without a diode
====================  ======  =====================================================================

The final DEFs of all five levels (``bfn_pfb``, ``bfn_pfb_fill``,
``bfn_top``, ``bfn_top_eco`` and ``bfn_top_fill``) are identical by MD5 to
those of the development builds, which the run records pfb_fill_2 and
top_fill_2 and make_signoff_8 describe, so the build repeats exactly at
the thread counts that ``make signoff`` sets. Every level checked its
recorded figures without ``--record``, and each matched (record 15 of 15
at the partitions, 16 of 16 at the tops).

``make handoff`` ran in the same clone at 09:19, beside the last own
checks, and passed:

.. code-block:: text

   handoff: PASS, 27 files in build/handoff (MANIFEST.tsv), commit 3353a93f2b45

Its manifest names the sign-off verdicts ``bfn_pfb_fill OPEN,
bfn_top_fill OPEN`` and release 1.2.

3 Time and memory
=================

The critical path ran through the 1.0.1 partition (64 min), the 1.0.1
top (78), the ECO (10), the filled top's layout (36), the sign-offs of
``bfn_top`` and ``bfn_top_eco`` side by side (62), the filled top's
sign-off alone (136) and the top's KLayout checks after it. Two findings
for a later change of scripts/make_signoff.sh:

- the sign-offs of ``bfn_top`` and ``bfn_top_eco`` start only after the
  filled top's layout, although they need only their own databases and
  the 1.0.1 partition's sign-off, which had ended at 05:06. That cost 36
  minutes of the critical path;
- the filled top's sign-off took 136 minutes at ``-j 4``, against 103 in
  make_signoff_9. Its drc ended after 6,723 s against 4,962 s.

The highest memory in use was 43.2 GB of 47 GB (a sample every 30 s),
during the filled top's sign-off. No process was killed.

4 Not run
=========

Apart from the checks that the release notes list as not run (section
6), the following were not run in this record:

- a comparison of the GDS files shape by shape against the development
  builds: they differ in their bytes by the time written into each;
- ``.ci/run`` beside the run, so that the run had the machine to itself.
