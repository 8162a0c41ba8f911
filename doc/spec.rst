..
   ===========================================================================
   spec.rst : jijiga-bfn specification and implementation plan
   ===========================================================================

##########################################
jijiga-bfn multibeam subband beamformer
##########################################

1 Design
========

jijiga-bfn is the 8-column multibeam subband beamformer of an LTE sector
antenna. It takes one 10 MHz carrier from each of eight antenna columns as
12-bit I/Q at 15.36 Msps and forms eight fixed beams. Each column is split
into 16 subbands by a polyphase analysis bank, an 8-point spatial FFT per
subband forms the beams, a per-beam, per-subband twiddle removes beam squint
across the carrier, and a polyphase synthesis bank rebuilds each beam at the
column rate. The block is built in IHP SG13G2 and runs at 138.24 MHz.

The block is one top level, ``bfn_top``, holding four placements
(``u_pfb0`` to ``u_pfb3``) of one hardened partition, ``bfn_pfb``. Partition
p serves columns 2p and 2p+1 and beams 2p and 2p+1. Everything seen at the
ports and registers is given in the interface specification.

The following table lists the main figures.

=============================  ====================================
Figure                         Value
=============================  ====================================
Core clock ``clk``             138.24 MHz (7.233 ns)
Framer clock ``fclk``          122.88 MHz (8.138 ns), asynchronous
TAP clock ``tck``              10 MHz, asynchronous
Column rate                    15.36 Msps, one sample per 9 cycles
Subbands                       16, critically sampled
Taps per polyphase branch      ``TAPS`` = 8 (accepted range 6 to 8)
Prototype filter length        16 x ``TAPS`` = 128
Beams                          8, one 8-point FFT per subband
Throughput                     8 column samples in, 8 beam samples out, every 9 cycles
SRAMs                          15 (3 per partition, 3 in the top)
=============================  ====================================

The RTL is frozen at commit 2422d2c (2026-12-25), on which both levels were
routed and run through sign-off. A later change to rtl/ needs a reason from a report,
a review or a failing test, named in its commit.

2 Schedule
==========

2.1 Slot and frame
------------------

A slot is 9 core cycles, numbered c0 to c8. A frame is 16 slots
(144 cycles), numbered s0 to s15. One sample of every column arrives in
each slot, so one frame carries 16 samples per column, which is one input
vector of the 16-subband bank.

The first full sample beat after ``rst_n`` is released locks the slot
timing and is sample 0 of frame 0. Sample n = 16m + s is slot s of frame m.
The pin frame m is the 144 cycles that start with the sample beat of
slot 0 of frame m.

2.2 Pipeline by frame
---------------------

Each stage handles a whole data frame m within one frame of its own local
timing. The frame offsets below are fixed, and the model uses them to
apply table swaps.

=======  ===========================================================  ============
Offset   Stage                                                        Unit
=======  ===========================================================  ============
m        sample written into the analysis delay line, branch MAC      ``pfb_ana``
m+1      16-point FFT of both columns                                  ``pfb_afft``
m+2      subband samples on the up bus, written into the input        ``pfb_io``,
         corner turn                                                  ``bfn_ctin``
m+3      corner turn read, spatial FFT, twiddle, output corner turn    ``bfn_sfft``,
         write                                                        ``bfn_twid``
m+4      output corner turn read, down bus, inverse FFT input          ``bfn_ctout``
m+5      16-point inverse FFT of both beams                            ``pfb_sfft``
m+6      inverse FFT output written into the synthesis delay line,     ``pfb_syn``
         synthesis MAC, beam samples on the up bus and into the FIFO
=======  ===========================================================  ============

The pipeline latency is fixed. Beam sample b of sample index n is written
into its lane FIFO exactly 885 + b core cycles after column sample n is at
the pins (see 2.4).

2.3 Partition local time
------------------------

The top sends each partition a one-cycle ``frame_sync`` every 144 cycles.
Partition p gets it 2p cycles later than partition 0, so the bus beats of
the four partitions never meet on one corner-turn or FIFO port. The
partition's local cycle L (0 to 143) is counted from the cycle in which
``frame_sync`` is high at its port (L = 0), with slot s = L div 9 and
cycle c = L mod 9.

All column samples reach the four partitions in the same cycle. Each
partition's column register therefore loads only on a sample beat and holds
it for the slot. The partition writes it into ``u_adl`` in cycle c1 of the
slot. The sample beat of slot s is at partition p's column port in local
cycle 9s - 1 - 2p, so it reaches the column register 1 cycle before the
write in ``u_pfb0`` and 7 cycles before it in ``u_pfb3``. A sample beat may
be at the port in any local cycle from 9s - 8 to 9s, and the partition
still writes it in slot s.

2.4 Partition port schedule
---------------------------

The beats at the partition ports are given in local cycles in the
following table. Every beat is in exactly this cycle.

=========================  =====================  ==============================================
Beat                       Local cycle            Content
=========================  =====================  ==============================================
``frame_sync``             0                      frame start
column sample, slot s      9s - 1 - 2p            ``col_*`` (window 9s - 8 to 9s)
up, analysis, column 0     9q + 4 of frame m+2    subband q of column 2p, data frame m
up, analysis, column 1     9q + 5 of frame m+2    subband q of column 2p+1
up, synthesis, beam 2p     9s + 15 of frame m+6   beam sample of slot s, data frame m
up, synthesis, beam 2p+1   9s + 16 of frame m+6   beam sample of slot s, data frame m
down, subband, beam 2p     9q + 2 of frame m+4    twiddled subband q of beam 2p
down, subband, beam 2p+1   9q + 3 of frame m+4    twiddled subband q of beam 2p+1
down, table                9s + 7, any slot       coefficient write or page select
=========================  =====================  ==============================================

Synthesis beats of slot 15 therefore fall in slot 0 of the following
local frame. With the stagger, the eight analysis beats of one slot reach
the hub in eight different cycles, and so do the four synthesis beats of
each FIFO lane and the eight down-bus reads of ``u_ctout``.

The column path is the pin register, two spine stages and the partition's
column register, so a sample is in every partition's column register
4 cycles after it is at the pins. ``frame_sync`` of partition 0 is at its
port in the cycle that is 4 cycles after the slot 0 sample beat is at the
pins (pin frame cycle 4). Up-bus beats pass one spine register and are
written into the FIFO one cycle later. A synthesis beat of beam b at
partition local cycle 144(m+6) + 9s + 15 + (b mod 2) is at the pins' time
P + 864 + 4 + 2p + 15 + (b mod 2) and is written 2 cycles later, which
gives the 885 + b cycles of 2.2.

3 Signal processing
===================

3.1 Number formats and rounding
-------------------------------

All samples are two's complement integers. A complex sample is an I
(real) and a Q (imaginary) part of equal width. Coefficients and twiddles
are 16-bit integers. Twiddles and FFT constants are Q14, so 16384 is 1.0.

Two operations are used at every stage, on each real part separately:

- rnd(a, k) = (a + 2^(k-1)) >> k, an arithmetic shift, for k >= 1
- satw(a) clamps a to the w-bit signed range [-2^(w-1), 2^(w-1) - 1]

A complex product by a Q14 constant w = (wr, wi) is

- cmul(a, w) = (sat16(rnd(ar wr - ai wi, 14)), sat16(rnd(ar wi + ai wr, 14)))

The model in model/ is bit-exact to the RTL and is the reference for every
stage below.

3.2 Analysis bank
-----------------

The prototype filter h has 16 x TAPS coefficients, loaded by configuration
(section 6). The sample of slot s goes to polyphase branch p = 15 - s. Let
x_c[16m + s] be column c's sample. For branch p of frame m and column c

- acc = sum over k = 0 .. TAPS-1 of h[16k + p] * x_c[16(m - k) + 15 - p]
- v_p = sat16(rnd(acc, 12)), separately for I and Q

Samples before the lock count as unknown (section 5.3).

3.3 Analysis FFT
----------------

The 16-point FFT X[q] = sum over p of v_p W^(qp), W = exp(-j 2 pi / 16),
is computed in two radix-4 stages with p = p1 + 4 p2 and
q = q2 + 4 q1:

1. A[p1][q2] = sat16(rnd(sum over p2 of v[p1 + 4 p2] (-j)^(q2 p2), 2))
2. B[p1][q2] = cmul(A[p1][q2], T16[(p1 q2) mod 16])
3. X[q2 + 4 q1] = sat16(rnd(sum over p1 of B[p1][q2] (-j)^(q1 p1), 2))

The sums of steps 1 and 3 are exact (18 bits) before rounding. T16[k] is
(round(16384 cos(2 pi k / 16)), round(-16384 sin(2 pi k / 16))), so
T16[1] = (15137, -6270), T16[2] = (11585, -11585), T16[3] = (6270, -15137),
T16[4] = (0, -16384) and so on. X is DFT/16. A sum can still saturate
where a complex value of magnitude above 32767 is rotated by 45 degrees in
cmul, which the model reproduces. Because slot s feeds branch 15 - s,
subband q is centred at -q/16 of the column rate (a tone at +3/16 lands in
subband 13), and the twiddle tables use this numbering.

3.4 Spatial FFT
---------------

Per subband q, the eight columns' X_c (16-bit) form eight beams,
Bm_b = sum over c of X_c W8^(bc), W8 = exp(-j 2 pi / 8), scaled by 1/8. It
is computed in three radix-2 decimation-in-frequency stages. Each butterfly
on inputs a and b gives

- upper = sat16(rnd(a + b, 1))
- lower = cmul(sat16(rnd(a - b, 1)), T16[2 e])

where e is the butterfly's twiddle exponent of the 8-point DIF graph:
stage 1 pairs (c, c+4) with e = c for c = 0 .. 3; stage 2 pairs (c, c+2)
inside each half with e = 2 (c mod 2); stage 3 pairs (c, c+1) with
e = 0. The outputs leave in bit-reversed order and are renumbered, so
beam b is the plane wave whose phase advances by +2 pi b / 8 from one
column to the next.

3.5 Twiddle multiply
--------------------

Each beam b and subband q has a table entry Tw[b][q] (Q14, I and Q). The
twiddled subband sample is Z = cmul(Bm_b[q], Tw[b][q]).

3.6 Inverse FFT
---------------

Per beam, u[r] = sum over q of Z[q] W^(-qr) is computed as in 3.3 with q in
the role of p and r in the role of q: the 4-point sums use (+j) in place of
(-j), the twiddles are the conjugates of T16, and both stages use
rnd(., 2). The 16-bit result is then saturated to 12 bits:
u[r] = sat12(stage-2 output).

3.7 Synthesis bank
------------------

The synthesis prototype is the time reverse of the analysis prototype. In
slot s of frame m the synthesis uses the inverse FFT output of index
r = 15 - s:

- acc = sum over k = 0 .. TAPS-1 of h[16(TAPS-1-k) + 15 - s] * u_(15-s)[m - k]
- y[16m + s] = sat12(rnd(acc, 14)), separately for I and Q

With a prototype normalised to a peak of about 1.0 and a DC gain of 16 the
chain has a gain of about 1 from column to beam for a plane wave. The
model's gain test records the figure.

3.8 Shared coefficient reads
----------------------------

In slot s the analysis tap k uses h[16k + 15 - s], and the synthesis tap
TAPS-1-k uses the same word. One read of ``u_coef`` per tap therefore
serves both banks, and the two MACs run in step.

4 Memories
==========

4.1 Instances
-------------

All 15 SRAMs are IHP macros. Each sits behind a wrapper, its read data is
registered in the cycle it leaves the macro, A_DLY and B_DLY are tied to 1,
and the bit mask is all ones. The instances are listed in the following
table.

=========  ====================================  ========  ===============================
Instance   Macro                                 Level     Word
=========  ====================================  ========  ===============================
u_adl      RM_IHPSG13_1P_256x48_c2_bm_bist       bfn_pfb   column 0 I, Q, column 1 I, Q (12 bits each)
u_sdl      RM_IHPSG13_1P_256x48_c2_bm_bist       bfn_pfb   beam 0 I, Q, beam 1 I, Q (12 bits each)
u_coef     RM_IHPSG13_1P_256x16_c2_bm_bist       bfn_pfb   one prototype coefficient
u_ctin     RM_IHPSG13_2P_256x32_c2_bm_bist       bfn_top   subband sample I, Q (16 bits each)
u_ctout    RM_IHPSG13_2P_256x32_c2_bm_bist       bfn_top   twiddled subband sample I, Q
u_twid     RM_IHPSG13_1P_256x32_c2_bm_bist       bfn_top   twiddle I, Q (16 bits each)
=========  ====================================  ========  ===============================

Bit order in every word is first field highest, so ``u_adl`` holds column
0 I in [47:36] and column 1 Q in [11:0].

4.2 Addresses and access cycles
-------------------------------

The access cycles within a slot are fixed, as in the following table
(partition cycles are local, TAPS = 8; with fewer taps the reads stop
after c(TAPS+1)).

========  =========================================  ===========================================
SRAM      Address                                    Cycles
========  =========================================  ===========================================
u_adl     {branch p[3:0], frame m[3:0]}              write c1; reads c2 .. c9 (c0 of next slot)
u_sdl     {branch 15-s[3:0], data frame m[3:0]}      write c1; reads c2 .. c9, in step with u_adl
u_coef    {page, 16k + p} (7-bit index)              reads c2 .. c9; configuration write c1
u_ctin    {page, subband[3:0], column[2:0]}          A: 8 writes; B: 8 reads, one per cycle
u_ctout   {page, subband[3:0], beam[2:0]}            A: 8 writes; B: 8 reads, one per cycle
u_twid    {page, beam[2:0], subband[3:0]}            8 reads per slot; configuration write in the free cycle
========  =========================================  ===========================================

The u_adl reads are tap k = 0 .. TAPS-1 at frame m - k (mod 16), so the
first read returns the sample just written. The u_sdl reads in the same
cycles are taps TAPS-1-k. The corner turns are double buffered, with the
page equal to the parity of the data frame. The twiddle and coefficient
tables each have an active and a shadow page.

4.3 Read timing
---------------

Clock to data out is 5.06 to 5.32 ns of the 7.233 ns period at the slow
corner. Read data is therefore registered by a flop at the macro's pins and
used one cycle later. The SRAM inputs need 0.85 to 1.08 ns of hold at the
slow corner, which the flow meets with delay cells at the macro pins.

5 Tables, muting and BIST
=========================

5.1 Table pages
---------------

A configuration packet (interface specification, section 4) writes the shadow
page of one table. Once its check word has passed, its swap is pending
until the boundary of pin frame F + 2, where F is the pin frame of the
check word. At boundary G the page swaps for the frames that each stage
starts from then on:

- prototype: analysis of data frames m >= G, synthesis of data frames m >= G - 6
- twiddle: data frames m >= G - 3

5.2 Valid flags
---------------

Each table has a valid flag. ``rst_n`` and every BIST run clear both. The
swap of a checked packet sets the flag of its table.

5.3 Beam muting
---------------

Let V be the pin frame boundary at which the second of the two tables
became valid after the last ``rst_n`` release or BIST run. Output data
frame m is sent with ``beam_valid`` high only if m >= V + 2 (TAPS - 1).
Every sample that such a frame depends on was then taken after the lock,
written after the last BIST and processed with valid tables. Earlier frames
are not written into the FIFO.

5.4 BIST
--------

The SRAMs allow no access in the cycle before and the cycle after BIST_EN
changes, and the delay lines are busy in every cycle. A BIST run therefore
stops the datapath first. The sequence at each SRAM is

1. functional MEN and WEN go to 0, and FIFO writes stop
2. one idle cycle, then BIST_EN rises
3. one idle cycle, then the March C- test runs
4. after the last March access, one idle cycle, then BIST_EN falls
5. one idle cycle, then functional access resumes

A BIST run leaves both tables invalid, discards a packet that is being
received and a pending swap, and restarts the mute of 5.3. The slot timing
keeps running. An assertion in each SRAM wrapper checks the idle cycles.

``rst_n`` aborts a run through the same exit. The BIST accesses stop as
the reset is asserted, and BIST_EN falls two ``clk`` edges later, through
its own two-flop delay of the reset. The functional side stays in reset for
at least 16 cycles, so the idle cycles hold on both sides. In test mode
BIST_EN follows the reset pin directly, so it stays controllable in scan.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the following table.

=========  ============  ==============  =================================
Clock      Frequency     Period in SDC   Source
=========  ============  ==============  =================================
``clk``    138.24 MHz    7.233 ns        core
``fclk``   122.88 MHz    8.138 ns        framer, asynchronous to ``clk``
``tck``    10 MHz        100 ns          tester, asynchronous to ``clk``
=========  ============  ==============  =================================

6.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The beam-lane FIFOs have their own reset
scheme (interface specification, section 5). What each reset does alone is given
in the interface specification.

6.3 Crossings
-------------

Only these signals cross between clock domains:

=======================================  ============  =====================
Signal                                   From, to      Scheme
=======================================  ============  =====================
FIFO write pointers (Gray)               clk, fclk     synchronizer, 4 flops
FIFO read pointers (Gray)                fclk, clk     synchronizer, 2 flops
FIFO words                               clk, fclk     qualified by pointers
FIFO stop from ``rst_n``                 clk, fclk     synchronizer, 2 flops
FIFO stop from ``frst_n``                fclk, clk     synchronizer, 2 flops
FIFO read-side ready flag                fclk, clk     synchronizer, 2 flops
TAP request                              tck, clk      synchronizer, 2 flops
TAP request kind, inject bit             tck, clk      qualified by request
core acknowledge                         clk, tck      synchronizer, 2 flops
status holding register                  clk, tck      qualified by acknowledge
reset releases                           pin, own      reset synchronizer
=======================================  ============  =====================

6.4 Modes and scan
------------------

The modes are listed in the following table.

=========  ===============  ============  =====================================
Mode       ``test_mode``    ``scan_en``   Clocks
=========  ===============  ============  =====================================
func       0                0             ``clk``, ``fclk``, ``tck`` as in 6.1
mbist      0                0             as func; BIST enables set by the TAP
shift      1                1             ``clk`` and ``fclk`` 50 ns, ``tck`` 100 ns
=========  ===============  ============  =====================================

The ``clk`` and ``fclk`` domains have full scan. The TAP's flops stay
functional. Each partition has 2 chains of ``clk``, the top has 2 of
``clk`` and 1 of ``fclk``, 11 in all, each on its own ``scan_in`` and
``scan_out`` pin. Chains never cross a clock domain and never end on the
first stage of a synchronizer. In test mode the reset synchronizers pass
the reset pin directly. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``.

6.5 Clock trees
---------------

Inside the partition, the tree is built by the flow's tree builder with
clusters of at most 8 sinks, the fanout limit of the cell library. Its
insertion delay from the partition's clock pin is 1.72 to 2.10 ns
(mean 1.96 ns) at the slow corner (``make clock-arrival`` in
make_signoff_6), and the partition's views carry it in their arcs.

At the top, ``clk`` enters on the west edge at the spine and is split into
two taps, one for the spine and one for the hub, each placed at the middle
of its sinks. A trunk of ``sg13g2_buf_16`` every 250 um along the spine's
centre line feeds both taps. The tree builder grows a tree under each tap
over its own region, under every clock gate, and for ``fclk`` and ``tck``.
The earlier tap is then delayed by buffer stages until the mean clock
arrival of the two regions agrees.

The partitions' clock pins are no sinks of the tree. Like the SRAMs' clock
pins, they are taken off before the tree is built and hung afterwards on
the tree buffer nearest each partition whose output is 0.85 ns ahead of
the median register, through an ``sg13g2_buf_16`` beside the pin. This is
less than the partition's own insertion delay, so the partitions'
registers lag the top's mean by 1.35 to 1.50 ns at the slow corner. The lag is
intended. It adds to the paths into the partitions (column lanes and down
bus) and is taken from the paths out of them (up bus, BIST status and scan
outputs), and the lead of 0.85 ns is the least at which the partitions'
scan outputs meet their port budget (run record top_cts, section 6).

The SRAMs' clock pins are left out of the tree and are driven by a buffer
beside each SRAM, fed from the tree buffer nearest it that is 0.9 ns ahead
of the median register. The corner-turn read path (5.75 ns from clock to
data at the slow corner) gains that time, and the SRAMs' address and write
data have several ns to spare.

7 Floorplan
===========

7.1 Partition
-------------

The partition outline was sized at 3:2 for 53% utilization and is frozen
with the RTL at 1,753.44 x 1,168.02 um. Its signal pins lie on
the edge that faces the spine, grouped by interface. The three SRAMs lie
along the edges away from the spine with their pin edge facing the logic,
so no route crosses them. Their long sides add up to 1,430 um and do not
fit along one edge, so ``u_adl`` and ``u_coef`` lie along the far edge and
``u_sdl`` is turned by 90 degrees onto a short edge. Room is left at their
pins for the hold delay cells of section 4.3. Signals route on Metal1 to
Metal5.

7.2 Top
-------

The top outline is a 2:1 rectangle of 5,470.08 x 2,735.04 um, frozen with
the RTL and derived from the partition's outline
(top floorplan notes, section 1). The floorplan built on the partition of
1,753.44 x 1,168.02 um is given in the following table (um, lower left to
upper right).

==========  ==============================================  =======================
Object      Place                                           Orientation
==========  ==============================================  =======================
die         0, 0 to 5,470.08, 2,735.04
keep-out    3,646.72, 1,823.36 to 5,470.08, 2,735.04        all layers to TopMetal2
u_pfb0      60.00, 60.48 to 1,813.44, 1,228.50              R0
u_pfb1      1,853.28, 60.48 to 3,606.72, 1,228.50           R0
spine       0, 1,228.50 to 3,646.72, 1,504.44               top logic
u_pfb2      60.00, 1,504.44 to 1,813.44, 2,672.46           MX
u_pfb3      1,853.28, 1,504.44 to 3,606.72, 2,672.46        MX
hub         3,646.72, 0 to 5,470.08, 1,823.36               top logic and SRAMs
==========  ==============================================  =======================

The process monitor's keep-out takes one ninth of the die in the
north-east corner and is blocked on every layer through TopMetal2. Its
west edge is at two thirds of the width, so the partitions' east edge sets
the die height. The plain channels between ``u_pfb0`` and ``u_pfb1`` and
between ``u_pfb2`` and ``u_pfb3`` are 39.84 um wide, the 40 um limit
rounded down to whole placement sites. The spine between the
rows is top logic and holds the column pipeline, the bus registers and
their repeaters. The column pins lie on the west edge at the spine, on
Metal3 and Metal5 (208 pins in 185 um). The beam, TAP and scan pins lie on
the east edge below the keep-out. The hub holds the corner turns, the
spatial FFT, the twiddle table, the decoder, the FIFOs, the TAP and the
BIST controller, with its SRAMs outside the path of the buses.

8 Power grid
============

8.1 Structure
-------------

The partition has Metal1 rails, horizontal Metal5 straps that cross the
SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps. Its
supply pins are on TopMetal1. Over the turned ``u_sdl`` the Metal4 bars
run horizontally, so each bar gets its own connection to TopMetal1.

The top has Metal1 rails and Metal5 straps in the spine and the hub,
TopMetal1 in the spine, the hub and the channels, and horizontal TopMetal2
over everything outside the keep-out, joined to the partitions' TopMetal1
pins. A ring in the 60 um die margins joins the taps: TopMetal2 along the
south and north edges (about 20 um per rail, 5 um apart for rule TM2.bR)
and TopMetal1 along the west edge, tied to every TopMetal2 strap end.

8.2 Supply taps
---------------

Supply enters at six package-fed taps per rail on TopMetal2, each a VDD
and a VSS landing side by side. Their places are given in the following
table (W and H are the die width and height).

======  =================  ==========================
Tap     Edge               Place
======  =================  ==========================
S1      south              x = W/4
S2      south              x = W/2
S3      south              x = 3W/4
W1      west               y = H/3
W2      west               y = 2H/3
N1      north              x = W/4
======  =================  ==========================

The keep-out leaves no tap and no grid in the north-east, beside the beam
outputs. S3 is the only tap under the hub and carries the largest share.
Each tap and its first junctions are sized from the grid's own solution at
1.25 times peak power (for 100 mA per rail at least 9 um of TopMetal2 and
15 TopVia2 cuts).

8.3 Limits
----------

At 1.25 times the peak workload's power the static IR drop is at most 2%
per rail, which is 1.6% at peak power. The drops of the two levels add, so
the top (taps to partition pins and top cells) gets 1.2% and the partition
(its pins to its cells) 0.4%, both at peak power and the slow corner
(1.08 V, 125 C). Every grid wire and via carries at 1.25 times peak less
than 70% of the technology LEF's DC current limit, which is given in the
following table.

==================  ==============  ==================
Layer               DC limit        70%
==================  ==============  ==================
Metal1              1 mA/um         0.7 mA/um
Metal2 to Metal5    2 mA/um         1.4 mA/um
TopMetal1           15 mA/um        10.5 mA/um
TopMetal2           16 mA/um        11.2 mA/um
Via1 to Via4        0.4 mA a cut    0.28 mA a cut
TopVia1             1.4 mA a cut    0.98 mA a cut
TopVia2             10 mA a cut     7 mA a cut
==================  ==============  ==================

The peak workload is full-scale uncorrelated noise on all columns, every
beam active and the twiddle table reloading. Its power is taken from the
testbench's workload run on the final netlist. The first estimate is 150 to
250 mW, with the 15 SRAMs at 16 to 75 uW/MHz each (the two-port buffers
counting both ports).

8.4 Sizes from the solution
---------------------------

The peak workload drew 293.32 mW at the slow corner in the whole run
make_signoff_4 (59.61 mW in each partition), which is 271.6 mA a rail at
1.08 V and 339.5 mA at 1.25 times peak. The grid's main sizes follow from
the static solution of that run at 1.25 times peak (the grid report at
1.25 times peak, record grid_peak125_2), as given in the following table.
Each needed size is the current at 1.25 times peak over 70% of the DC
limit of section 8.3.

====================  ==============  ==============  ==================  ==========
Part                  Current x 1.25  Needed          Drawn               Share
====================  ==============  ==============  ==================  ==========
S3 landing, TopMetal2 108.5 mA        9.7 um          20 um               33.9%
W2 landing, TopMetal2 104.6 mA        9.3 um          24 um               27.2%
W2 TopVia2 array      61.7 mA         9 cuts          120 cuts            5.1%
West ring, TopMetal1  36.4 mA         3.5 um          20 um               12.1%
South ring, TopMetal2 52.6 mA         4.7 um          20 um               16.4%
Hub strap, TopMetal1  19.8 mA         1.9 um          12 um               11.0%
Metal5 strap          1.05 mA         0.75 um         4 um                13.1%
Partition pin, TM1    2.29 mA         0.22 um         3 um                5.1%
====================  ==============  ==============  ==================  ==========

The landings are set by the drop, not by the current: at the drawn widths
the top drops 0.87% (VDD) at 1.25 times peak against its 1.5%, and the
partition 0.05% against its 0.5%, so the sum is 0.92% against 2%. The
worst grid shape of either level carries 18.4% of its DC limit, a Metal4
via pad on the supply bars of the hub's SRAM over tap S3.

9 Budgets
=========

9.1 Timing
----------

At the slow corner, 7.233 ns less 0.22 ns of setup uncertainty and 5% of
derate leaves about 6.7 ns per stage, so multipliers and FFT butterflies
are pipelined to one multiply or one adder per stage. Hold uncertainty is
0.05 ns, and hold is also met at the fast corner.

The port budgets of the top are given in the following table.

================  ===============  ================================
Ports             Budget           Reason
================  ===============  ================================
``col_*``         input 2.9 ns     adjacent DDC
``beam_*``        output 4.1 ns    framer across the die, ``fclk``
``tms``, ``tdi``  input 45 ns      tester
``tdo``           output 45 ns     tester
``tdo_en``        output 45 ns     tester, as ``tdo`` (release 1.1)
================  ===============  ================================

Every partition port but clock, reset and test is registered inside the
partition, so every top-level path to a partition is flop to flop. The
partition's own port budget is 70% of the period outside the partition.

9.2 Column path
---------------

The column path from the west pins to the farthest partition is fixed at 4
cycles: the pin register, two spine stages and the partition's column
register.

10 Size
=======

The cell counts of the first syntheses are given in the following table
(logic cells without buffers and ties, as counted by the sign-off size
check on the synthesized netlist).

==========  ============  ==========  ==========  =========================
Level       Planned       Counted     Registers   Run
==========  ============  ==========  ==========  =========================
bfn_pfb     17,000        35,524      8,259       ``pfb_place_5`` synthesis
bfn_top     12,000        18,093      3,383       ``top_place_4`` synthesis
==========  ============  ==========  ==========  =========================

The partition is about twice the first estimate of 17,000 cells. Two
thirds of its area are flops, most of them in the two FFTs, which hold the
radix-4 accumulators and a double-buffered stage-2 input for two columns
each (about 3,600 flops per FFT), storage that the estimate had not
counted. ``TAPS`` changes only counters and addresses, so no value from 6
to 8 brings the count near 17,000, and ``TAPS`` stays at 8. The plan was
therefore corrected at RTL freeze to 35,500 cells, and the limits'
ceiling is twice that, 71,000. The final partition of the release run
has 35,470 logic cells. The partition
outline follows the real area at 3:2 and 53%, which sets the top's die
size (top floorplan notes, section 1). The top is half again its plan. The
twiddle unit is its largest part (about 7,400 cells in a unit synthesis),
and the lane FIFOs hold 432 storage flops.

11 Base layers for tapeout
==========================

The base layers are final for the chip's tapeout. Two fill levels start
from final databases and ship: ``bfn_pfb_fill`` from that of the 1.0.1
partition, and ``bfn_top_fill`` from that of ``bfn_top``, with
``bfn_pfb_fill`` as its four partitions. ``bfn_pfb`` and ``bfn_top`` are
still built and signed off as their starts. The steps of each fill level are
given in the following table, in their order.

================  ==========================================================
Step              Content
================  ==========================================================
straps (top)      TopMetal2 straps narrowed from 24 um to 16 um on their
                  centre lines, TopVia2 arrays rebuilt to fit
spare cells       groups of spare cells on free row sites (section 11.1)
timing repair     sizing, buffers and hold delay cells against the fill's
                  added capacitance and the kit's Liberty (section 11.3),
                  before any decap takes a free site
decaps            every free row site filled with ``sg13g2_decap_8`` or
                  ``sg13g2_decap_4`` where no routed Metal1 lies within
                  0.3 um of the decap's own Metal1, else with filler cells
metal fill        Metal1 to Metal5 and TopMetal1 in the database, 0.42 um
                  from other metal and farther from quiet nets (11.3)
front-end fill    Activ and GatPoly in the GDS top cell, outside every cell
                  instance, because the technology LEF has neither layer
================  ==========================================================

11.1 Spare cells
----------------

The spares serve metal-only changes of the kind that release 1.1 made: a
register with its decode and buffers (``tdo_en``: a flop, an OR gate and
two buffers), a polarity or enable fix, a select in a data path, a sign
or parity fix, and a buffer for slew or hold. One group holds two such
register changes and is given in the following table.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
``sg13g2_dfrbpq_1``  2     register, no scan, so no chain changes
``sg13g2_nand2_1``   4     decode, gating
``sg13g2_nor2_1``    4     decode, gating
``sg13g2_inv_1``     4     polarity
``sg13g2_mux2_1``    2     select, bypass
``sg13g2_xor2_1``    2     sign, parity, compare
``sg13g2_buf_2``     2     slew, hold, repeater
``sg13g2_tielo``     5     input ties, at most eight pins each
==================  =====  ==============================================

Every input, clock and reset pin of a spare is tied low through the
group's tie cells, so the flops are held in reset with no clock, and the
outputs are open. The spares are kept from later repair (dont_touch), are
on no clock tree and in no scan chain. A level gets 1% of its own cells
in whole groups (partitions and SRAMs count once, physical cells not):
26 groups at the partition (52,538 cells, 650 cells added with ties) and
14 at the top (28,515 cells, 350 cells added). The group centres share
the row area evenly (Lloyd iterations on a 20 um grid over the rows), and
each cell takes the free sites nearest its centre. Names are
``spare_NN_KIND_I`` and ``spare_NN_tie_I``, and the tie nets
``spare_NN_low_I``.

11.2 Density rules
------------------

The kit's density deck sets the rules in the following table, as global
densities over the chip and as the coverage of every 800 x 800 um window
(stepped by 400 um, with a last row and column at the chip's edges).

==========================  ==========  ==========
Layer                       Global      Window
==========================  ==========  ==========
Activ                       35% to 55%  25% to 65%
GatPoly                     15% min
Metal1 to Metal5            35% to 60%  25% to 75%
TopMetal1, TopMetal2        25% to 70%
==========================  ==========  ==========

The partition is judged by the deck in sign-off's drc. Its TopMetal2 is
the top's grid, so TM2.c cannot hold at the partition alone (pending).
At the top, three windows lie wholly in the empty keep-out and read 0% on
every layer. The top is therefore judged by the project's density check
(scripts/check_density.py), which runs the same deck on the top's final
GDS, fails on any marker in a window clear of the keep-out, judges the
global figures over the die less the keep-out, and lists the windows over
the keep-out with their figures. The keep-out's windows are the chip's
to meet, with its process monitor in place.

11.3 Fill and timing
--------------------

Metal fill is drawn from a stream of the level's database (metal fill
generator, flow/fill/metal_fill_gds.py) as rectangles of 1 to 5 um (5 to
10 um on TopMetal1), 0.6 um apart (3 um), at the kit's minimum of
0.42 um from other metal (3 um), and thinned per 100 um tile to 50% (60%
on Metal2 and Metal3). It is then written into the database, so that it
reaches both the GDS and the fill timing check. Quiet nets keep a wider
distance: clock nets 1.0 um and nets on paths within 0.3 ns of failing
setup at the slow corner 2.0 um on their own layer, and both 0.5 um on
the layers above and below. The top draws no fill over a partition, in
the keep-out or in an SRAM's obstruction, and no TopMetal2 fill, because
its straps give that layer its density.

Before the decaps take the free sites, a timing repair (flow/fill/
repair_fill.tcl) reads the start database's extraction under the kit's
standard-cell Liberty (revision 0.1.4), the worse of the two revisions
that flat timing judges. For setup at the slow corner it scales the
capacitance by 1.15 on top of sign-off's 1.12, for the fill (run record
fill_measure_1, section 1: +13.4% at 0.42 um), and sizes cells up until
setup holds by 0.05 ns. A driver on a path still within 0.05 ns whose
output slew exceeds 0.5 ns gets a ``sg13g2_buf_8`` beside it. For hold at
the fast corner, without fill, delay cells are added until hold holds by
0.02 ns, but none that breaks setup. Cells are only added or resized; no
cell is removed and no pin swapped, only the new and resized cells may
move, and only their nets are routed again.

Sign-off's extraction leaves fill out. Timing with fill is therefore
judged by the project's fill timing check (scripts/fill_timing.py), on
two extractions of the final database: one with every fill shape tied to
VSS and one without fill. Each check takes the late side from the first
and the early side from the second (setup: data and launch clock with
fill, capture clock without; hold the reverse), in every mode at the slow
and fast corners, at both levels and flat across the hierarchy. Setup and
hold must be met. The check also gives the uniform margin on top of the
fill, the capacitance scale of the fill extraction at which setup first
fails.
