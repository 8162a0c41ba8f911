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
steps (grid report, flat timing) had ended, so this record gives what had
finished, as listed below, and the hand runs made on its outputs.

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
signoff-top           FAIL    26 passed; drc, lvs and levels failed (section 4)
em-top                pass    21.1 % of the bar (VSS Metal1)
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

The top's sign-off gave SIGNOFF FAIL with 26 checks passed (setup
+0.166 ns, hold +0.058 ns) and three failed::

    ERROR lvs     error inside/bfn_pfb: nothing shows that this macro is clean:
                  give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels  fail bfn_pfb: no run of its own has judged this GDS
    FAIL  drc     rule/metal1_pin_Offgrid: 7168 markers, the first at
                  (2777.92, 2579.72) in bfn_top

The top's sign-off was started by make_signoff.sh 9 minutes before the
partition's passed, so lvs and levels found no judged partition.
make_signoff.sh now waits for the partition's sign-off. The Metal1 pin
markers were not diagnosed before this record was written. The first lies
over the partition u_pfb3 (MX), at (924.64, 92.74) in the partition's
coordinates, within its SRAM u_ana.u_adl, where the partition's own DRC
found nothing. top_signoff_8 had none. The top's power
read 54.9 mW on the workload and its IR drop 0.21 %, against 303.35 mW
and 0.70 % in top_signoff_8, which counted the partitions' 58.66 mW each
through their Liberty views. The cause was not found in this session;
the views of this run were written on the kit's slow Liberty. The top's
mutants were 27 of 30 all, with survivors 2, 4, 17, 90, 92 and 110
listed in runs/mutants.rst (4, 90 and 110 are killed by the SRAM probe
runs). A sign-off run of lvs alone, started after the partition had
passed (build/signoff/top_lvs_after), had not ended either.

4.1 Later diagnosis
-------------------

The drc markers and the missing power had the same cause as lvs and
levels. With no passed run of the partition on its GDS, sign-off kept the
partition's GDS as a block of the project's own, with the kit SRAMs inside
it drawn in full: the first marker is a Metal1 pin of the SRAM's own cell
RM_IHPSG13_1P_BLDRV, placed at a 1 nm offset inside
RM_IHPSG13_1P_COLCTRL2, inside u_ana.u_adl of u_pfb3 (read from
drc/checked.gds). In top_signoff_8, whose partition run had passed, the
checked GDS held the partitions flat with the SRAMs as black boxes. The
power check likewise counts each partition with its own run's power, and
power/instances.tsv of this run gave the four partitions 0 mW. In
make_signoff_4, where the top's sign-off waited for the partition's,
drc passed and the top read 293.32 mW.

5 Not run or not finished
=========================

- The grid report and flat timing of the top had not ended, and the
  make signoff invocation was still running them.
- No rebuild has been checked against the runs/signoff.csv that this run
  writes.
- runs/signoff.csv holds the partition's figures as this run recorded
  them. The top's rows are still those of top_signoff_8: the top's run
  wrote its own, but they belong to a failing run and were not taken.
