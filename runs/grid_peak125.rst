.. ===========================================================================
   grid_peak125.rst : supply drop and grid current at 1.25 x peak
   ===========================================================================

###############################################
Supply grid at 1.25 times peak, grid_peak125_2
###############################################

1 Run
=====

scripts/grid_report.py (``make grid-report``) read the IR solutions of the
two sign-off runs of the whole run make_signoff_4 (commit e1e7aa3), both
SIGNOFF PASS, and their routed databases. Both solutions are static, at
the slow corner (1.08 V) and at the power of the workload run on the
final netlist, with 293.32 mW at the top (each partition counted at its
own 59.61 mW) and 59.61 mW in the partition. The step took 3 minutes in
that run::

    python3 scripts/grid_report.py --top-run build/signoff/bfn_top \
      --pfb-run build/signoff/bfn_pfb --top-odb .../bfn_top/base/6_final.odb \
      --pfb-odb .../bfn_pfb/base/6_final.odb --out build/checks/grid_report

The figures below are taken from its report (grid_report.txt and
grid_report.json). The earlier record of this file, grid_peak125_1 on the
stage-by-stage runs top_signoff_8 and pfb_signoff_3, is in the history.

2 Scaling to 1.25 times peak
============================

The factor is applied by linear scaling of the peak solution, with no
second run. The solver holds each instance as a fixed current (its power
over the 1.08 V supply), the grid as resistors and each source as an ideal
voltage. The drops then solve G d = i with d = 0 at the sources, which is
linear in i, so 1.25 times every current gives exactly 1.25 times every
drop and every segment current. The scaling is therefore exact for the
solver's model, to its convergence tolerance.

It is not exact for the silicon, for two reasons. A load is not a fixed
current, since a cell at a lower voltage draws somewhat less, so the fixed
current is slightly pessimistic. The factor also keeps the peak workload's
spatial distribution, so a workload with a different hot spot is not
covered. The report checks the fixed-current model on each rail: the
current that leaves the sources equals the run's power over the supply to
0.01% (271.59 mA at the top, 55.19 mA in the partition).

3 Static drop
=============

The worst pin drop of each rail is given in the following table as a share
of the 1.08 V supply. The ground rail's bounce counts as its drop. Each
level's bar is its share of the specification at peak (1.2% and 0.4%)
times 1.25, and the sum of the two levels is held to 2%.

=====  =========  =======  ========  ===========  ==========================
Rail   Level      Peak     x 1.25    Bar x 1.25   Worst pin
=====  =========  =======  ========  ===========  ==========================
VDD    bfn_top    0.693%   0.866%    1.50%        ``u_pfb3`` supply pin
VDD    bfn_pfb    0.039%   0.049%    0.50%        ``clkbuf_6_24_0_clk_regs``
VDD    sum        0.732%   0.915%    2.00%
VSS    bfn_top    0.647%   0.809%    1.50%        ``u_pfb3`` supply pin
VSS    bfn_pfb    0.039%   0.048%    0.50%        ``clkbuf_5_16_0_clk_regs``
VSS    sum        0.685%   0.857%    2.00%
=====  =========  =======  ========  ===========  ==========================

In millivolts the top drops 9.35 mV (VDD) and 8.73 mV (VSS) at 1.25 times
peak and the partition 0.53 mV and 0.52 mV. The sum adds the worst pin of
each level, wherever it lies, so it bounds the drop at any cell. It is
close to the real figure because the top's worst pin is a partition's
supply pin. The voltage file, the solver's log and sign-off's report.json
agree on every worst drop, and the report stops if they do not.

4 Current density
=================

Each segment of the solution is mapped onto the wire or via array of the
layout that carries it, as in the current-density check of ``make em-top``.
The worst shape of every layer and via layer is given in the following
table, in mA at 1.25 times peak and as a share of the technology LEF's DC
limit (DCCURRENTDENSITY). The bar is 70% of that limit. A dash marks a
layer with no grid shape.

===========  =====================  =====================  =====================  =====================
Layer        bfn_top VDD            bfn_top VSS            bfn_pfb VDD            bfn_pfb VSS
===========  =====================  =====================  =====================  =====================
Metal1       0.043 mA, 9.8%         0.060 mA, 13.6%        0.048 mA, 10.9%        0.053 mA, 12.0%
Via1         0.042 mA, 2.6%         0.042 mA, 2.6%         0.035 mA, 1.3%         0.041 mA, 1.5%
Metal2       --                     --                     --                     --
Via2         0.042 mA, 2.6%         0.042 mA, 2.6%         0.035 mA, 1.3%         0.041 mA, 1.5%
Metal3       --                     --                     --                     --
Via3         0.042 mA, 2.6%         0.042 mA, 2.6%         0.035 mA, 1.3%         0.041 mA, 1.5%
Metal4       1.626 mA, 18.4%        1.559 mA, 17.6%        --                     --
Via4         0.611 mA, 3.2%         0.042 mA, 2.6%         0.035 mA, 1.3%         0.041 mA, 1.5%
Metal5       0.605 mA, 7.6%         1.046 mA, 13.1%        0.071 mA, 1.8%         0.061 mA, 1.5%
TopVia1      1.764 mA, 2.4%         1.914 mA, 2.6%         0.070 mA, 1.7%         0.079 mA, 1.9%
TopMetal1    36.40 mA, 12.1%        35.92 mA, 12.0%        pins, see below        pins, see below
TopVia2      61.73 mA, 5.1%         6.341 mA, 5.3%         --                     --
TopMetal2    46.09 mA, 14.4%        52.55 mA, 16.4%        --                     --
===========  =====================  =====================  =====================  =====================

The worst share of any grid shape is 18.4%, on a Metal4 via pad of the
supply bars of ``u_cti.u_ctin.u_mem`` over tap S3 (VDD). The top's
TopVia2 and TopMetal1 figures are at the west taps and the west ring.
Segments inside the supply pins of cells and SRAMs belong to the library
and are listed but not judged. The worst of them reaches 21.2% (a 4.42 um
Metal4 SRAM supply pin on VDD at the top); the worst cell pin reaches
16.2% (a 0.26 um Metal1 pin on VSS at the top).

The partition is fed over its TopMetal1 pins, which the solver holds
ideal, so no current along them is solved at either level. The worst pin
takes 2.285 mA (VDD) at 1.25 times peak, which would be 5.1% of the
TopMetal1 limit even if all of it crossed the 3 um pin.

5 Supply taps
=============

The current of each tap is given in the following table for each rail.
The share assumes that the whole tap current crosses the landing's
TopMetal2 width. The TopVia2 columns give the arrays under the landing,
or else the nearest array on each side along its wire, with their own
current and share at 1.25 times peak.

====  ====  ========  =========  ===========  ======  ===========  =========  ========
Tap   Rail  TM2 (um)  Peak (mA)  x 1.25 (mA)  Share   TV2 cuts     TV2 (mA)   TV2 share
====  ====  ========  =========  ===========  ======  ===========  =========  ========
S1    VDD   20        11.49      14.37        4.5%    160          18.89      1.2%
S1    VSS   20        10.64      13.29        4.2%    160          17.77      1.1%
S2    VDD   20        7.98       9.98         3.1%    120          17.20      1.4%
S2    VSS   20        7.45       9.31         2.9%    120          15.94      1.3%
S3    VDD   20        86.80      108.50       33.9%   60           19.81      3.3%
S3    VSS   20        85.26      106.57       33.3%   60           19.64      3.3%
N1    VDD   20        18.61      23.27        7.3%    160          21.12      1.3%
N1    VSS   20        17.00      21.25        6.6%    160          19.25      1.2%
W1    VDD   24        65.67      82.09        21.4%   120          50.17      4.2%
W1    VSS   24        67.59      84.49        22.0%   120          48.16      4.0%
W2    VDD   24        81.03      101.29       26.4%   120          61.73      5.1%
W2    VSS   24        83.65      104.57       27.2%   120          60.11      5.0%
====  ====  ========  =========  ===========  ======  ===========  =========  ========

S3 is the worst tap at 33.9% of the TopMetal2 limit (48.4% of the bar, as
``make em-top`` reported it in make_signoff_4). Most of its current runs
along the south ring to the TopMetal1 straps of the hub, so the arrays
under the landing carry only 20 mA of its 109 mA. The ring TopVia2 arrays
of S1, S2 and N1 carry more than their tap because the ring also brings
current from the other taps.

6 Checks of the report
======================

The report stops with FAIL on a missing or unreadable input, and on any
figure over its bar. It was run once on each of the following broken
inputs, built in build/handoff_dev/bad from links to top_signoff_8 and
pfb_signoff_3 (record grid_peak125_1), and failed each time. These were
not repeated on make_signoff_4.

==========================================  ==============================================================
Input                                       Result
==========================================  ==============================================================
``ir/VSS.log`` removed                      FAIL, ``ir/VSS.log`` does not exist
worst drop line of ``ir/VDD.log`` blanked   FAIL, ``ir/VDD.log`` gives no worst
every VDD pin voltage lowered by 2 mV       FAIL, VDD drops 9.5500 mV in its voltage file and 7.55 mV in report.json
one current line with an x of ``x``         FAIL, ``ir/VSS.current.csv`` line 1000 is not a segment
==========================================  ==============================================================

The bars were tried on the written record of grid_peak125_1. With the top's VDD
drop raised to 1.921% and the VSS landing of S3 set to 71.0% of its
limit, the report's judgement returned both as findings, and it returns
none on the figures as solved.

7 Not checked
=============

Only the slow corner's static solution exists. No dynamic drop and no
other workload were solved. The SRAMs enter as their LEF abstracts, so
the drop and the current stop at their Metal4 supply bars, and their power
comes from the kit's Liberty tables with a fixed energy per access. The
partition's TopMetal1 straps carry no solved current (section 4). The
package and the chip's own grid up to the taps are outside the block and
are held ideal.
