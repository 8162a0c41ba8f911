..
   ===========================================================================
   integration.rst : chip integration datasheet of jijiga-bfn
   ===========================================================================

###############################
jijiga-bfn integration notes
###############################

1 Block
=======

``bfn_top`` is a hard block of 5,470.08 x 2,735.04 um in IHP SG13G2. It
holds four placements of the partition ``bfn_pfb`` and three SRAMs of its
own, and it runs at 138.24 MHz from one 1.2 V supply (1.08 V at the slow
corner). Its signal pins lie on the west and east edges, and its supply
enters at twelve landings on TopMetal2. The process monitor's keep-out
takes the north-east ninth of the outline. The figures of this note come
from the whole run make_signoff_6 (release 1.0.1) and its grid report, unless a
row names another run. The top of release 1.2.1 is laid out again from
its mended sources, which include the port ``tdo_en`` (section 2.1), so
the clock arrivals of section 3.2 and the drop and grid current of
section 6 are those of the earlier layout; those of the development run
of release 1.2.1 are in its run record, top_mends_4, section 5.

2 Pins
======

2.1 Top level
-------------

The pins of the abstract (bfn_top.lef, written by ``make views-top-fill``) are
given in the following table by edge and layer. Both edges hold pins only
in the spans given, and the north and south edges hold none. ``clk``,
``fclk`` and ``tck`` are USE CLOCK.

==============================================================  ======  ==========  ======  ==================
Pins                                                            Edge    Layer       Count   Span, y (um)
==============================================================  ======  ==========  ======  ==================
``col_data`` (even pairs), ``col_valid``, ``clk``               west    Metal3      105     1,235.1 to 1,497.4
``col_data`` (odd pairs), ``col_ctrl``, ``rst_n``               west    Metal5      105     1,235.1 to 1,497.4
``beam_*``, ``fclk``, ``frst_n``, TAP, ``test_mode``,           east    Metal3      88      60.0 to 1,507.5
``scan_en``, ``scan_in``, ``scan_out``
``VDD``, ``VSS``                                                taps    TopMetal2   6, 6    landings of section 6
==============================================================  ======  ==========  ======  ==================

The column pins form 105 pairs, one pin on Metal3 and one on Metal5 at the
same height, six tracks (2.52 um) apart, lane by lane from south to north
with ``clk`` and ``rst_n`` in the middle. The east pins were placed by the
pin placer below the keep-out. The supply pins of the abstract are
exactly the twelve landings of section 6, with their drawn size, because
the drop and the grid current were solved for these taps only. The rest
of the TopMetal2 grid is obstruction.

Every layer from Metal1 to TopMetal2 is obstructed over the outline,
except for the keep-out, the landings and a hole around each signal pin
that is one track pitch (0.42 um) wider than the pin. A router reaches
each signal pin in the plane of its layer from outside the edge. In a
scratch design with the abstract placed in a larger die, the detailed
router's pin access found an access point on all 298 signal pins
(flow/top/pin_access.tcl, run in ``make views-top`` and ``make
views-top-fill``).

The pin of ``tdo_en``, the enable of the chip's TDO driver, lies on the
east edge on Metal3 at y = 1,324.16 um (lower edge), four tracks above
``tdo``. Both are registered on the falling edge of ``tck``. The Liberty
arcs of the two ports are given in the following table, as the rise
delay from tck's falling edge at the smallest load of the filled top's
views (run record top_mends_4).

==========  ==============  ==============  ==============
Port        slow            typ             fast
==========  ==============  ==============  ==============
``tdo``     1.042 ns        0.671 ns        0.454 ns
``tdo_en``  1.038 ns        0.669 ns        0.453 ns
==========  ==============  ==============  ==============

2.2 Partition
-------------

``bfn_pfb`` (1,753.44 x 1,168.02 um) has its 146 signal pins on the north
edge on Metal4, the edge that faces the spine in R0. Its supply pins are
vertical TopMetal1 straps, 3 um wide (54 for VDD, 55 for VSS), which the
top joins from TopMetal2 at every crossing.

3 Timing
========

3.1 Clocks
----------

The clocks and their sources are given in the following table.

=========  ==========  ============  ========  ===============
Clock      Pin         Frequency     Source    Shift mode
=========  ==========  ============  ========  ===============
``clk``    west, M3    138.24 MHz    core      50 ns
``fclk``   east, M3    122.88 MHz    framer    50 ns
``tck``    east, M3    10 MHz        tester    100 ns
=========  ==========  ============  ========  ===============

The three clocks are asynchronous to each other. Every crossing goes
through a synchronizer or is qualified by one (specification, section 6.3),
and the SDC bounds each crossing to 7.0 ns with no hold check. ``fclk``
must keep running while ``frst_n`` is released.

The clock arrival at the registers is given in the following table, in ns
from the block's clock pin, as ``make clock-arrival`` measured it on the
sign-off extractions of the run make_signoff_6 (scripts/clock_arrival.py, with
sign-off's own definition of a register's arrival, midway between its
early and late latency). The partitions' registers are counted from the
top's clock pin, through the partition's clock pin and its own tree.

=====================================  ========  =====================  =====================  =====================
Registers                              Count     Slow (min/mean/max)    Typical                Fast
=====================================  ========  =====================  =====================  =====================
Top, ``clk``                           3,186     3.68/3.84/4.29         2.34/2.44/2.74         1.61/1.69/1.89
Top, ``fclk``                          108       0.62/0.66/0.67         0.38/0.41/0.42         0.25/0.26/0.27
Top, ``tck``                           89        0.86/0.93/0.96         0.53/0.58/0.60         0.35/0.38/0.39
Top SRAMs, ``clk``                     5         3.11/3.17/3.21         1.98/2.03/2.07         1.37/1.42/1.44
Partition from its own pin             8,289     1.72/1.96/2.10         1.11/1.25/1.32         0.75/0.85/0.91
``u_pfb0`` clock pin                   1         3.23                   2.05                   1.42
``u_pfb1`` clock pin                   1         3.24                   2.05                   1.42
``u_pfb2`` clock pin                   1         3.37                   2.14                   1.48
``u_pfb3`` clock pin                   1         3.38                   2.15                   1.48
``u_pfb0`` registers                   8,289     4.95/5.19/5.33         3.16/3.30/3.37         2.17/2.26/2.33
``u_pfb1`` registers                   8,289     4.96/5.19/5.33         3.16/3.30/3.38         2.17/2.26/2.33
``u_pfb2`` registers                   8,289     5.08/5.32/5.46         3.25/3.39/3.46         2.23/2.33/2.39
``u_pfb3`` registers                   8,289     5.10/5.33/5.47         3.25/3.39/3.47         2.23/2.33/2.39
=====================================  ========  =====================  =====================  =====================

The partitions' registers are clocked later than the top's by design. The
top's tree hangs each partition's clock pin on a tree buffer about 0.85
ns (the flow's estimate after the tree) ahead of its median register,
which is less than the partition's own insertion delay. The partitions'
registers then lag the top's mean by 1.35 to 1.50 ns at the slow corner
(0.86 to 0.95 typical, 0.58 to 0.64 fast). The lag adds to the paths into the
partitions (the column lanes from the spine and the down bus from the
hub, the longest wires of the block) and is taken from the paths out of
them (the up bus and the BIST status to the hub, and the partitions'
scan outputs into the top's chains). The lead is 0.85 ns because at 0.7
ns ``u_pfb2`` came only 0.61 ns ahead and its scan output missed its port
budget by 0.19 ns (run record top_cts, section 6). Both
directions pass in sign-off, and a chip that feeds these clocks must not
assume that the partitions' registers are balanced with the top's.

3.2 Port budgets
----------------

The block assumes the port budgets of the following table, in the func and
mbist modes and, for the functional ports, also in shift. Every input is
driven by ``sg13g2_buf_2`` and every output drives 20 fF. The delays are
counted from the block's mean clock arrival, through a reference register
near the mean (``-reference_pin`` in the SDC), so the chip's budget starts
at the clock as the block's registers see it.

===================================  ==========  ========  ==============  =============
Ports                                Direction   Clock     Max (ns)        Min (ns)
===================================  ==========  ========  ==============  =============
``col_data``, ``col_valid``,         input       ``clk``   2.9             0.0
``col_ctrl``
``beam_data``, ``beam_idx``,         output      ``fclk``  4.1             0.0
``beam_valid``
``tms``, ``tdi``                     input       ``tck``   45.0            0.0
``tdo``, ``tdo_en``                  output      ``tck``   45.0            0.0
``scan_in``, ``scan_out`` 0 to 9     both        ``clk``   40% of period   0.0
``scan_in``, ``scan_out`` 10         both        ``fclk``  40% of period   0.0
``rst_n``, ``frst_n``, ``trst_n``    input       none      7.0 (path)      not checked
===================================  ==========  ========  ==============  =============

Forty percent of the period is 2.89 ns on ``clk`` and 3.26 ns on ``fclk``
in func, and 20 ns in shift. The partition assumes 70% of the period
outside itself on every registered port and 50% on ``rst_n``,
``test_mode`` and ``scan_en``, with the same driver and load.

3.3 Resets
----------

The minimum length and the effect of each reset are given in the
interface specification, section 5.1. The TAP may run while the core is in
reset. In test mode the reset synchronizers pass the reset pins straight
through, so the pins must be held inactive during scan shift.

4 Keep-out
==========

The keep-out spans 3,646.72, 1,823.36 to 5,470.08, 2,735.04 um and is
reserved for the chip's process monitor. The block has no shape in it on
any layer through TopMetal2, and no supply tap lies in or beside it. The
chip must not route its own supply or signals over the rest of the block,
and in the keep-out it may place only the monitor and its connections.
The abstract has no pin and no obstruction in the keep-out on any layer,
and the views check of ``make views-top`` fails on any shape there.

5 Test
======

5.1 Scan
--------

The ``clk`` and ``fclk`` domains have full scan on 11 chains, each on its
own ``scan_in`` and ``scan_out`` pin. The TAP's flops stay functional. The
chains are given in the following table (``make scan-sim`` in make_signoff_4).

===========  ==========  ===========  =====================================
Chains       Clock       Length       Owner
===========  ==========  ===========  =====================================
0 to 7       ``clk``     4,144/4,145  two per partition
8, 9         ``clk``     1,593        top
10           ``fclk``    108          top, ``fclk`` domain
===========  ==========  ===========  =====================================

The 36,450 scan flops shift through in 4,273 cycles at 50 ns. The test
controls are given in the following table.

=============  ==============  ==============  ===============================
Mode           ``test_mode``   ``scan_en``     Clocks
=============  ==============  ==============  ===============================
func           0               0               as in section 3.1
mbist          0               0               as func, BIST started by TAP
shift          1               1               ``clk``, ``fclk`` at 50 ns
=============  ==============  ==============  ===============================

Both controls are static within a mode. Clock gates take their test enable
from ``scan_en``.

Scan capture (``test_mode`` 1, ``scan_en`` 0, clocks at 50 ns) is not
timed as a mode of its own. It is covered by the func mode for the
following reasons. With ``scan_en`` at 0 every scan flop takes its
functional input and every clock gate follows its enable, as in func.
``test_mode`` changes nothing in the clock trees and only bypasses the
reset synchronizers (``cell_rst_sync`` and the BIST engines' reset), whose
reset pins are held inactive in test. Every capture path is therefore a
func path on the same clock tree, setup has 50 ns instead of 7.233 or
8.138 ns, and hold does not depend on the period. The exception is a path
between two clocks: the SDC has no hold check between ``clk``, ``fclk``
and ``tck`` in any mode, because they are asynchronous in func. The test
program must therefore pulse one clock domain per capture cycle, or mask
the first flop of each synchronizer. Capture was not simulated on the
final netlist (``make scan-sim`` shifts the chains only).

5.2 TAP
-------

The TAP follows IEEE 1149.1. Its instructions and registers and the
timing of ``tdo`` and ``tdo_en`` are given in the interface specification,
section 6, and the BIST run in section 7. ``tdo_en`` can enable the chip's
TDO pad driver directly, and a BIST run needs no chip pins beyond the TAP.

6 Supply
========

Each rail enters at six package-fed taps on TopMetal2, a VDD and a VSS
landing side by side (specification, section 8.2), and the grid is sized
for these taps only. The peak workload draws 293.79 mW at the slow corner
(make_signoff_6), which is 272.0 mA a rail at 1.08 V and 340.0 mA at 1.25
times peak. Each landing is given in the following table at its point in
the locked limits, with the size of the supply pin that the abstract
offers there and the current that the package must deliver to it at
least, at peak and at 1.25 times peak (grid report of make_signoff_6).

=====  ====  ====================  ============  =========  ===========
Tap    Rail  Point (um)            Landing (um)  Peak (mA)  x 1.25 (mA)
=====  ====  ====================  ============  =========  ===========
S1     VDD   1,367.520, 20.480     20 x 20       11.5       14.4
S1     VSS   1,367.520, 45.480     20 x 20       10.7       13.3
S2     VDD   2,735.040, 20.480     20 x 20       8.0        10.0
S2     VSS   2,735.040, 45.480     20 x 20       7.5        9.3
S3     VDD   4,102.560, 20.480     20 x 20       87.0       108.8
S3     VSS   4,102.560, 45.480     20 x 20       85.5       106.8
N1     VDD   1,367.520, 2,712.460  20 x 20       18.6       23.3
N1     VSS   1,367.520, 2,687.460  20 x 20       17.0       21.3
W1     VDD   20.000, 915.480       22 x 24       65.8       82.2
W1     VSS   45.000, 885.480       24 x 24       67.7       84.6
W2     VDD   20.000, 1,815.480     22 x 24       81.1       101.4
W2     VSS   45.000, 1,845.480     24 x 24       83.7       104.7
=====  ====  ====================  ============  =========  ===========

The landings of S1 to S3 and N1 lie on the 20 um TopMetal2 rings of the
south and north margins, those of W1 and W2 on the 24 um TopMetal2 straps,
whose VDD ends cut the west VDD landings to 22 um (x 10.0 to 32.0 um).
At 1.25 times peak the static drop of VDD, the worse rail, is 0.866% of
the supply at the top and 0.049% in the partition, 0.915% together
against the 2% of the specification, and the worst grid shape carries
18.4% of its DC limit against the bar of 70%. The chip's own drop
from the package to the landings is not part of these figures.

7 Views
=======

The hand-off views are built by ``make signoff`` and gathered by ``make
handoff`` into build/handoff with a manifest (file, size, SHA-256,
producing run and commit). The target stops if a view is missing, older
than the database it comes from, or not the one that sign-off read. The
views come from the fill levels ``bfn_pfb_fill`` and ``bfn_top_fill``,
which the manifest names (``TOP_LEVEL=bfn_top`` takes those of the
unfilled top and partition). The views are listed in the following
table.

================================  ===============================================================
File                              Made by
================================  ===============================================================
``bfn_top.gds``, ``bfn_pfb.gds``  the fill levels' final stage with the Activ and GatPoly fill
                                  (scripts/feol_fill.py)
``bfn_top.lef``                   flow/top/abstract.tcl in ``make views-top-fill``
``bfn_pfb.lef``                   flow/pfb/views.tcl in ``make views-pfb-fill``; its pins are
                                  those of the 1.0.1 partition
``*_slow/typ/fast.lib``           write_timing_model on the final database, one corner a session
                                  (flow/top/views.tcl, flow/pfb/views.tcl); slow and typical
                                  from the extraction with the fill tied to VSS, fast from the
                                  one without fill, the worse case for hold
``bfn_top.v``, ``bfn_pfb.v``      final netlists of the fill levels, with the spare cells
``*_slow.spef``, ``*_fast.spef``  the fill timing check's extraction with the fill tied to VSS
                                  (``make fill-timing``); with ``TOP_LEVEL=bfn_top``, sign-off's
``*_func/mbist/shift.sdc``        write_sdc after each level's SDC was read for the mode
``grid_report.*``                 scripts/grid_report.py on both sign-off runs
``netlist_sim/*.log``             BIST and TAP runs of the final netlists (``make netlist-sim``)
================================  ===============================================================

Each SDC is written at the slow corner with the sign-off extraction read
and the clocks propagated, so it holds the mode's case analysis and plain
values and can be read without the project's environment. The func and
mbist files are identical. The reference register of the port budgets is
picked at the slow corner, and sign-off picks its own at each corner
(for the partition, another register at the fast corner).

Each Liberty view is written from the final database and the flow's
extraction with its capacitance scaled as sign-off reads it at that
corner (1.12 at slow, 0.88 at fast, 1.0 at typical). The constraints are
the ``views`` mode of the level's SDC: the clock ports are undriven, and
the views hold no derate and no clock uncertainty, because the timer that
reads them adds its own. Supplies are pg_pins. The views stand for the
modes given in the following table.

=========  ===================  =====================================================
View       Mode                 Why it serves
=========  ===================  =====================================================
bfn_pfb    func, mbist, shift   ``test_mode`` and ``scan_en`` are left free, so the
                                view holds the functional and the scan arcs. The
                                top times all three modes with it, and an arc does
                                not depend on the clock period.
bfn_top    func                 ``test_mode`` and ``scan_en`` are 0. mbist uses the
                                func clocks and port budgets, and its only extra
                                ports are the TAP's, which func also holds. Shift
                                and capture are run by the tester at 50 ns against
                                the budgets of section 3.2 and need no view.
=========  ===================  =====================================================

``make view-arcs`` holds both levels' views to their own sign-off run. For
a column input, a beam output and, at the top, the TAP ports, it predicts
the port slack from the view's arc, the SDC's budget and uncertainty and
the derate's share of sign-off's path, and compares it with sign-off's
slack at each corner. The tolerance is 1 ps of rounding, the port net's
resistance times the load on an output, and at the slow corner up to 4%
of the arc on the pessimistic side, because the flow's slow views use the
kit's Liberty 0.1.4 and sign-off reads the platform's 0.1.3. The stock
views failed it at every corner by the delay of the clock port's driver
(0.21 ns on the partition at the typical corner, run record top_views_1).

8 Density and fill
==================

The shipped levels ``bfn_pfb_fill`` and ``bfn_top_fill`` carry their own
fill (specification, section 11): decap cells on every free row site
where no routed Metal1 conflicts, metal fill on Metal1 to Metal5 and
TopMetal1 in the database, and Activ and GatPoly fill in each level's GDS
top cell. The top has no TopMetal2 fill, because its straps, narrowed to
16 um a net, give that layer its density. The global densities of both
levels are given in the following table in percent: the partition's from
its sign-off run's density deck (run record pfb_fill_2), the top's from
the project's density check over the die less the keep-out, with the
lowest window clear of the keep-out (run record top_fill_2).

==========  ===========  ===========  ================  ================  ==============
Layer       Rule         Release 1.1  ``bfn_pfb_fill``  ``bfn_top_fill``  top, lowest
            (global)     partition                                        window
==========  ===========  ===========  ================  ================  ==============
Activ       35 to 55     32.9         41.8              43.9              42.0
GatPoly     15 min       18.8         24.9              27.9              22.6
Metal1      35 to 60     28.0         42.5              44.3              41.2
Metal2      35 to 60      9.4         37.1              44.2              30.4
Metal3      35 to 60     13.0         38.3              44.1              32.3
Metal4      35 to 60      7.4         46.5              47.8              44.0
Metal5      35 to 60     15.5         49.9              50.1              48.4
TopMetal1   25 to 70     18.4         41.7              48.3              41.6
TopMetal2   25 to 70      0.0          0.0              53.4              52.1
==========  ===========  ===========  ================  ================  ==============

The partition has no TopMetal2, which is the top's layer over it, so its
TM2.c stands open at the partition alone. The chip must meet the density
rules in the process monitor's keep-out (3,646.72, 1,823.36 to 5,470.08,
2,735.04 um), where the block draws nothing: the deck's windows over it
read 0% until the monitor is placed, and three lie wholly inside it.

Sign-off's extraction leaves fill out, so the block's timing with fill is
the project's fill timing check (``make fill-timing``): the fill tied to
VSS on the late side of each check and left out on the early side. The
chip must add no fill inside the block's outline, and its own fill around
the block must keep the kit's spacing to the block's edge metal. The
margin that is left on top of the fill is the capacitance scale of the
fill extraction at which setup first fails. At both levels setup still
holds at 1.10 times: the partition has setup +0.215 ns and hold +0.044 ns
with fill (+0.271 ns and +0.057 ns without, run record pfb_fill_2), the
top +0.200 ns and +0.096 ns (+0.226 ns and +0.096 ns, run record
top_fill_2). Flat timing with fill under the kit's Liberty (revision
0.1.4) leaves 0.003 ns of hold at the partition's input ports at the fast
corner and 0.047 ns of setup at the top, so the chip's own fill must keep
its spacing to the block's edge and add no capacitance to the block's
port nets beyond the port loads of the specification.

The spare cells lie in 26 groups in each partition and 14 in the top, of
2 flops, 4 NAND2, 4 NOR2, 4 inverters, 2 MUX2, 2 XOR2 and 2 buffers
each, with their inputs tied low through 5 tie cells. Their names are
``spare_NN_KIND_I``, and the groups' places are listed in each level's
run record.

9 Model basis
=============

Some figures rest on models that do not cover every corner or every
shape, as given in the following table.

==========================================  ==================================================
Figures                                     Basis
==========================================  ==================================================
Slow and fast SPEF, every sign-off timing   one extraction with the kit's single (typical)
figure, the Liberty views' arcs             rule file, scaled to 1.12 and 0.88 of its
                                            capacitance for the slow and fast corners
Static drop and grid current                the SRAMs' LEF abstracts: the solution ends at
                                            their Metal4 supply bars
Power, and so the tap currents              the SRAMs' Liberty tables (a fixed energy per
                                            access) and the workload run without cell delays
SRAM timing at the fast corner              the kit's fast view at -55 C against -40 C for
                                            the standard cells
Top-level drop                              each partition as its abstract with its own
                                            run's 59.61 mW at its TopMetal1 pins
==========================================  ==================================================

10 Open items
=============

The fill levels are open in sign-off on the partition's TopMetal2 density
alone and on what follows from it at the top (signoff/pending): the
partition has no TopMetal2 of its own, so TM2.c fails at the partition.
Sign-off at the top takes the partition's GDS as clean only from a
passing run of the partition, so its drc checks the partitions inside
(and flags the kit's SRAM layout there) and its lvs cannot compare them.
The partition's own drc (every other rule) and lvs passed on the same GDS
(run records pfb_fill_2 and top_fill_2). The items that integration must still
check are given in the following table.

====================  ==================================================================
Item                  What remains
====================  ==================================================================
Density in keep-out   the keep-out's windows read 0% until the process monitor fills
                      them (section 8)
Scan capture          no hold check between ``clk``, ``fclk`` and ``tck``, so one domain
                      is pulsed per capture cycle (section 5.1)
Antenna data          neither abstract carries antenna figures, so the chip's antenna
                      check must read the GDS at the block's pins
Chip supply           the drop from the package to the landings, and the package
                      itself, are outside the block's 2%
====================  ==================================================================
