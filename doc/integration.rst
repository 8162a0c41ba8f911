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
from the whole run make_signoff_4 (commit e1e7aa3), in which both levels
gave SIGNOFF PASS, and the grid figures from its grid report
(grid_peak125_2), unless a row names another run.

2 Pins
======

2.1 Top level
-------------

The pins of the abstract (bfn_top.lef, written by ``make views-top``) are
given in the following table by edge and layer. Both edges hold pins only
in the spans given, and the north and south edges hold none.

==============================================================  ======  ==========  ======  ==================
Pins                                                            Edge    Layer       Count   Span, y (um)
==============================================================  ======  ==========  ======  ==================
``col_data`` (even pairs), ``col_valid``, ``clk``               west    Metal3      105     1,235.1 to 1,497.4
``col_data`` (odd pairs), ``col_ctrl``, ``rst_n``               west    Metal5      105     1,235.1 to 1,497.4
``beam_*``, ``fclk``, ``frst_n``, TAP, ``test_mode``,           east    Metal3      87      60.0 to 1,507.5
``scan_en``, ``scan_in``, ``scan_out``
``VDD``, ``VSS``                                                grid    TopMetal2   46, 45  whole die but the keep-out
==============================================================  ======  ==========  ======  ==================

The column pins form 105 pairs, one pin on Metal3 and one on Metal5 at the
same height, six tracks (2.52 um) apart, lane by lane from south to north
with ``clk`` and ``rst_n`` in the middle. The east pins were placed by the
pin placer below the keep-out. The supply pins of the abstract are the 24
um TopMetal2 straps and the 20 um rings of the south and north margins,
and the supply must enter at the landings of section 6 only.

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

The clocks and their sources are given in the following table. The mean
arrival is the clock latency from the pin to the block's registers, as
the top's sign-off in make_signoff_4 measured it at the slow, typical and
fast corners.

=========  ==========  ============  ========  ===============  ===========================
Clock      Pin         Frequency     Source    Shift mode       Mean arrival (ns)
=========  ==========  ============  ========  ===============  ===========================
``clk``    west, M3    138.24 MHz    core      50 ns            3.89, 2.48, 1.71
``fclk``   east, M3    122.88 MHz    framer    50 ns            0.66, 0.41, 0.27
``tck``    east, M3    10 MHz        tester    100 ns           0.94, 0.59, 0.38
=========  ==========  ============  ========  ===============  ===========================

The three clocks are asynchronous to each other. Every crossing goes
through a synchronizer or is qualified by one (specification, section 6.3),
and the SDC bounds each crossing to 7.0 ns with no hold check. ``fclk``
must keep running while ``frst_n`` is released. Each partition's clock
pin adds a mean of 1.96 ns of its own tree at the slow corner (the
partition's sign-off in make_signoff_4), which the top's tree allows for.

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
``tdo``                              output      ``tck``   45.0            0.0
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

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum lengths are given in the
following table in cycles of a running clock of that domain.

==========  ====================  ===================================================
Reset       Minimum length        Effect
==========  ====================  ===================================================
``rst_n``   16 ``clk`` cycles     core, tables and status cleared, BIST aborted
``frst_n``  16 ``fclk`` cycles    beam lanes to 0, FIFO writes stop
``trst_n``  2 ``tck`` cycles      TAP in Test-Logic-Reset with IDCODE selected
==========  ====================  ===================================================

The TAP may run while the core is in reset. In test mode the reset
synchronizers pass the reset pins straight through, so the pins must be
held inactive during scan shift.

4 Keep-out
==========

The keep-out spans 3,646.72, 1,823.36 to 5,470.08, 2,735.04 um and is
reserved for the chip's process monitor. The block has no shape in it on
any layer through TopMetal2, and no supply tap lies in or beside it. The
chip must not route its own supply or signals over the rest of the block,
and in the keep-out it may place only the monitor and its connections.
Note that the abstract's obstructions cover the whole outline, keep-out
included, so the monitor cannot be placed against the abstract as it
stands (section 9).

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

5.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures 0101. Test-Logic-Reset selects IDCODE. The instructions are given
in the following table, and unlisted codes select BYPASS.

=======  ================  ==============  ======
Code     Instruction       Data register   Length
=======  ================  ==============  ======
0000     EXTEST            bypass          1
0001     IDCODE            identification  32
0010     SAMPLE/PRELOAD    bypass          1
1000     MBIST_CTRL        BIST control    2
1001     MBIST_STATUS      BIST status     16
1010     CFG_STATUS        table status    16
1111     BYPASS            bypass          1
=======  ================  ==============  ======

The identification register holds 0x1B4F0001. The block has no
boundary-scan cells. A BIST run covers all 15 SRAMs and takes exactly 2,574
``clk`` cycles from the request taken, and it needs no chip pins beyond the TAP. The registers
are described in the interface specification, section 6.

6 Supply
========

Each rail enters at six package-fed taps on TopMetal2, a VDD and a VSS
landing side by side (specification, section 8.2), and the grid is sized
for these taps only. The peak workload draws 293.32 mW at the slow corner
(make_signoff_4), which is 271.6 mA a rail at 1.08 V and 339.5 mA at 1.25
times peak. Its share by tap is given in the following table (grid_peak125_2).

=====  ====================  ====================  ==================  =========  ===========
Tap    VDD landing (um)      VSS landing (um)      TopMetal2, TopVia2  Peak (mA)  x 1.25 (mA)
=====  ====================  ====================  ==================  =========  ===========
S1     1,367.52, 20.48       1,367.52, 45.48       20 um, 160 cuts     11.5       14.4
S2     2,735.04, 20.48       2,735.04, 45.48       20 um, 120 cuts     8.0        10.0
S3     4,102.56, 20.48       4,102.56, 45.48       20 um, 60 cuts      86.8       108.5
N1     1,367.52, 2,712.46    1,367.52, 2,687.46    20 um, 160 cuts     18.6       23.3
W1     22.00, 915.48         45.00, 885.48         24 um, 120 cuts     67.6       84.5
W2     22.00, 1,815.48       45.00, 1,845.48       24 um, 120 cuts     83.7       104.6
=====  ====================  ====================  ==================  =========  ===========

The landing is the centre of the square that sign-off feeds, and the
current is the larger of the two rails. The TopVia2 count is that of
the arrays under the landing or, for S1, S2 and N1, of the nearest array
on each side along the ring. At 1.25 times peak the static drop of VDD, the
worse rail, is 0.866% of the supply at the top and 0.049% in the
partition, 0.915% together against the 2% of the specification, and the
worst grid shape carries 18.4% of its DC limit against the bar of 70%
(grid_peak125_2). The chip's
own drop from the package to the landings is not part of these figures.

7 Views
=======

The hand-off views are built by ``make signoff`` and gathered by ``make
handoff`` into build/handoff with a manifest (file, size, SHA-256,
producing run and commit). The target stops if a view is missing, older
than the database it comes from, or not the one that sign-off read. The
views are listed in the following table.

================================  ===============================================================
File                              Made by
================================  ===============================================================
``bfn_top.gds``, ``bfn_pfb.gds``  the flow's final stage (the top's after its ECO stage)
``bfn_top.lef``                   ``make views-top``, OpenROAD's abstract of the final database
``bfn_pfb.lef``                   ``make views-pfb``, abstract of the final database
``*_slow/typ/fast.lib``           write_timing_model on the final database, one corner a session
``bfn_top.v``, ``bfn_pfb.v``      final netlists of the flow
``*_slow.spef``, ``*_fast.spef``  sign-off's extraction of each level
``*_func/mbist/shift.sdc``        write_sdc after each level's SDC was read for the mode
``grid_report.*``                 scripts/grid_report.py on both sign-off runs
``netlist_sim/*.log``             BIST and TAP runs of the final netlists (``make netlist-sim``)
================================  ===============================================================

Each SDC is written at the slow corner with the sign-off extraction read
and the clocks propagated, so it holds the mode's case analysis and plain
values and can be read without the project's environment. The func and
mbist files are identical. The reference register of the port budgets is
picked at the slow corner, and sign-off picks its own at each corner
(for the partition, another register at the fast corner). The top's Liberty views were written
from the flow's constraints, whose driving cell on the clock inputs adds
its delay to every arc.

8 Model basis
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

9 Open items
============

The items that integration must still check are given in the following
table. The first is the open item of the sign-off record.

====================  ==================================================================
Item                  What remains
====================  ==================================================================
Partition size        35,470 logic cells against a ceiling of 34,000
Antenna data          neither abstract carries antenna figures, so the chip's antenna
                      check must read the GDS at the block's pins
Keep-out              the abstract's obstructions cover the keep-out, which must be cut
                      out before the monitor is placed
Chip supply           the drop from the package to the landings, and the package
                      itself, are outside the block's 2%
====================  ==================================================================
