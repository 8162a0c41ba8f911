.. ===========================================================================
   make_signoff_6.rst : sixth whole make signoff, release 1.0.1
   ===========================================================================

###################################
make_signoff_6
###################################

1 Run
=====

``make signoff`` was started at 16:50 on 2026-12-26 from a clean clone of
commit abbef3f, with build/ empty, an empty HOME, 8 threads and
SIGNOFF_RECORD unset, in a clone beside the project's locked limits, so
that sign-off checked lock at both levels and both levels checked their
figures against those in runs/signoff.csv. The clone was not changed
during the run. It ended at 20:29 with exit status 0, after 3 h 39 min;
the partition's sign-off ran beside the top's build, as
scripts/make_signoff.sh orders them. ``make handoff`` was then run in the
same clone, with the same empty HOME.

Both levels gave SIGNOFF PASS: the partition with 30 checks, lock and
record (15 of 15) among them, and the top with 31 checks, lock and record
(16 of 16) among them. All 20 steps of scripts/make_signoff.sh passed
(section 2), the views checks of both levels inside the build steps among
them.

Commit abbef3f differs from f69e277, for which make_signoff_5 stands, only
in README.md, doc/ and runs/, where runs/signoff.csv took the top's
figures that make_signoff_5 recorded, which this run checked. The commit
that adds this record changes only README.md, doc/ and runs/ as well, and
leaves runs/signoff.csv as it is.

2 Steps
=======

The steps are given in the following table, from the run's log (each
step's exit status and last line, shortened).

====================  ======  =====================================================================================
Step                  Status  Result
====================  ======  =====================================================================================
build-pfb             pass    53 min; views of bfn_pfb written from 6_final
check-floorplan-pfb   pass    0 min; FLOORPLAN CHECK PASSED
four-state            pass    0 min; PASS 0 unknown values in 130194 checked samples
sram-faults           pass    0 min; PASS 2 runs with SRAM probes on the RTL (bist, handshake), 54 s
antenna-pfb           pass    16 min; check_antenna_strict: PASS, no gate over the ratio of 200 without a diode
build-top             pass    85 min; 6_final fast worst clock slew 0.041 ns over 3383 register clock pins
signoff-pfb           pass    98 min; SIGNOFF PASS bfn_pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
em-pfb                pass    0 min; check_grid_em_signoff: PASS, worst 17.2% of the bar (VSS Metal1)
column-path           pass    0 min; PASS column path 4 cycles from 208 pins to 192 column register bits
tm2-top               pass    1 min; check_tm2_spacing: PASS
channels-top          pass    0 min; PASS plain channels at most 40.0 um
fill-margin           pass    4 min; 16 figures in build/checks/fill_margin.txt
scan-sim              pass    20 min; PASS 11 chains, 36450 scan flops, 4273-cycle shift matches
antenna-top           pass    49 min; check_antenna_strict: PASS, no gate over the ratio of 200 without a diode
signoff-top           pass    36 min; SIGNOFF PASS bfn_top: 31 passed; not applicable: frozen, rebuilt, faults
netlist-sim           pass    18 min; PASS 2 bench runs on the netlist (bist, tap), 15 SRAMs, 1134 s
em-top                pass    1 min; check_grid_em_signoff: PASS, worst 48.6% of the bar (VDD source at S3)
grid-report           pass    2 min; grid_report: PASS
flat-timing           pass    9 min; PASS flat timing: 24 sessions, worst setup 0.084 ns, worst hold 0.004 ns
view-arcs             pass    5 min; VIEW ARCS CHECK PASSED: 8 port checks (partition), 20 (top)
clock-arrival         pass    1 min; PASS clock arrival: 3 corners, 4 partitions
====================  ======  =====================================================================================

``make handoff`` gave ``handoff: PASS, 27 files in build/handoff
(MANIFEST.tsv), commit abbef3fface0``, with both sign-off verdicts PASS in
its manifest.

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

Every figure in the sign-off reports (report.json) of both levels equals
that of make_signoff_5, apart from the RTL simulation time. The final DEF
of both levels and the partition's three Liberty views are identical
(MD5) to those of make_signoff_5. The GDS files in the hand-off differ
from make_signoff_5's only in the date fields of their library and
structure records (a record-by-record reading of both files), and the
SPEF files only in their date line. The output of flat-timing,
fill-margin, grid-report, em-top, em-pfb, both antenna steps, column-path
and channels-top is the same as in make_signoff_5, and that of view-arcs
and clock-arrival the same as in their runs by hand on make_signoff_5's
outputs, apart from the paths. Excerpts of the logs are in
make_signoff_6_excerpts.txt.

4 Not run or not checked
========================

- the kit's extra rules and density rules at the top, which a release of
  over 10,000 cells leaves out, and metal fill at either level;
- scan capture on the final netlist, and the views in mbist and shift
  (integration notes, section 7).
