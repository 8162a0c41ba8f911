.. ===========================================================================
   grid_peak125.rst : supply drop and grid current at 1.25 x peak
   ===========================================================================

###############################################
Supply grid at 1.25 times peak, grid_peak125_1
###############################################

1 Run
=====

scripts/grid_report.py read the IR solutions of the two signed-off runs,
top_signoff_8 (bfn_top on top_eco_9) and pfb_signoff_3 (bfn_pfb), and
their routed databases. Both solutions are static, at the slow corner
(1.08 V) and at the power of the workload run on the final netlist, with
303.35 mW at the top (each partition counted at its own 58.66 mW) and
58.66 mW in the partition. The run took 1 minute 35 seconds::

    python3 scripts/grid_report.py --top-run build/signoff/top_signoff_8 \
      --pfb-run build/signoff/bfn_pfb --out build/handoff_dev/grid_report

The figures below will be refreshed from the sign-off runs of the next
``make signoff``, whose folders are the script's defaults.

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
0.01% (280.87 mA at the top, 54.32 mA in the partition).

3 Static drop
=============

The worst pin drop of each rail is given in the following table as a share
of the 1.08 V supply. The ground rail's bounce counts as its drop. Each
level's bar is its share of the specification at peak (1.2% and 0.4%)
times 1.25, and the sum of the two levels is held to 2%.

=====  =========  =======  ========  ===========  =====================
Rail   Level      Peak     x 1.25    Bar x 1.25   Worst pin
=====  =========  =======  ========  ===========  =====================
VDD    bfn_top    0.699%   0.873%    1.50%        ``u_pfb3`` supply pin
VDD    bfn_pfb    0.038%   0.047%    0.50%        a filler cell
VDD    sum        0.736%   0.920%    2.00%
VSS    bfn_top    0.653%   0.816%    1.50%        ``u_pfb3`` supply pin
VSS    bfn_pfb    0.038%   0.048%    0.50%        ``clkbuf_6_1_0_clk_regs``
VSS    sum        0.691%   0.864%    2.00%
=====  =========  =======  ========  ===========  =====================

In millivolts the top drops 9.43 mV (VDD) and 8.81 mV (VSS) at 1.25 times
peak and the partition 0.51 mV and 0.52 mV. The sum adds the worst pin of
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
Metal1       0.072 mA, 16.5%        0.132 mA, 30.1%        0.053 mA, 11.9%        0.049 mA, 11.2%
Via1         0.060 mA, 3.8%         0.089 mA, 5.5%         0.040 mA, 1.4%         0.034 mA, 1.2%
Metal2       --                     --                     --                     --
Via2         0.060 mA, 3.8%         0.089 mA, 5.5%         0.040 mA, 1.4%         0.034 mA, 1.2%
Metal3       --                     --                     --                     --
Via3         0.060 mA, 3.8%         0.089 mA, 5.5%         0.040 mA, 1.4%         0.034 mA, 1.2%
Metal4       1.725 mA, 19.5%        1.654 mA, 18.7%        --                     --
Via4         0.060 mA, 3.8%         0.089 mA, 5.5%         0.040 mA, 1.4%         0.034 mA, 1.2%
Metal5       0.643 mA, 8.0%         1.118 mA, 14.0%        0.071 mA, 1.8%         0.061 mA, 1.5%
TopVia1      1.874 mA, 2.6%         2.043 mA, 2.8%         0.070 mA, 1.7%         0.079 mA, 1.9%
TopMetal1    36.64 mA, 12.2%        36.16 mA, 12.1%        pins, see below        pins, see below
TopVia2      62.40 mA, 5.2%         6.41 mA, 5.3%          --                     --
TopMetal2    49.19 mA, 15.4%        56.19 mA, 17.6%        --                     --
===========  =====================  =====================  =====================  =====================

The worst share of any grid shape is 30.1%, on a Metal1 rail in the hub
beside ``u_cto.u_ctout.u_mem``. The top's Metal4 figures are via pads on
the supply bars of ``u_cti.u_ctin.u_mem`` over tap S3, and its TopVia2 and
TopMetal1 figures are at the west taps and the west ring. Segments inside
the supply pins of cells and SRAMs belong to the library and are listed
but not judged. The worst of them reaches 50.9% (a 0.26 um cell pin on
VSS at the top).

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
S1    VDD   20        11.84      14.80        4.6%    160          19.46      1.2%
S1    VSS   20        10.95      13.69        4.3%    160          18.31      1.1%
S2    VDD   20        8.36       10.45        3.3%    120          17.79      1.5%
S2    VSS   20        7.80       9.75         3.0%    120          16.48      1.4%
S3    VDD   20        92.53      115.66       36.1%   60           21.12      3.5%
S3    VSS   20        91.01      113.76       35.5%   60           20.96      3.5%
N1    VDD   20        18.79      23.49        7.3%    160          21.31      1.3%
N1    VSS   20        17.16      21.45        6.7%    160          19.43      1.2%
W1    VDD   24        67.46      84.32        22.0%   120          51.53      4.3%
W1    VSS   24        69.45      86.81        22.6%   120          49.48      4.1%
W2    VDD   24        81.90      102.37       26.7%   120          62.40      5.2%
W2    VSS   24        84.53      105.66       27.5%   120          60.75      5.1%
====  ====  ========  =========  ===========  ======  ===========  =========  ========

S3 is the worst tap at 36.1% of the TopMetal2 limit (51.6% of the bar, as
``make em-top`` reports it). Most of its current runs along the south ring
to the TopMetal1 straps of the hub, so the arrays under the landing carry
only 21 mA of its 116 mA. The ring TopVia2 arrays of S1, S2 and N1 carry
more than their tap because the ring also brings current from the other
taps.

6 Checks of the report
======================

The report stops with FAIL on a missing or unreadable input, and on any
figure over its bar. It was run once on each of the following broken
inputs, built in build/handoff_dev/bad from links to top_signoff_8 and
pfb_signoff_3, and failed each time.

==========================================  ==============================================================
Input                                       Result
==========================================  ==============================================================
``ir/VSS.log`` removed                      FAIL, ``ir/VSS.log`` does not exist
worst drop line of ``ir/VDD.log`` blanked   FAIL, ``ir/VDD.log`` gives no worst
every VDD pin voltage lowered by 2 mV       FAIL, VDD drops 9.5500 mV in its voltage file and 7.55 mV in report.json
one current line with an x of ``x``         FAIL, ``ir/VSS.current.csv`` line 1000 is not a segment
==========================================  ==============================================================

The bars were tried on the written record of this run. With the top's VDD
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
