.. ===========================================================================
   make_signoff_9.rst : first make signoff of the five levels, stopped
   ===========================================================================

###################################
Run make_signoff_9
###################################

1 Run
=====

make_signoff_9 was meant as the ``make signoff`` of release 1.2. It was
started at 20:33 on 2026-12-27 from a clean clone of commit 9c075ff
beside the locked limits, with build/ empty, an empty HOME and
SIGNOFF_RECORD unset. It is not the release run: it stopped in the
filled partition's build, and the rest of it was run in the same clone
after fixes, with the steps already done left out (section 3). Its
steps are given in the following table.

====================  ======  =====================================================================
Step                  Status  Result
====================  ======  =====================================================================
eco-src               pass    patched copies of rtl/ and tb/ under build/eco/src
build-pfb             pass    49 min; final DEF identical by MD5 to the development build's
check-floorplan-pfb   pass    FLOORPLAN CHECK PASSED
four-state            pass    ECO sources: 0 unknown values in 130,994 samples
sram-faults           pass    bist and handshake with the SRAM probes, 78 s
build-pfb-fill        fail    29 min; stopped in the metal fill stage (section 2)
====================  ======  =====================================================================

The run was stopped at 21:57, with the 1.0.1 top in its own ECO stage,
since nothing of the fill levels could follow.

2 Cause
=======

The metal fill stage streams the database with the decaps through the
flow's def2stream.py, which reads the technology file klayout.lyt from
the fill variant's objects folder:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: <build>/pfb/objects/ihp-sg13g2/bfn_pfb/fill//klayout.lyt (errno=2) in Technology.load

The flow makes that file only as a prerequisite of its own GDS step. In
the development build an earlier pass of that step had made it, so the
fill levels had never been built from an empty build folder. Commit
3587b4f makes the variant's klayout.lyt first in the stream step, which
serves both fill levels. Made by hand in the clone, both files appeared
in 4 s; they were removed again so that the resumed run made them
itself.

3 Resumed run
=============

The clone took commits 3587b4f and e12633b (the filled top's layout is
built as soon as the filled partition's views exist, no longer after the
1.0.1 partition's sign-off, which had put that sign-off on the critical
path) and ran scripts/make_signoff.sh from 21:58 with two changes, made
in a copy outside the clone: the step build-pfb did nothing, since it
had passed, and build-top ran only the stages that were not done
(``make NUM_CORES=8 eco-top views-top clock-slew-top``, the 8 threads
that build-top gives them). The filled partition's folders were emptied
first. The steps are given in the following table, with the tool's last
line in runs/make_signoff_9_excerpts.txt.

====================  ======  =====================================================================
Step                  Status  Result
====================  ======  =====================================================================
build-top             pass    48 min (from the 1.0.1 top's ECO stage); final DEF identical by MD5
                              to the development build's
build-pfb-fill        pass    52 min; final DEF and repair report identical to the development
                              build's (pfb_fill_2), which ran at 8 threads against 4 here
build-eco             pass    12 min; final DEF identical by MD5 to the development build's
signoff-pfb           pass    87 min; SIGNOFF PASS bfn_pfb, 30 checks, lock and record 15 of 15
build-top-fill        pass    31 min; final DEF identical by MD5 to the development build's
                              (top_fill_2)
views-top-fill        pass    2 min; views, check and clock slew (0 of 3,412 pins over 0.150 ns)
scan-sim              pass    fill netlist: 11 chains, 36,450 scan flops, 4,273-cycle shift matches
signoff-pfb-fill      open    60 min; SIGNOFF OPEN bfn_pfb_fill, 30 passed, lock, frozen 7 of 7,
                              goals 7 of 7 and record 15 of 15 among them; open: drc (TM2.c, listed)
signoff-eco           fail    killed by the kernel for memory after 24 min (exit 137)
fill-timing-pfb       pass    12 sessions, setup margin over 1.10 times the fill
signoff-top           stop    stopped by hand after 27 min (exit 143), to give the filled top's
                              sign-off the memory (section 4)
em-pfb                pass    worst 19.6 % of the bar (VSS Metal1)
netlist-sim           pass    fill netlist: bist and tap, 15 SRAMs, 1,159 s
antenna-pfb           pass    14 min; no gate over 200 without a diode
signoff-top-fill      open    103 min; SIGNOFF OPEN bfn_top_fill, 29 passed, lock, frozen 7 of 7,
                              goals 8 of 8 and record 16 of 16 among them; open: drc and lvs
                              (both listed), levels (the partition's run is open)
column-path           pass    fill netlist: 4 cycles, 208 pins to 192 register bits
tm2-top               pass    fill layout
channels-top          pass    fill layout: at most 40.0 um
em-top                pass    worst 53.9 % of the bar (VSS source at (45.00, 1845.48))
fill-timing-top       pass    12 sessions, setup margin over 1.10 times the fill
grid-report           pass    1.129 % (VDD), 1.048 % (VSS) at 1.25 times peak for both levels
view-arcs             fail    4 of 8 partition and 16 of 24 top port checks, all at the typical
                              corner and at the slow TAP ports (listed miss, signoff/pending)
clock-arrival         pass    slow clk mean 3.841 ns, partition pins -0.608 to -0.459 ns
flat-timing           pass    with fill, 24 sessions: worst setup +0.047 ns, hold +0.003 ns
density-top           pass    39 min; 50 markers, all in windows that overlap the keep-out
antenna-top           ---     still running after 42 minutes when this record was written
====================  ======  =====================================================================

Both fill levels checked their recorded figures without ``--record``,
and each matched (record 15 of 15 and 16 of 16), so the figures of the
run records pfb_fill_2 and top_fill_2 stand. The pending rows covered
what they list: TM2.c at the partition, and at the top metal1_pin_Offgrid
(7,168 markers, inside the partitions' SRAMs) in drc and inside/bfn_pfb
in lvs, both shown as OPEN. The filled top's drc finished at ``-j 4``
this time, which top_fill_2 had not shown with the rows listed.

The GDS files of both fill levels differ in their bytes from the
development build's, as every GDS carries the time it was written; they
were not compared shape by shape.

4 Memory
========

After the 1.0.1 partition's sign-off, ``signoff-top`` and
``signoff-eco`` started side by side at 23:27, as in make_signoff_8.
The filled partition's sign-off ended at 23:51 and the filled top's
started, beside them and beside the netlist simulation's compilation.
At 23:55 the kernel killed the sign-off tool of ``bfn_top_eco`` (10.1 GB
resident). Its KLayout processes and those of ``signoff-top`` went on
without their parent and were killed by hand. ``signoff-top`` was
stopped at 23:58, so that the filled top's sign-off, whose result this
run is for, had the machine.

Alone, the filled top's sign-off still took up to 42.7 GB of the 47 GB
at 00:56, in two drc tiles of 15.5 and 14.0 GB beside the tool's 11.5 GB
(a sample every 30 s). Commit 1cdf4de therefore starts it only once the
sign-offs of ``bfn_top`` and ``bfn_top_eco`` have ended; the two KLayout
decks of the top already wait for it. By the times of this run, that
lengthens the critical path by about 25 minutes: in a run from an empty
build the two other tops' sign-offs end about 184 minutes in, and the
filled partition's about 161 minutes in.

5 Not run
=========

The following were not run or did not finish:

- the sign-offs of ``bfn_top`` and ``bfn_top_eco`` (section 4). Their
  final DEFs are identical by MD5 to the development build's, which are
  those that make_signoff_8 signed off (run record fill_measure_1);
- the top's strict antenna check, which had not ended when this record
  was written (it took 31 minutes on the same GDS in top_fill_2);
- ``make handoff``;
- the run as a whole from a clean clone of one commit: the start was
  9c075ff, and the steps after 21:58 ran on e12633b in the same build
  folder, with build-pfb and most of build-top taken from the start. This
  run therefore is not the release run of 1.2.
