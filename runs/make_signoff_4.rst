.. ===========================================================================
   make_signoff_4.rst : fourth whole make signoff
   ===========================================================================

###################################
make_signoff_4
###################################

1 Run
=====

``make signoff`` was started at 00:25 from a clean clone of commit
e1e7aa3, with build/ empty, an empty HOME, 8 threads and
SIGNOFF_RECORD=bfn_top. The partition's sign-off therefore checked its
figures against runs/signoff.csv as make_signoff_3 had recorded them, and
the top's sign-off wrote its own. The run differs from make_signoff_3 in
three ways:

- ``make signoff`` starts the top's sign-off only after the partition's
  has passed (since commit 6a6926b);
- after the last detailed route of each level, flow/common/antenna_margin.tcl
  gives every gate whose cumulative antenna ratio lies within 10 % of the
  limit a diode beside it, then the next drive, and routes those nets again;
- flat timing runs four sessions at a time.

The invocation ended at 03:25 with every step passed; excerpts of its
logs are in runs/make_signoff_4_excerpts.txt. A clean-clone ``make ci``
of the same commit, with an empty HOME, passed in 11 minutes beside it
(ci_e1e7aa3 in runs/runs.csv).

2 Steps
=======

The steps are given in the following table, from build/checks/signoff.status
and each step's last line.

====================  ======  ==============================================================
Step                  Status  Result
====================  ======  ==============================================================
build-pfb             pass    48 minutes
check-floorplan-pfb   pass
four-state            pass    0 unknown values in 130,194 samples
sram-faults           pass    bist and handshake with the SRAM probes, 15 faults reported
antenna-pfb           pass    no gate over the ratio of 200 without a diode
build-top             pass    72 minutes; worst register clock pin 0.041 ns (fast), 0 over 0.150 ns
signoff-pfb           PASS    SIGNOFF PASS bfn_pfb, 29 checks, record among them
em-pfb                pass    17.2 % of the bar (VSS Metal1)
column-path           pass    4 flops from 208 pins to 192 column register bits
tm2-top               pass
channels-top          pass    at most 40.0 um
scan-sim              pass    11 chains, 36,450 scan flops, 4,273-cycle shift
signoff-top           PASS    SIGNOFF PASS bfn_top, 29 checks (record N/A: recording)
netlist-sim           pass    bist and tap on the final netlists, 15 SRAMs
em-top                pass    48.4 % of the bar (VDD landing of tap S3)
antenna-top           pass    no gate over the ratio of 200 without a diode
grid-report           pass    drop and current at 1.25 times peak within their bars
flat-timing           pass    24 sessions; worst setup +0.084 ns, worst hold +0.004 ns
====================  ======  ==============================================================

Both sign-off runs give lock as N/A, because a clone outside the project's
working tree has no copy of the locked limits to compare with. ``signoff
lock`` in the working tree gives LOCK PASS on the same files.

3 Sign-off figures
==================

The main figures of the two sign-off runs are given in the following table
(build/signoff/bfn_pfb/report.json and build/signoff/bfn_top/report.json).

=========================  ========================  ==========================
Figure                     bfn_pfb                   bfn_top
=========================  ========================  ==========================
Setup, worst mode          +0.166 ns (slow)          +0.195 ns (slow)
Hold, worst mode           +0.048 ns (fast)          +0.056 ns (fast)
Clock pin slew, typical    73.3 ps                   60.4 ps
Port skew, slow            0.112 ns                  0.143 ns (clk)
Static IR drop, peak       0.039 % (VDD and VSS)     0.693 % (VDD), 0.647 % (VSS)
Power, workload            59.61 mW                  293.32 mW (each partition
                                                     counted at 59.61 mW)
Logic cells                35,470                    18,112 (159,992 all levels)
Utilization                58.3 %                    63.7 %
Coverage                   97.6 % lines, 97.0 %      98.2 % lines, 95.9 %
                           branches                  branches
Mutants                    86.7 % all, 85.0 %        90.0 % all, 85.0 % control
                           control
DRC, LVS, antennas         clean                     clean
=========================  ========================  ==========================

The partition's record check passed 15 of 15 figures against the record
of make_signoff_3. The antenna margin changed the partition's routing in 12
places, and its figures moved by less than the record's rounding (the
wire length from 1.94001e+06 to 1.94006e+06 um). The top's figures were
written to runs/signoff.csv and committed (95ff33f).

The surviving mutants are 11, 13, 20 and 26 of the whole draw and 92, 97
and 105 of the control draw in the partition, and 2, 4 and 17 and 90, 92
and 110 at the top, as listed in runs/mutants.rst; 4, 90 and 110 are
killed by the SRAM probe runs.

4 Antenna margin
================

The flow's log of each level gives the gates within 10 % of the antenna
limit after the last detailed route, as given in the following table.

===================  =====  =======  =====  ==================================================
Stage                Found  Diodes   Left   Left over, cumulative ratio of 200
===================  =====  =======  =====  ==================================================
bfn_pfb, route       12     12       1      SCD of u_coefu.write_data[8] at 188.54 (Metal2)
bfn_top, ECO         27     27       4      2 sized up; SCD and D pins of spine and hub flops,
                                            182.93 to 194.50 (Metal2)
bfn_top, slew ECO    4      4        2      SCD of u_colin.pin_data_q[151] at 190.06 and of
                                            u_cto.tag_q[13] at 193.01 (Metal2)
===================  =====  =======  =====  ==================================================

The gates left are scan flops at their largest drive. The strict antenna
check then found no gate over 200 without a diode at either level, where
make_signoff_3 had found 200.4 and 200.1. The slew ECO gave a second diode
to gates that already had one from the ECO before it; this costs area
only.

5 Flat timing
=============

Flat timing read both levels' sign-off netlists and extractions, with the
partitions linked in, one sta session per level, revision, corner and
mode. The worst figures are given in the following table.

=========  ========  =========  =========
Level      Revision  Setup      Hold
=========  ========  =========  =========
top        0.1.3     +0.134 ns  +0.052 ns
top        0.1.4     +0.098 ns  +0.019 ns
partition  0.1.3     +0.166 ns  +0.048 ns
partition  0.1.4     +0.084 ns  +0.004 ns
=========  ========  =========  =========

The whole hierarchy therefore meets setup and hold under both revisions of
the kit's standard-cell Liberty. The partition's hold under 0.1.4 has
4 ps of margin.

6 Runs on the same databases
============================

- ``signoff run --release`` on the partition (build/signoff/release_pfb):
  SIGNOFF PASS, release true, 29 checks.
- ``signoff run --release`` on the top (build/signoff/release_top),
  started at 03:29 on its own: SIGNOFF PASS, release true, 30 checks. It
  left out the kit's extra rules (a release of over 10,000 cells) and the
  density rules, and took the partitions (passed in their own run) and the
  kit's SRAMs as black boxes in drc and lvs. Its record check compared the
  layout with the figures that the top's sign-off of this run had written
  from it, so it shows no rebuild.
- ``make handoff``: PASS, 27 files in build/handoff with MANIFEST.tsv,
  commit e1e7aa34c1df, both sign-off verdicts PASS.
- scripts/draw_floorplan.py drew runs/top_floorplan.png from the top's
  6_final.odb.

7 Rebuild of the top
====================

A rebuild of the top was made from a clean clone of commit 95ff33f, which
holds the top's figures recorded by this run in runs/signoff.csv. To fit
the session, the clone took this run's partition (build/pfb and
build/signoff/bfn_pfb) as copies, and ran ``make build-top`` at 8 threads
from 03:19 and then ``signoff run signoff/bfn_top.toml`` without
--record, with an empty HOME. The top's final netlist and DEF came out
identical to this run's (equal MD5 sums of 6_final.v and 6_final.def).
The sign-off gave SIGNOFF PASS bfn_top with 30 checks, record among them,
16 of 16 figures equal to the recorded ones (setup +0.195 ns, hold
+0.056 ns, 293.32 mW). The partition was not rebuilt in this clone; its
rebuild check is the record check of this run against make_signoff_3's
figures (section 3).

8 Not run
=========

- The first attempt at ``signoff run --release`` on the top, started at
  02:33 beside the top's sign-off and the partition's release run, was
  stopped by the machine running out of memory: the kernel killed its
  main process at 02:45, after 20 checks had passed and before drc, lvs
  and mutants ended. The second attempt is the one in section 6.
- No whole ``make signoff`` has yet been run with the record of both
  levels committed and neither level recording.
