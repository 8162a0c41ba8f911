..
   ===========================================================================
   liberty_revision.rst : bfn_pfb timing under stdcell Liberty 0.1.4
   ===========================================================================

###################################################
Standard-cell Liberty revision 0.1.4
###################################################

1 Run
=====

Both levels were built and signed off with the flow platform's copy of the
standard-cell Liberty, revision 0.1.3. The kit holds revision 0.1.4 of the
same library. The sign-off outputs of pfb_signoff_3 (netlist and extracted
SPEF of each corner) were timed in OpenSTA under the partition's SDC in
each sign-off mode, once with each revision. The SRAM views were the kit's
in both sessions. With 0.1.3 these sessions give exactly sign-off's own
figures (setup +0.269 ns, hold +0.008 ns), so the difference between the
revisions is that of the Liberty alone.

The partition's figures are given in the following table. The mbist mode
reads the same as func at every corner.

=======  =====  ==============  ==================================  ====================================
Corner   Check  Mode            0.1.3                               0.1.4
=======  =====  ==============  ==================================  ====================================
slow     setup  func, mbist     +0.269 ns                           -0.018 ns, 4 endpoints, TNS -0.036 ns
slow     setup  shift           +13.132 ns                          +13.045 ns
slow     hold   every mode      +0.059 ns                           +0.001 ns
fast     setup  func, mbist     +1.299 ns                           +1.249 ns
fast     setup  shift           +14.129 ns                          +14.079 ns
fast     hold   every mode      +0.008 ns                           -0.025 ns, 6 endpoints, TNS -0.089 ns
=======  =====  ==============  ==================================  ====================================

The failing setup endpoints are ``u_ana.u_mac/g_lane[3].product[27]``
(-0.018 ns) and three FFT entries ``u_sfft.u_fft/g_group[0..2].entries[287]``
(-0.011 to -0.002 ns). The failing hold endpoints are the BIST address pins
of the SRAMs, worst ``u_ana.u_adl/u_mem/A_BIST_ADDR[5]`` against
``A_BIST_CLK``.

2 Cause
=======

2.1 Liberty difference
----------------------

The delay and transition tables of every combinational cell agree between
the revisions within 0.4 %. Some setup and hold constraint tables differ
by up to 13 %, in ``sg13g2_dfrbpq_1`` (larger in 0.1.4) and
``sg13g2_sdfrbp_1/2`` (smaller). The partition uses none of these cells,
and the top uses only ``sg13g2_dfrbpq_1``. The change that moves the
timing is in the input pins. Revision 0.1.3 gives every
``rise_capacitance_range`` and ``fall_capacitance_range`` as a single
value, equal to the pin capacitance. Revision 0.1.4 keeps that capacitance
and widens the range around it. The timer loads a driver with the upper
end of the range on late paths and with the lower end on early paths. The
spread over the 394 ranges of the library is given in the following
table, as a ratio to the unchanged pin capacitance.

=======================  ===============  ===============
Ratio                    slow corner      fast corner
=======================  ===============  ===============
Upper end, median        1.091            1.100
Upper end, largest       1.646            1.724
Lower end, median        0.904            0.887
Lower end, smallest      0.192            0.247
=======================  ===============  ===============

The range includes the 0.1.3 value at every pin except ``RESET_B`` of
``sg13g2_sdfrbp_1/2``, which neither level uses.

2.2 The MAC path
----------------

The path starts at the coefficient register ``u_coefu.u_coef/rdata[0]``,
is buffered into the multiplier of lane 3 and runs through 33 logic
gates, mostly small NAND gates of the partial-product adder, to
``product[27]``. The report with 0.1.4 ends as follows::

    0.0033    0.0543    0.0753    8.5645 v u_ana.u_mac/_11213_/Y (sg13g2_nand2_1)
                        0.0003    8.5648 v u_ana.u_mac/g_lane[3].product[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  8.5473   data required time
                                 -8.5648   data arrival time
                                 -0.0175   slack (VIOLATED)

Its parts are compared in the following table. Each logic gate of the
data path is slower by 4 to 9 % and each buffer by 1 to 2 %, and the sum
is 0.296 ns.

=================================  ==========  ==========  ==========
Part                               0.1.3 (ns)  0.1.4 (ns)  Change
=================================  ==========  ==========  ==========
Launch clock, 13 cells             2.055       2.081       +0.025
Data path, 39 cells                6.188       6.484       +0.296
Capture clock, 13 cells            1.824       1.797       -0.027
Clock reconvergence pessimism      0.064       0.086       +0.022
Setup time                         0.348       0.349       +0.001
Slack                              +0.310      -0.018      -0.327
=================================  ==========  ==========  ==========

The cells of the data path are grouped in the following table with the
range of input A at the slow corner.

==================  =========  ==================  ==================  ==========
Cell                Instances  0.1.3 A fall (fF)   0.1.4 range (fF)    Change
==================  =========  ==================  ==================  ==========
sg13g2_nand2_2      12         5.15                4.34 to 5.94        +0.089 ns
sg13g2_nand2_1      9          2.67                2.30 to 3.01        +0.046 ns
sg13g2_a21oi_1      2          2.81 (A1)           2.47 to 3.19        +0.033 ns
sg13g2_nand3_1      4          2.67                2.28 to 3.01        +0.025 ns
sg13g2_xnor2_1      1          5.15                4.55 to 6.10        +0.023 ns
sg13g2_xor2_1       2          5.22                4.56 to 6.48        +0.023 ns
sg13g2_nor2_1       1          2.83                2.48 to 3.21        +0.019 ns
Other cells         8                                                  +0.039 ns
==================  =========  ==================  ==================  ==========

No single cell stands out. Every gate drives the inputs of the next gates
over short nets, so its load rises by about the median of the ranges, and
its delay by about half as much.

2.3 Why this path
-----------------

The shift adds up over the stages of a path, so the deepest cones lose the
most. The 638 setup endpoints within 1 ns of failing under 0.1.3 were
timed with both revisions. The loss correlates with the number of stages
on the path (r = -0.92) and less with the share of pin capacitance in the
load (r = -0.49). The losses per block are given in the following table.

=================  =========  ===============  ===============  =============  =============
Block              Endpoints  Median loss      Largest loss     Worst, 0.1.3   Worst, 0.1.4
=================  =========  ===============  ===============  =============  =============
u_ana.u_mac        52         0.292 ns         0.327 ns         +0.310 ns      -0.018 ns
u_syn.u_mac        52         0.266 ns         0.306 ns         +0.269 ns      +0.014 ns
u_sfft.u_fft       190        0.237 ns         0.344 ns         +0.276 ns      -0.011 ns
u_afft.u_fft       139        0.246 ns         0.306 ns         +0.428 ns      +0.159 ns
u_io registers     93         0.085 ns         0.097 ns         +0.302 ns      +0.215 ns
SRAM wrappers      98         0.048 ns         0.050 ns         +0.355 ns      +0.306 ns
Output ports       14         -0.003 ns        0.003 ns         +0.811 ns      +0.815 ns
=================  =========  ===============  ===============  =============  =============

The output ports hardly change, and most of them gain a few picoseconds.
The MAC of ``u_ana`` holds the deepest path among those that had less than
0.35 ns (52 cells with the launch clock), so it crosses zero first. The
path that sign-off reported worst, ``u_syn.u_mac/g_lane[0].product[25]``,
has 38 cells and loses 0.255 ns.

2.4 Hold at the fast corner
---------------------------

The BIST address of each SRAM is launched from the BIST controller's own
clock leaf, and ``A_BIST_CLK`` is reached through ten delay buffers of the
clock tree (``delaybuf_*``). The two clock paths part at the ``clk`` port,
so no pessimism is removed. Under 0.1.4 the launch path reads its lower
loads and the capture path its upper loads, and ``A_BIST_ADDR[5]`` of ``u_ana.u_adl/u_mem`` went from +0.008 ns
to -0.025 ns. The flow's hold uncertainty of 0.45 ns is set on ``A_CLK``
of the SRAMs only, so these pins were repaired with the common 0.05 ns
and kept 0.008 ns after extraction.

3 Fix proposed
==============

3.1 Flow
--------

The repairs of the partition should read the kit's Liberty. Revision
0.1.4 is the more pessimistic of the two on both sides: the delay tables
are the same, each range includes the 0.1.3 capacitance at every pin that
the design uses, and the only constraint tables that change are those of
cells the partition does not use. A layout repaired to meet 0.1.4
therefore meets 0.1.3 too, which sign-off reads. Synthesis reads the
typical Liberty (``LIB_FILES``) and can keep the platform's copy, because
the ranges matter only to the slack. The lines for flow/pfb/config.mk,
after the SRAM include, are::

    # The kit's Liberty revision 0.1.4 gives every input pin a capacitance
    # range, which the platform's 0.1.3 lacks. Deep arithmetic paths read up
    # to 0.33 ns slower with it, so placement, clock tree and routing repair
    # read the kit's slow and fast views. Synthesis keeps the platform's.
    STDCELL_KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
    export SLOW_LIB_FILES = $(STDCELL_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(ADDITIONAL_SLOW_LIBS)
    export FAST_LIB_FILES = $(STDCELL_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(ADDITIONAL_FAST_LIBS)

The platform sets both variables with ``?=`` after the design's
configuration is read, and the flow reads one variable per corner of
``CORNERS`` (slow fast). The partition loads no pad views, so
``ADDITIONAL_*_LIBS`` holds the SRAM views alone. The views for the top
are written in the same session and will carry 0.1.4 arcs, which are
slower on late paths than those of the views signed off with the top.

The BIST address pins kept 0.008 ns of hold after extraction with the
repair at 0.05 ns. With 0.1.4 in the flow, the same loss would leave them
near +0.01 ns at the fast corner. If more is wanted, the flow's SDC can
give the BIST clock pins their own hold uncertainty in flow/pfb/bfn_pfb.sdc,
next to the one of ``A_CLK``, for example::

    if {$sdc_mode eq "flow"} {
      set_clock_uncertainty -hold 0.15 [get_pins -hierarchical */u_mem/A_BIST_CLK]
    }

3.2 Alternatives not taken
--------------------------

A setup margin at the repairs after the tree and at global routing
(``SETUP_SLACK_MARGIN`` of about 0.35 ns) would cover the slow corner. It
costs the same on every path, although the loss ranges from 0.05 ns on the
SRAM paths to 0.34 ns on the multipliers, and it leaves the fast-corner
hold open. A cell kept from use would not help either. The loss is spread
over all the small gates of the adder trees, and the cells with the
widest ranges (``sg13g2_mux4_1`` select, ``sg13g2_einvn_*``) are on none of
the failing paths.

3.3 Quick check on the routed partition
---------------------------------------

The routed netlist and SPEF of pfb_signoff_3 were loaded in OpenROAD with
the 0.1.4 views of both corners, and a repair was run in two steps. The
setup repair was restricted to upsizing, so the extracted wires stay
valid. With 0.05 ns of margin it upsized four cells
(``u_ana.u_mac/_09961_`` to ``sg13g2_nor2_2``, ``u_sfft.u_fft/_08758_`` to
``sg13g2_nor2b_2`` and two SRAM read registers to ``sg13g2_sdfrbpq_2``).
The hold repair at 0.05 ns then inserted 126 buffers (+0.2 % of the cell
area). Both netlists were timed again in OpenSTA with both revisions, and
the worst figures over the three modes are given in the following table.

=================================  ==============  ==============  ==============  ==============
Netlist                            Setup, 0.1.3    Setup, 0.1.4    Hold, 0.1.3     Hold, 0.1.4
=================================  ==============  ==============  ==============  ==============
pfb_signoff_3                      +0.269 ns       -0.018 ns       +0.008 ns       -0.025 ns
Four cells upsized                 +0.302 ns       +0.043 ns       +0.008 ns       -0.025 ns
And 126 hold buffers               +0.302 ns       +0.043 ns       +0.074 ns       +0.050 ns
=================================  ==============  ==============  ==============  ==============

The check shows that a repair reading 0.1.4 closes the partition with
little work, and that the result also passes 0.1.3. It is no layout. The
cells were neither legalized nor routed again, and the nets of the hold
buffers had no extraction (OpenROAD timed them with the Liberty's wire
load model and OpenSTA without wire). The odb of the run could not be
used, because its clock tree buffers keep a literal backslash in their
names and the SPEF names did not match them.

4 Flat timing
=============

The project's flat-timing check now reads both revisions at both levels
(``make flat-timing``). On top_signoff_8 with pfb_signoff_3 it gave the
figures in the following table, each the worst over the three modes.

==========  ===========  ===========  ===========  ===========
Level       Setup 0.1.3  Setup 0.1.4  Hold 0.1.3   Hold 0.1.4
==========  ===========  ===========  ===========  ===========
top, flat   +0.212 ns    -0.017 ns    +0.012 ns    -0.019 ns
partition   +0.269 ns    -0.018 ns    +0.008 ns    -0.025 ns
==========  ===========  ===========  ===========  ===========

The top fails at the same places as the partition, the MAC path of lane 3
in each of its four placements and, at the fast corner, the six SRAM BIST
address pins of each placement (24 endpoints, all listed in a separate
session of the same script). The paths across the partition ports keep positive slack, the
least being +0.008 ns of hold into a partition at the fast corner. The
check therefore fails with 0.1.4 until the partition is repaired against
it, and the proposed lines close the top as well, since none of its own
paths fails.

5 Not checked
=============

The proposed lines were not run through the flow, so the repair's cost
in cells and the slack after a new route are not known. The SDC line for
the BIST clock pins was not tried either. The scripts of the sessions
above are kept in build/lib, which is not committed.
