.. ===========================================================================
   own_checks.rst : own checks failing on broken inputs
   ===========================================================================

###################################
Own checks on broken inputs
###################################

1 Runs
======

Each own check that make signoff runs (scripts/make_signoff.sh) was run on a copy of
its input in which the property that the check guards was broken. The
script and its arguments were those of the make target, with only the
input path changed (by ``--swap`` for the RTL) and the thread count set to
one. The netlist-sim run was limited to the bist test. The copies were
made from the partition build that ended in pfb_final_13 (3_place.odb,
6_final.odb, 6_final.v) with its sign-off run pfb_signoff_3, and from the
final top layout as written by the ECO stage after top_eco_7 (6_final.odb,
6_final.v) with the sign-off run top_signoff_6. The make targets read the
top sign-off outputs from build/signoff/bfn_top, and top_signoff_6 was read
in their place. Note that top_signoff_6 was made on top_eco_7.

2 Results
=========

The following table gives the broken input of each check, the summary
line that the script printed last and its exit status.

========================  ===================  ==================================  ========================================  ====
Check                     Target               Broken input                        Summary line                              Exit
========================  ===================  ==================================  ========================================  ====
check_floorplan.tcl       check-floorplan-pfb  3_place.odb with its outline 100    FLOORPLAN CHECK FAILED: 1 target(s)       1
                                               um wider (1853.44 x 1168.02 um)     missed in .../pfb_outline_wide.odb
check_floorplan.tcl       check-floorplan-pfb  3_place.odb with the last flop of   FLOORPLAN CHECK FAILED: 1 target(s)       1
                                               chain 0 renamed                     missed in .../pfb_chain_end_sync.odb
                                               u_io.u_sync.sync_q[0]
four_state_sim.sh         four-state           pfb_io.v with mbist_done tied to    FAIL 11074 unknown values in 130194       1
                                               1'bx (--swap)                       checked samples, 328 and 325 beam words
column_path.py            column-path          top 6_final.v with                  FAIL column path: 1 violations of 4       1
                                               u_colin.g_part[1].spine1_data_q[0]  cycles
                                               replaced by a wire
flat_timing.tcl           flat-timing          bfn_top.sdc without the reset       FAIL slow shift: setup 3.506 ns tns       1
                                               ports' set_max_delay (slow corner,  0.000 ns 0 failing, hold 0.085 ns tns
                                               shift mode)                         0.000 ns 0 failing
scan_shift_sim.py         scan-sim             top 6_final.v with SCD of           FAIL  1404 scan flops on no chain, 1      1
                                               u_cfg.check_error tied low,         chain errors
                                               cutting chain 8
netlist_sim.py            netlist-sim          top 6_final.v with A_BIST_DIN[31]   FAIL  1 of 1 bench runs failed on the     1
                                               of u_tw.u_twid.u_mem tied low       netlist (bist), 1202 s
                                               (bist test)
check_grid_em_signoff.py  em-pfb               pfb_signoff_3 VDD currents with     check_grid_em_signoff: FAIL, 1 finding,   1
                                               one Via1 segment 60 times larger    worst 121.3% of the bar (VDD Via1)
check_grid_em_signoff.py  em-top               top_signoff_6 report.json           check_grid_em_signoff: FAIL,              1
                                               without its power check             .../report.json has no power figure or
                                                                                   inputs (KeyError('power')), so the
                                                                                   currents cannot be tied to a power
check_tm2_spacing.py      tm2-top              top 6_final.odb with one TopMetal2  check_tm2_spacing: FAIL, 1 TM2.bR         1
                                               VDD stripe moved 1.5 um north       violations
check_channels.tcl        channels-top         top 6_final.odb with u_pfb1 moved   FAIL  1 channel(s) wider than 40.0 um     1
                                               2 um east
========================  ===================  ==================================  ========================================  ====

Each copy failed on the property it was made to break and on nothing else.
The floorplan check passed its other 29 targets on both copies. In the
four-state run only ``mbist_done`` of the partitions was unknown (11074 of
11074 samples), and every other output was known. The column path check
found ``u_pfb1/u_io.lane0_q[0]`` three flops from ``col_data[48]`` and
every other register bit at four. The BIST run read MBIST_STATUS 008d
against 0005, which sets ``fail`` and ``fail_twid`` (interface
specification, section 6.5). The Via1 array at (1083.09, 343.76) rose from
2.0 % to 121.3 % of the bar, and the rest of the report was unchanged. The
moved stripe lies 4.500 um from the VSS stripe above it over its whole
length of 3634.72 um, and the channel between u_pfb0 and u_pfb1 widened
from 39.84 to 41.84 um.

3 Broken inputs
===============

The broken inputs, the scripts that made them and the logs are kept in
build/ownbad, which is not committed. The databases were edited in
OpenROAD by make_floorplan_bad.tcl (outline and chain end of the
partition) and make_top_bad.tcl (partition move and TopMetal2 stripe of
the top). The netlists were edited by cut_scan_chain.py, cut_bist_bit.py
and drop_column_stage.py, which each change one connection. The RTL copy
and the SDC copy were made with one sed or grep command each, and a diff
against the source shows the one changed line. The sign-off outputs were
copied by scale_via_current.py and drop_power_section.py, which write a
new report.json or current file and link the unchanged files. The ready
inputs in build/checks/bad were run again as well. Their
pfb_chain_end_sync.odb fails the floorplan check on the same chain end,
and channel_wide.odb, which was made from the clock tree database of the
top, fails the channel check at 41.84 um. The SDC without the reset port
max delay is the same file as that of the finished flat-timing run in
build/checks/bad/flat_no_reset_max, which was made on top_eco_7 with the
SPEF of the flow. That run was not used for the figures here.

4 Untouched inputs
==================

The same commands on the untouched inputs gave the following results.

====================  ==========================  ====================================================  ====
Target                Input                       Summary line                                          Exit
====================  ==========================  ====================================================  ====
check-floorplan-pfb   3_place.odb                 FLOORPLAN CHECK PASSED: .../3_place.odb               0
four-state            RTL of the file list        PASS 0 unknown values in 130194 checked samples       0
column-path           6_final.v of both levels    PASS column path 4 cycles from 208 pins to 192        0
                                                  column register bits in 4 partitions
flat-timing           bfn_top.sdc (slow corner,   PASS slow shift: setup 0.567 ns tns 0.000 ns 0        0
                      shift mode)                 failing, hold 0.085 ns tns 0.000 ns 0 failing
scan-sim              6_final.v of both levels,   PASS  11 chains traced, 36450 scan flops, shift not   0
                      trace only (--no-sim)       simulated
netlist-sim           not run
em-pfb                pfb_signoff_3               check_grid_em_signoff: PASS, worst 17.1% of the bar   0
                                                  (VDD Metal1)
em-top                top_signoff_6 and the       check_grid_em_signoff: FAIL, .../6_final.odb is none  1
                      top 6_final.odb             of the layouts that .../report.json lists as inputs
tm2-top               top 6_final.odb             check_tm2_spacing: PASS                               0
channels-top          top 6_final.odb             PASS  plain channels at most 40.0 um                  0
====================  ==========================  ====================================================  ====

In the flat-timing run on the untouched SDC, the five reset synchronizer
inputs that sta lists as unconstrained are reached from ``rst_n`` alone and
meet the reset ports' max delay with 1.066 to 3.232 ns of slack. Without
that max delay they fail as unconstrained endpoints. The untouched em-top
pair fails because the top 6_final.odb was written again by the ECO stage
after top_signoff_6 had read it, so no passing run of em-top could be
made for this record. The later pair of top_eco_9 and its sign-off run
top_signoff_8 passes em-top (51.6 % of the bar at the VDD tap S3).

5 Not checked
=============

Every own check failed on its broken input. The following was not run or
not exercised:

- The flat-timing check was run for one session of six (slow corner,
  shift mode), with sta on scripts/flat_timing.tcl and one thread, because
  scripts/flat_timing.sh starts every session with two. The summary line
  in the table is therefore the session's.
- The scan-sim cut is found by the chain trace, so the shift simulation
  was not started, and its bit compare was not exercised by a broken
  input.
- The netlist-sim check ran the bist test alone, without the tap test,
  and the untouched netlist was not simulated for this record.
- The broken em-top report stops the check before the layout and the
  currents are read. A via array over the bar was shown on the partition
  only, because no top sign-off run matches the current top layout.

6 Flat timing with the kit's Liberty
====================================

The flat-timing check reads the standard cells in two revisions, 0.1.3
from the flow platform and 0.1.4 from the kit, and times each level in
each of them: ``bfn_top`` with its four partitions flattened, and
``bfn_pfb`` alone under its own SDC. The script checks the revision line
of the Liberty it reads and stops when the file carries another one. Every
session fails on a negative setup or hold slack. The inputs were the
sign-off outputs of top_signoff_8 and pfb_signoff_3, which match the
layouts in build/top and build/pfb. The target was run as
``make flat-timing CHECKS=build/lib``, with two threads per session, in
25 minutes for 24 sessions.

The broken inputs and the script's last line are given in the following
table. Each run was limited by ``FLAT_LEVELS``, ``FLAT_REVISIONS``,
``FLAT_CORNERS`` and ``FLAT_MODES``.

========================  ====================================  ========================================  ====
Sessions                  Input                                 Summary line                              Exit
========================  ====================================  ========================================  ====
partition 0.1.4 slow      kit copy outside the repository with  FAIL flat timing: 1 of 1 sessions         1
func                      the revision line of the slow         failed, no slack figures
                          Liberty set to 0.1.5
partition, both           pfb_signoff_3 netlist with four       FAIL flat timing: 1 of 4 sessions         1
revisions, slow and fast  cells upsized (liberty_revision run   failed, worst setup 0.042 ns, worst hold
func                      record, section 3.3)                  -0.025 ns
========================  ====================================  ========================================  ====

The first run stopped before reading the design, with the line ``... is
revision '0.1.5', not 0.1.4``. In the second, both slow-corner sessions
passed (setup +0.302 ns with 0.1.3 and +0.042 ns with 0.1.4), and the
fast-corner session with 0.1.4 failed on hold at the six SRAM BIST address
pins (-0.025 ns), which the upsizing does not touch.

The untouched sign-off outputs gave the following results. The figures
are the worst over the three modes, and the mbist mode reads as func.

==========  ========  ===========  ===========  =================================
Level       Revision  Setup        Hold         Sessions
==========  ========  ===========  ===========  =================================
top         0.1.3     +0.212 ns    +0.012 ns    6 of 6 pass
top         0.1.4     -0.017 ns    -0.019 ns    shift at the slow corner passes,
                                                the other 5 fail
partition   0.1.3     +0.269 ns    +0.008 ns    6 of 6 pass
partition   0.1.4     -0.018 ns    -0.025 ns    shift at the slow corner passes,
                                                the other 5 fail
==========  ========  ===========  ===========  =================================

The summary line was ``FAIL flat timing: 10 of 24 sessions failed, worst
setup -0.018 ns, worst hold -0.025 ns`` and the exit status 2 (make). The
readings with 0.1.3 equal those of the earlier check on the top and those
of pfb_signoff_3 on the partition. With 0.1.4 the top fails setup at
``product[27]`` of ``u_ana.u_mac`` lane 3 in each of the four partitions
(-0.017 ns at the worst) and hold at 24 endpoints at the fast corner,
which are the six SRAM BIST address pins of each partition. The paths across the partition ports stay positive with
0.1.4, the least being hold into a partition at the fast corner
(+0.008 ns, against +0.039 ns with 0.1.3). The causes are given in the
liberty_revision run record.

7 Later checks
==============

The checks added with the frozen outline and the hand-off were each run
once on a broken input, as given in the following table.

========================  ==============================================  ==============================================================
Check                     Broken input                                    Result
========================  ==============================================  ==============================================================
supply_taps.tcl           copy of the limits with one VDD tap 1 um off    ``1 tap landings differ from the locked power sources``, error
grid_report.py            solver log removed, a blank worst-drop line     fails on each, naming the missing or unparsed line
handoff.py                a view removed, a database newer than its views ``bfn_pfb_typ.lib`` missing, 8 stale views; nothing written
bench fault sweep         injection removed from a copy of the bench      all 15 faulty runs fail (status ``0005`` for ``002d``)
flat_timing.sh, four      top SPEF path pointing at a missing file (one   ``FAIL flat timing: 1 of 1 sessions failed, no slack figures``,
sessions at a time        session, on make_signoff_3's sign-off outputs)  exit 1
========================  ==============================================  ==============================================================

The bench's sweep and run length checks are described with the mutants
(runs/mutants.rst). The four-at-a-time version of flat_timing.sh was also
run on two good sessions of the same outputs (top, 0.1.3, slow and fast
func) and passed them in 2 minutes 26 seconds. The handoff and grid report runs were made on the
stage-by-stage layouts top_eco_9 and pfb_final_13 with their sign-off runs.

8 SRAM probe runs
=================

The SRAM probes left the sign-off bench and are compiled only by
``scripts/sram_fault_sim.py`` (RTL, bist and handshake tests) and
``scripts/netlist_sim.py`` (final netlists). Each was run on broken copies
made in the build folder with one sed or grep command, as given in the
following table.

==================  =================================================  ==========================================================  ====
Script              Broken input                                       Summary line                                                Exit
==================  =================================================  ==========================================================  ====
sram_fault_sim.py   bench without the call of the sweep (--swap)       FAIL  1 of 1 runs ... failed on the RTL (bist), 0 of 15     1
                                                                       SRAM faults reported
sram_fault_sim.py   bench whose sweep skips ``u_ctout``                FAIL  1 of 1 runs ... failed on the RTL (bist), 14 of 15    1
                                                                       SRAM faults reported
sram_fault_sim.py   ``bfn_mbist`` with the fail bit of partition 2     FAIL  1 of 1 runs ... failed on the RTL (bist), 12 of 15    1
                    masked                                             SRAM faults reported
netlist_sim.py      bench without the call of the sweep (--bench,      FAIL  1 of 1 bench runs failed on the netlist (bist), 533 s 1
                    bist test)
==================  =================================================  ==========================================================  ====

In the first two rows and in the netlist row the bench itself ends with
BENCH PASS, so the failure comes from the scripts' own count of reported
faults. In the third the bench also fails on the three reads of partition
2 (0005 instead of 040d). The untouched RTL passes both tests.

9 Checks of release 1.0.1
=========================

The checks added for release 1.0.1 were each run once on a broken input,
on the databases of the work area of run record top_views_1, as given in
the following table.

=========================  ==============================================  ==============================================================
Check                      Broken input                                    Result
=========================  ==============================================  ==============================================================
flow/top/check_views.py    the stock abstract and Liberty of the top       29 failures (no USE CLOCK, 46 and 45 supply shapes for 6
                                                                           landings each, pins under obstructions, shapes in the
                                                                           keep-out, no pg_pins), exit 1
flow/top/check_views.py    the Liberty views removed                       ``FAIL  bfn_top_slow.lib exists`` for each corner, exit 1
flow/top/pin_access.tcl    the stock abstract with its obstructions 1 um   ``Pins without access: 297 of 297`` (DRT-0073), error
                           past the west and east edges
check_view_arcs.py         the stock views of both levels                  fails at every corner (partition 8 of 8 port checks, top 20
                                                                           of 20), exit 1
check_view_arcs.py         a partition view written from the unscaled      fails on ``up_data[0]`` at fast hold and slow setup, exit 1
                           extraction
clock_arrival.py           no SPEF beside the top's database               ``FAIL clock arrival: 3 problems``, exit 1
clock_arrival.py           a partition instance named ``u_pfb4``           ``FAIL clock arrival: 6 problems``, exit 1
fill-margin target         the top's final database missing                the top's session stops, make exits 2
=========================  ==============================================  ==============================================================

The stock abstract passed pin access in the scratch design, since its
obstructions end at the die edge where the pins lie, so the pin access
run was seen to fail only on the widened copy.

10 Checks of release 1.2
========================

The own checks of the fill levels were run on broken inputs as given in
the following table. The density check ran on copies of the 1.1 top's GDS
and on a synthetic chip of 2,400 x 1,800 um with 10 um stripes at 20 um
pitch (50%) on every density layer and nothing in its north-east third.
The fill timing check ran on the partition with fill at 0.42 um
(fill_measure_1), in func mode at the slow corner, on its own saved
extractions (``--reuse``).

==========================  ==============================================  ==============================================================
Check                       Broken input                                    Result
==========================  ==============================================  ==============================================================
check_density.py            the 1.1 top with one Metal1 slit box (8/24)      ``FAIL M1Fil.h (0.000, 0.000) - (800.000, 800.000) 20.210%
                            over (0, 0) to (400, 400) um, clear of the      against min 25.00%`` and ``FAIL density of bfn_top: 295
                            keep-out                                        failing markers, 7 global rules failing outside the
                                                                            keep-out``, exit 1 (the unchanged GDS reads 25.208% there)
check_density.py            synthetic chip, empty north-east third given    ``PASS density of synth: 12 markers, none judged failing``,
                            as the keep-out                                 global 50.000% on the chip less the keep-out
check_density.py            the same with (0, 0) to (800, 800) um empty     ``FAIL density of synth: 18 failing markers``, exit 1
check_density.py            a wrong top cell, a missing GDS, a time-out     FAIL with the reason, exit 1
                            of 5 s, and reports edited to hold an unknown
                            line, an unknown rule, a cut-off file or a
                            marker without shape
fill_timing.py              the fill extraction's capacitance scaled by     setup -0.0365 ns, ``FAIL bfn_pfb fill timing: 0 problems, 1
                            1.04 (C_UNIT 1.1648)                            negative checks with fill, margin x1.00``, exit 1
fill_timing.py              the fill SPEF cut off at 28 MB                  ``[ERROR STA-1670] ... syntax error``, ``FAIL ... 3
                                                                            problems``, exit 1
fill_timing.py              the no-fill SPEF removed                        both sessions ``missing ...nofill_slow_1p08V_125C.spef``,
                                                                            FAIL, exit 1
fill_timing.py              a session killed (SIGSEGV, then SIGKILL)        ``exit -9``, two unparsed lines, FAIL, exit 1
fill_timing.py              ``--timeout 15``                                both sessions ``timed out after 15 s``, FAIL, exit 1
flat_timing.sh              FLAT_PFB_SPEF_FILL naming a missing file        ``FAIL flat timing with fill: 1 of 1 sessions failed``,
                                                                            exit 1
==========================  ==============================================  ==============================================================

The fill timing check's rule was first tried on a small design (a launch
flop, two inverters and a capture flop behind a shared clock buffer) with
two SPEF files of 4 fF and 12 fF a node. With ``read_spef -min`` of the
small one and ``-max`` of the large one, setup took the launch clock and
the data from the large file and the capture clock from the small one,
and hold the reverse, with the shared buffer's difference removed as
clock reconvergence pessimism. Flat timing reads the two extractions into
two named parasitic sets, because unnamed ``-min`` and ``-max`` reads with
``-path`` replace one another and left 8 drivers of the top without
parasitics.

11 Checks of the top's mends
============================

The three tests of the top's mends were run on the copy of the sources
without the mends (``make unmended-src``), which is the broken input they
guard against, and on the patched copy. The taps and crossing scripts
were also run on missing inputs and a short time-out. The results are
given in the following table (run record top_mends_1).

========================  ==============================================  ==============================================================
Check                     Broken input                                    Result
========================  ==============================================  ==============================================================
bench run ``packets``     sources without eco/pending_rtl.patch           ``BENCH FAIL``, six CFG_STATUS reads of the c7 and c8 headers
                                                                          differ, sign-off's bench 16 of 17
taps_sim.sh               sources without the mends                       ``FAIL taps-sim: TAPS 6 7 failed``, exit 1
taps_sim.sh               ``TAPS_SIM_SECONDS=3``; no iverilog on PATH;    ``vvp ran longer than 3 s``; ``FAIL missing tool iverilog``;
                          a missing case file                             ``FAIL: case ... is missing or empty``, exit 1
crossing_sim.sh           sources without the mends                       ``FAIL 2000 crossing violations``, exit 1
crossing_sim.sh           ``--src`` of a missing folder; no PDK_ROOT;     ``FAIL no sources``; ``FAIL no kit``; ``FAIL time-out after 5 s``,
                          ``CROSSING_SECONDS=5``                          exit 1
========================  ==============================================  ==============================================================
