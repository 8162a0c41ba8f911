..
   ===========================================================================
   top_floorplan.rst : die, floorplan, pins and grid of bfn_top
   ===========================================================================

###############################
bfn_top floorplan
###############################

1 Outline
=========

The die of ``bfn_top`` is a 2:1 rectangle built around two rows of two
``bfn_pfb`` partitions. The south row is placed as drawn (R0) and the north
row mirrored (MX), so every partition has its pins on the spine between the
rows. The hub lies east of the partitions, and the process monitor's
keep-out takes one ninth of the die in the north-east corner. The plan is
given in the specification, section 7.2. The outline is frozen with the
RTL at 5,470.08 x 2,735.04 um. flow/top/die_area.tcl derives it from the
partition's LEF before the floorplan is made, as below, and stops if the
result differs from the frozen outline (TOP_DIE_WIDTH, TOP_DIE_HEIGHT).

The west edge of the hub and of the keep-out is at two thirds of the die
width, and the hub starts one channel east of the partitions. The east
column of partitions is one partition width and one channel east of the
west column, rounded down to whole placement sites (0.48 um), so that its
Metal4 pins stay on the routing tracks and the channel stays within 40 um. The die width therefore follows from
the partitions' east edge, the height is half the width, and the spine takes
what the two rows and the die margins leave. The derivation for the current
partition views is given in the following table.

==========================  =====================================  ======================
Quantity                    Derivation                             Value (um)
==========================  =====================================  ======================
Partition w x h             LEF of ``bfn_pfb``                     1,753.44 x 1,168.02
Die margin m                supply ring                            60
Channel c                   between columns and at the hub         40
Column step s               w + c, rounded down to whole sites     1,793.28
Partitions' east edge       m + s + w                              3,606.72
Hub west edge               east edge + c                          3,646.72
Die width W                 1.5 x hub west edge                    5,470.08
Die height H                W / 2                                  2,735.04
Spine                       H - 2 (m + h)                          279.00
Keep-out                    x from 2W/3, y from 2H/3               1,823.36 x 911.68
==========================  =====================================  ======================

The core is snapped to whole rows of 3.78 um, which puts the south row at
y = 60.48 and leaves a spine of 275.94 um. The channel between the partition
columns is 39.84 um wide after the rounding of the step.

2 Spine
=======

The spine holds the column pipeline (pin register and two spine stages of
``u_colin``) and the bus registers of ``u_sched``, with their repeaters. In
the placement of run top_place_4 these are 3,792 cells with 96,600 um2 of
cell area, 1,168 of them flops. At the placement density of 0.55 over the
3,585 um length of the spine they need 49 um of height, and the rows keep
10 um from the partitions on both sides, so the logic needs about 70 um. The
210 column pins need 44 um at one pair of pins per 0.42 um track.

The 2:1 outline gives the spine 276 um, which is more than the logic and the
pins need and more than the 185 um of the first plan. The spine height is
therefore set by the outline, not by the logic. flow/top/die_area.tcl stops
the flow if the spine ever comes out below 185 um (FLOORPLAN_SPINE_MIN in
flow/top/config.mk).

3 Placement
===========

The hard objects are placed by flow/top/floorplan.tcl as given in the
following table (um). Partition p serves columns 2p and 2p+1.

=======================  ===========================  ===========================  ======
Object                   Lower left                   Upper right                  Orient
=======================  ===========================  ===========================  ======
die                      0, 0                         5,470.08, 2,735.04
``u_pfb0``               60.00, 60.48                 1,813.44, 1,228.50           R0
``u_pfb1``               1,853.28, 60.48              3,606.72, 1,228.50           R0
``u_pfb2``               60.00, 1,504.44              1,813.44, 2,672.46           MX
``u_pfb3``               1,853.28, 1,504.44           3,606.72, 2,672.46           MX
spine                    60.00, 1,228.50              3,646.72, 1,504.44
hub                      3,646.72, 60.48              5,410.08, 1,823.36
keep-out                 3,646.72, 1,823.36           5,470.08, 2,735.04
``u_cti.u_ctin.u_mem``   3,686.88, 60.48              4,389.71, 197.45             MX
``u_tw.u_twid.u_mem``    4,993.44, 60.48              5,410.08, 179.26             MX
``u_cto.u_ctout.u_mem``  4,706.88, 379.26             5,409.71, 516.23             R0
=======================  ===========================  ===========================  ======

The buses enter the hub from the spine at its west edge, so the SRAMs keep
to the south and east of the hub. The input corner turn and the twiddle
table lie on the south edge with their pins facing north. The output corner
turn stands 200 um above the twiddle table with its pins facing south, so
that the spatial FFT, the twiddle multiply and the write into the output
corner turn are placed in one band of logic. With the output corner turn
under the keep-out, as in the first plan, this band stretched over 1,500 um
of the larger hub.

Rows exist only in the spine and the hub. They keep 10 um from the
partitions, the SRAMs and the keep-out, and the channels and margins have
none. The keep-out carries a placement blockage and an obstruction on every
routing and cut layer through TopMetal2.

4 Pins
======

The signal pins are placed as given in the following table.

============================================  ======  ==============  ====================
Pins                                          Edge    Layers          Span (um)
============================================  ======  ==============  ====================
``col_*``, ``clk``, ``rst_n``                 west    Metal3, Metal5  1,235.22 to 1,497.30
``beam_*``, ``fclk``, ``frst_n``, TAP pins,   east    Metal3          60 to 1,762.64
``test_mode``, ``scan_en``, ``scan_*``
============================================  ======  ==============  ====================

The column pins are placed by flow/top/io.tcl in 105 pairs, one pin on
Metal3 and one on Metal5 at the same height, six tracks (2.52 um) apart.
They run lane by lane from south to north, with ``clk`` and ``rst_n`` in
the middle. The east pins are left to the pin placer within the edge below
the keep-out, less one margin at each end.

5 Supply
========

5.1 Grid
--------

The grid of flow/top/pdn.tcl is given in the following table. VDD and VSS
straps alternate on every layer, and the pitch is that of one net.

=========  ======================  ==========  ==========  ====================================
Layer      Shape                   Width (um)  Pitch (um)  Where
=========  ======================  ==========  ==========  ====================================
Metal1     horizontal rails        0.44        3.78        spine and hub rows
Metal5     horizontal straps       1.20        105.84      spine and hub, between two rails
Metal5     horizontal straps       4.00        10          over the top SRAMs' supply bars
TopMetal1  vertical straps         12.0        39.835      spine, hub and both channels
TopMetal2  horizontal straps       24.0        60          everywhere but the keep-out
TopMetal2  ring, south and north   20.0                    die margin, rails 5 um apart
TopMetal1  ring, west and east     20.0                    die margin, rails 5 um apart
=========  ======================  ==========  ==========  ====================================

The TopMetal1 pitch is the distance between the two channel centres
(1,792.64 um) divided by 45, so each channel gets one strap of each net in
its middle. The partitions' supply pins are vertical TopMetal1 straps, and
the TopMetal2 straps are joined to them at every crossing. The TopMetal2
straps are 24 um wide, which leaves 6 um between neighbours for rule TM2.bR,
and their west ends are the landings of the west taps.

5.2 Taps
--------

Supply enters at six taps a rail on TopMetal2 (the specification, section
8.2). Their landings on the current layout are given in the following table
(um). The specification's limits hold the same points as sign-off's power
sources. flow/top/supply_taps.tcl finds each landing on the built ring and
straps, writes them to supply_taps.txt for the grid checks, and stops the
floorplan if any landing differs from the limits' point by more than 1 nm.

======  ==========================  ==========================  =======
Tap     VDD                         VSS                         Landing
======  ==========================  ==========================  =======
S1      1,367.52, 20.48             1,367.52, 45.48             ring
S2      2,735.04, 20.48             2,735.04, 45.48             ring
S3      4,102.56, 20.48             4,102.56, 45.48             ring
N1      1,367.52, 2,712.46          1,367.52, 2,687.46          ring
W1      20.00, 915.48               45.00, 885.48               strap
W2      20.00, 1,815.48             45.00, 1,845.48             strap
======  ==========================  ==========================  =======

5.3 Peak power
--------------

The drop and the current density are solved for the peak power estimate of
the following table, at the slow corner (1.08 V). Each partition's figure
comes from the SRAM datasheets plus its placed cells, as in the partition's
own estimate. The two 256x48 SRAMs are taken at 68.08 uW/MHz and the 256x16
SRAM at 24.99 uW/MHz, each accessed in every cycle at 138.24 MHz, the
48,223 placed cells at 1.71 uW each, and the clock tree at 15 % of the
logic. OpenROAD's report_power on the partition's placed database, with
0.2 toggles a cycle on every input and register output at the typical
corner, gives 96.6 mW before the clock tree, so the datasheet figure is the
larger and is the one used.

=====================================  ======================  ==========
Load                                   Basis                   Power
=====================================  ======================  ==========
Four partitions                        4 x 117 mW              468 mW
``u_ctin``, ``u_ctout``                2 x 75 uW/MHz, 2 ports  41.4 mW
``u_twid``                             75 uW/MHz               10.4 mW
Top cells                              0.2 toggles a cycle     30 mW
Total                                                          550 mW
=====================================  ======================  ==========

This is 509 mA on each rail at 1.08 V, twice the estimate made with the
planning abstract (260 mW), because the partition holds about three times
the planned cells. flow/top/grid_ir.tcl feeds the grid at the tap landings
only, and scripts/check_grid_em.py holds every grid wire, via and tap
landing to 70 % of the technology LEF's DC limit at 1.25 times these
currents.
