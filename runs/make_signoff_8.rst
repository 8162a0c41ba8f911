.. ===========================================================================
   make_signoff_8.rst : whole make signoff of release 1.1
   ===========================================================================

###################################
Run make_signoff_8
###################################

1 Run
=====

make_signoff_8 is the ``make signoff`` of release 1.1. It was started at
03:02 on 2026-12-27 from a clean clone of commit fe69971 beside the
locked limits, with build/ empty, an empty HOME, 8 threads and
SIGNOFF_RECORD unset, so that all three levels checked lock and their
figures against runs/signoff.csv. The clone was not changed during the
run. It ended at 07:40 after 4 h 38 min, with every step passed.
``make handoff`` was then run in the same clone with the same HOME.

One ``.ci/run`` on another clean clone of fe69971 ran beside the
partition's build for 17 minutes, and the partition's build took 70
minutes against 54 in make_signoff_7. A first start from 149b8ab was
stopped after one minute, in the partition's floorplan, when the CI
change of fe69971 was made. Its clone and build folder were removed.

Commit fe69971 differs from 149b8ab only in the Makefile's CI section,
which ``make signoff`` does not use. Commit 149b8ab differs from ffa7544,
on which make_signoff_7 built the ECO, only in README.md, doc/ and runs/,
where runs/signoff.csv took the ECO level's figures. The commit that adds
this record changes only README.md, doc/ and runs/, and leaves
runs/signoff.csv as it is.

2 Results
=========

All 24 steps passed. They are given in the following table, with the
tool's last line in runs/make_signoff_8_excerpts.txt.

====================  ======  =====================================================================
Step                  Status  Result
====================  ======  =====================================================================
eco-src               pass    patched copies of rtl/ and tb/ under build/eco/src
build-pfb             pass    70 min; views of bfn_pfb from 6_final
check-floorplan-pfb   pass    FLOORPLAN CHECK PASSED
four-state            pass    ECO sources: 0 unknown values in 130,994 samples
sram-faults           pass    ECO sources: bist and handshake with the SRAM probes
antenna-pfb           pass    18 min; no gate over 200 without a diode
build-top             pass    98 min; the 1.0.1 top
signoff-pfb           pass    109 min; SIGNOFF PASS, 30 checks, lock and record 15 of 15
em-pfb                pass    worst 17.2 % of the bar
build-eco             pass    16 min; synthesis of the patched RTL, ECO, views, clock slew
column-path           pass    ECO netlist: 4 cycles, 208 pins to 192 register bits
tm2-top               pass    ECO layout
channels-top          pass    ECO layout: at most 40.0 um
fill-margin           pass    16 figures; top +0.008 ns at 1.03 times, -0.056 ns at 1.05
scan-sim              pass    ECO netlist: 11 chains, 36,450 scan flops
signoff-top           pass    40 min; SIGNOFF PASS bfn_top, 31 checks, lock and record 16 of 16
signoff-eco           pass    48 min; SIGNOFF PASS bfn_top_eco, 32 checks, lock, frozen 7 of 7,
                              goals 7 of 7 and record 16 of 16
netlist-sim           pass    ECO netlist: bist and tap; ``tdo_en`` checked at 908 falling edges
                              in 16 of 16 TAP states
em-top                pass    ECO sign-off: worst 48.6 % of the bar
antenna-top           pass    ECO GDS: 63 min; no gate over 200 without a diode
grid-report           pass    ECO sign-off: 0.915 % (VDD) at 1.25 times peak for both levels
flat-timing           pass    ECO: worst setup +0.084 ns, hold +0.004 ns (partition, 0.1.4)
view-arcs             pass    8 partition and 24 top port checks, ``tdo_en`` among them
clock-arrival         pass    ECO: slow clk mean 3.837 ns
====================  ======  =====================================================================

The final DEFs of the partition, the 1.0.1 top and the ECO level are
identical by MD5 to those of make_signoff_7, so the build repeats
exactly. The ECO level checked its 16 recorded figures for the first
time, and each matched: setup +0.219 ns, hold +0.096 ns, 293.79 mW, IR
drop 0.693 % (VDD), 4 cells added, 0 moved or removed, 28 nets rerouted.
The partition and the 1.0.1 top gave the figures of make_signoff_7.

``make handoff`` passed with 27 files. The manifest names commit fe69971,
the verdicts of bfn_pfb and bfn_top_eco PASS and release 1.1.

The following lines come from the ECO level's sign-off and the hand-off.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 441 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bfn_top_eco: 32 passed; not applicable: rebuilt, faults
    handoff: PASS, 27 files in build/handoff (MANIFEST.tsv), commit fe6997157a23

3 Not run
=========

Apart from the checks listed in the release notes (section 6), the own
checks of the 1.0.1 top other than its sign-off, views check, pin access
run and clock slew were not run, because they run on the ECO level. They
were last run on the same final DEF in make_signoff_6.
