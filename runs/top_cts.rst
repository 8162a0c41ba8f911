.. ===========================================================================
   top_cts.rst : clock tree of bfn_top
   ===========================================================================

###################################
Clock tree of bfn_top
###################################

1 Stock tree
============

The top was synthesized again on the current RTL and placed on the
partition views of pfb_final_13 (top_place_6, die 5,470.08 x 2,735.04 um,
setup -0.058 ns with ideal clocks). The stock tree (sink clusters of 8,
buffers every 100 um) then gave run top_cts_6::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0102]  Path depth 25 - 26
    worst slack max -0.50

The registers of ``clk`` came 4.61 to 6.47 ns after the pin. The column
pin registers at the west edge were the latest. Their leaf buffer at
x = 92 um was fed from a branch at x = 3,286 um through 3.2 mm of wire and
two repair buffers (``wire14279``, ``wire14278``, 1.2 ns). The H-tree is
laid over the bounding box of the spine and hub, 5.3 x 1.4 mm, most of
which is covered by partitions, so its branch points were pushed out of
the partitions and the sinks of the 280 um spine were fed over detours.
The post-tree repair also strung 16 single-fanout rebuffer cells on one
scheduler path.

2 Settings tried
================

The following table lists the runs on the same placement. Spread is the
range of clock arrival over the 3,194 registers of ``clk`` at the slow
corner, from the flow's placement parasitics.

==========  ==============================================  =========  ===========  ===========
Run         Tree                                            Setup ns   Hold buffers Spread ns
==========  ==============================================  =========  ===========  ===========
top_cts_6   stock, clusters of 8, 100 um                    -0.50      1,605        4.61-6.47
top_cts_7   clusters of 8, 200 um, balanced levels          -0.50      1,503        4.47-6.23
top_cts_7a  no clusters, 200 um, balanced levels            -0.59      1,285        3.82-5.55
top_cts_7b  two cluster levels, 200 um                      -0.53      1,690        4.47-6.12
top_cts_8   as 7a, SRAM clocks rehung, 1 ns slew repair     -0.63        920        3.73-4.87
top_cts_9   own trunk, spine and hub taps, as 8 otherwise   +0.24        437        4.39-4.68
==========  ==============================================  =========  ===========  ===========

Runs 7a and 7b were variants in their own build folders. In top_cts_8 the
worst path ran from a column pin register (4.86 ns) to a spine register
(3.64 ns) over 6.4 ns of logic and wire, so the tree, not the logic, had
to change.

3 Fix
=====

flow/top/pre_cts.tcl splits ``clk`` at the pin into a spine tap and a hub
tap, each at the middle of its sinks, moves every sink to its tap by
location (east of two thirds of the die width is the hub), and feeds both
taps from a trunk of ``sg13g2_buf_16`` every 250 um along the spine's
centre line. The tree builder then gets only the taps' nets, the gated
nets and the other two clocks. flow/top/post_cts.tcl adds buffer stages
in front of the earlier tap until the mean arrivals of the two regions
agree, and then hangs the SRAM clock pins on the tree buffer nearest each
SRAM that is 0.8 ns ahead of the median register, since the corner-turn
read path (5.75 ns clock to output at the slow corner) needs the time and
its address and write data have several ns to spare. The top's SDC also
repairs slews above 1 ns in the flow, as the partition's does, after a
clock gate enable on the spine reached 1.35 ns.

::

    [INFO FLW-0975] Clock tap spine at (1859, 1366) um with 774 sinks
    [INFO FLW-0975] Clock tap hub at (4510, 708) um with 2040 sinks
    [INFO FLW-0976] Clock trunk: 20 buffers, every 250 um
    [INFO FLW-0978] Taps balanced with 14 stages: spine 4.43 ns, hub 4.42 ns
    [INFO FLW-0973] u_cto.u_ctout.u_mem/B_CLK on clknet_2_3_0_clk_hub, 389 um away, 0.75 ns ahead of the median leaf
    worst slack max 0.24
    worst slack min 0.05

In top_cts_9 every module's registers lie within 0.3 ns of each other
(4.39 to 4.68 ns), and the column pin registers within 0.08 ns (4.47 to
4.55 ns). The clock gates' own pins come earlier by their subtrees, down
to 3.53 ns. The partitions' clock pins are at 3.61 to 3.88 ns, and their
views add 1.30 to 1.62 ns of their own tree.

4 Global routing
================

On top_cts_9, global routing stopped for 40 minutes in hold repair at the
SRAM inputs (-0.56 ns at ``u_cto.u_ctout.u_mem/A_ADDR[6]`` with global
routing parasitics). The SRAM clock pins hung straight on a tree net 400 to
850 um away, and the slow clock edge over that wire raised the SRAMs' hold
times. In top_cts_10 each SRAM gets a ``sg13g2_buf_16`` beside its clock
pins, fed from a tree buffer 0.9 ns ahead of the median register. Global
routing (top_grt_10) then found 96 hold misses, worst -0.33 ns, and
repaired them with 69 buffers in 4 minutes::

    [INFO RSZ-0032] Inserted 69 hold buffers.
    [INFO FLW-0962] Antenna diodes: 229 at input pins, 172 at gates driven by partitions.

There was no overflow (Metal2 16 %, Metal3 21 % of the resource), and the
flow's setup slack at the end of the step was +0.052 ns.

5 Open
======

The spine tap was 1.3 ns early before balancing, so 14 buffer stages sit
in front of it. A trunk that enters the spine nearer its middle would need
fewer. All figures here come from the flow's parasitics, not from
sign-off.

6 Register clusters
===================

The clean rebuild (make_signoff_1) failed sign-off's clocks check at 11
register clock pins, up to 209.9 ps at the typical corner against 150 ps.
The tree builder had hung dense groups of spine registers on leaf buffers
700 to 940 um away, once the leaves near them were full::

    clknet_7_78__leaf_clk_spine_regs  sg13g2_buf_16 at (3254, 1242)
      6 registers at x = 2151 to 2275 um, the farthest 1,118 um away

pre_cts.tcl now splits the registers of each tap (spine and hub) and of
fclk and tck by location into clusters of at most CTS_CLUSTER_SIZE (8)
within CLOCK_CLUSTER_SPAN (100 um), by halving the largest side until both
limits hold. Each cluster gets a ``sg13g2_buf_4`` at its middle, or a
``sg13g2_buf_8`` where its half-perimeter exceeds CLOCK_CLUSTER_LARGE
(80 um), and the tree builder builds over the cluster buffers::

    [INFO FLW-0980] Clock clusters of spine: 756 registers in 181 clusters
    [INFO FLW-0980] Clock clusters of hub: 2046 registers in 328 clusters
    [INFO FLW-0980] Clock clusters of fclk: 108 registers in 18 clusters
    [INFO FLW-0980] Clock clusters of tck: 88 registers in 18 clusters

Built over the clusters, the tree put the partitions' clock pins level with
the cluster buffers, 0.23 ns ahead of the median register instead of 0.6
to 0.9 ns, so their own tree of 1.3 to 1.6 ns came on top and the
partitions' scan outputs missed their port budget by 0.40 ns (top_cts_13).
The partitions' clock pins are therefore taken off before the tree, like
the SRAMs', and hung after it on the tree buffer nearest each partition
whose output is PARTITION_CLOCK_LEAD ahead of the median register, through
a ``sg13g2_buf_16`` beside the pin. A lead of 0.7 ns left u_pfb2 at 0.61 ns
and its scan output 0.19 ns short (top_cts_14). With 0.85 ns the four
partitions came 0.74 to 0.90 ns ahead (top_cts_15)::

    [INFO FLW-0973] u_pfb0/clk on clknet_1_0_3_clk_spine, 236 um away, 0.90 ns ahead of the median leaf
    [INFO FLW-0973] u_pfb2/clk on clknet_3_2_0_clk_spine, 316 um away, 0.74 ns ahead of the median leaf

The runs were made on the placed top of make_signoff_1 (its partition
views). The following table compares them with that run's own tree, from
the flow's placement parasitics. Clock pin slew is the worst over the
3,383 register clock pins, in one session a corner
(flow/top/report_clock_slew.tcl, make clock-slew-top).

==============  ===============  ==========  ==========  ==========
Figure          make_signoff_1   top_cts_13  top_cts_14  top_cts_15
==============  ===============  ==========  ==========  ==========
Setup, slow     +0.11 ns         -0.40 ns    -0.19 ns    -0.10 ns
Hold, fast      +0.15 ns         +0.15 ns    +0.15 ns    +0.15 ns
clk arrivals    3.52-5.08 ns     4.14-4.86   4.14-4.85   4.14-4.85
Slew, slow      0.541 ns         0.271 ns    0.271 ns    0.092 ns
Slew, typical   0.526 ns         0.254 ns    0.254 ns    0.061 ns
Pins > 150 ps   19 (typical)     2           2           0
==============  ===============  ==========  ==========  ==========

The two pins left in top_cts_13 and top_cts_14 were the TAP's reset
synchronizer on tck, which had no clusters then. The setup miss at the
tree is the scan output ``scan_out[5]`` from u_pfb2, which the repair at
global routing takes up with its 0.35 ns of margin.

The tree of top_cts_15 was routed and taken through the ECO on the same
placement (top_eco_11). The worst register clock pin after the tree and
after routing is given in the following table (make clock-slew-top, one
session a corner; after routing from the nominal extraction, which at
the typical corner equals sign-off's). The slew stage of the ECO found no
register clock pin over its bar, as intended.

==========  ===================  ===================
Corner      After the tree       After routing
==========  ===================  ===================
slow        0.094 ns             0.093 ns
typical     0.061 ns             0.061 ns
fast        0.042 ns             0.043 ns
==========  ===================  ===================

None of the 3,383 register clock pins is over 150 ps at any corner.

In the whole run make_signoff_4 (clean clone of e1e7aa3) the same report
gave the worst register clock pin as 0.093, 0.060 and 0.041 ns at the
slow, typical and fast corners, after the tree and after routing alike,
with none over 150 ps. In its first round the slew stage of that run's
ECO found seven SRAM input pins over their bar and no register clock pin
over its own, and sign-off's clocks check read 60.4 ps at the typical
corner.
