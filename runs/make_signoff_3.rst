.. ===========================================================================
   make_signoff_3.rst : third whole make signoff
   ===========================================================================

###################################
make_signoff_3
###################################

1 Run
=====

``make signoff`` was started at 21:19 from a clean clone of commit
55e07ae, with build/ empty, an empty HOME, 8 threads and
SIGNOFF_RECORD=1. It was the first whole run with hold repair on the
platform's fast view, the clock buffer twins and the SRAM probes outside
the sign-off bench. The session's work was committed before its last
steps (top sign-off, em-top, grid report, flat timing) had ended, so
this record gives what had finished, as listed below, and the hand runs
made on its outputs.

2 Steps
=======

The steps that had ended are given in the following table, from
build/checks/signoff.status and each step's last line.

====================  ======  ==========================================================
Step                  Status  Result
====================  ======  ==========================================================
build-pfb             pass    31 minutes
check-floorplan-pfb   pass
four-state            pass    0 unknown values in 130,194 samples
sram-faults           pass    bist and handshake with the SRAM probes, 15 faults reported
antenna-pfb           FAIL    1 net over the ratio of 200: 200.4
build-top             pass    52 minutes; the ECO's antenna rounds ended clean
column-path           pass    4 flops from 208 pins to 192 column register bits
tm2-top               pass
channels-top          pass    at most 40.0 um
signoff-pfb           PASS    SIGNOFF PASS bfn_pfb, 28 checks (record N/A: recording)
em-pfb                pass    17.2 % of the bar (VSS Metal1)
scan-sim              pass    11 chains, 36,450 scan flops, 4,273-cycle shift
netlist-sim           pass    bist and tap on the final netlists, 15 SRAM faults reported
antenna-top           FAIL    2 nets over 200: 200.4 in bfn_pfb, 200.1 in bfn_top
signoff-top           open    see section 4
====================  ======  ==========================================================

3 Partition
===========

The partition's sign-off passed every check. Its main figures are given
in the following table (build/signoff/bfn_pfb/report.json).

=========================  ===================================
Figure                     make_signoff_3
=========================  ===================================
Setup, worst mode          +0.166 ns (slow)
Hold, worst mode           +0.048 ns (fast)
Clock pin slew, typical    73.3 ps
Port skew                  0.112 ns (slow)
Static IR drop             0.039 % (VDD), 0.039 % (VSS)
Power, workload            59.61 mW
Logic cells                35,470
Utilization                58.3 %
Coverage                   97.6 % lines, 97.0 % branches
Mutants                    86.7 % all, 85.0 % control
DRC, LVS, antennas         clean
=========================  ===================================

A sign-off run with --release on the same databases (build/signoff/
release_pfb) gave SIGNOFF PASS with release true, 29 checks, record among
them within its 2 %. Both runs read the same layout, so this record check
shows no rebuild.

Flat timing of the partition alone (scripts/flat_timing.sh with
FLAT_LEVELS=partition on sign-off's netlist and extraction, run by hand
beside the make run) passed all 12 sessions. The following table gives
the worst figures.

=========  ==============  ==============
Revision   Setup           Hold
=========  ==============  ==============
0.1.3      +0.166 ns       +0.048 ns
0.1.4      +0.084 ns       +0.006 ns
=========  ==============  ==============

4 Top
=====

The top's flow gave a final report in the func mode of setup +0.165 ns
and hold +0.058 ns (kit slow view, scaled extraction). The slew stage
buffered 5 SRAM inputs in its first round and found nothing in its
second, and no register clock pin was over its bar. The worst register
clock pin, from make clock-slew-top, was 0.093 ns at the slow corner,
0.060 ns at typical and 0.041 ns at fast, after the tree and after
routing alike, with none over 150 ps.

The top's sign-off was started by make_signoff.sh while the partition's
sign-off was still running. Every check that had ended when this record
was written passed (design, size, structure, equiv, bench, placement,
antenna, crossings, coverage, grid, parasitics, electrical, slack, power,
corners, routing, constrained, clocks, exceptions, sdc, ir, gatesim,
macros, rtl, mutants) except lvs, which ended in an error::

    ERROR lvs  12 of 13 items passed
      error inside/bfn_pfb: nothing shows that this macro is clean: give its
      SPICE as netlist, or give its gds and sign that off first

The partition's sign-off passed 9 minutes after the top's began, so the
top's LVS found no clean partition. make_signoff.sh now waits for the
partition's sign-off before it starts the top's. A sign-off run of lvs
alone on the same databases was started after the partition had passed
(build/signoff/top_lvs_after); its result was not in when this record was
written. The top's mutants were 27 of 30 all, with survivors 2, 4, 17,
90, 92 and 110 listed in runs/mutants.rst (4, 90 and 110 are killed by
the SRAM probe runs).

5 Not run or not finished
=========================

- The rest of the top's sign-off (drc, levels, goals, record), em-top,
  the grid report and flat timing of the top had not ended.
- No rebuild has been checked against the runs/signoff.csv that this run
  writes.
- runs/signoff.csv holds the partition's figures as this run recorded
  them. The top's rows are still those of top_signoff_8, since the top's
  sign-off had not written its record.
