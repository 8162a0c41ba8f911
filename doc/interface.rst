..
   ===========================================================================
   interface.rst : ports, lanes, packets and TAP registers of jijiga-bfn
   ===========================================================================

###############################
jijiga-bfn interface
###############################

1 Ports
=======

The ports of ``bfn_top`` are listed in the following table. Lane i of a
bus is bits [24i+23:24i] of data and [3i+2:3i] of an index, with I in the
upper 12 bits and Q in the lower 12 bits, both two's complement.

================  =====  =========  ========  ==================================================
Port              Dir    Width      Clock     Function
================  =====  =========  ========  ==================================================
``clk``           in     1                    core clock, 138.24 MHz
``rst_n``         in     1          async     core reset, active low
``fclk``          in     1                    framer clock, 122.88 MHz
``frst_n``        in     1          async     framer reset, active low
``col_data``      in     192        ``clk``   eight column lanes, 24 bits each
``col_valid``     in     8          ``clk``   beat on lane i
``col_ctrl``      in     8          ``clk``   lane 0: configuration beat; lanes 1 to 7: reserved, 0
``beam_data``     out    48         ``fclk``  two beam lanes, 24 bits each
``beam_idx``      out    6          ``fclk``  beam number 0 to 7 of each lane's word
``beam_valid``    out    2          ``fclk``  word on lane j
``tck``           in     1                    TAP clock, up to 10 MHz
``trst_n``        in     1          async     TAP reset, active low
``tms``           in     1          ``tck``   TAP mode select, sampled on the rising edge
``tdi``           in     1          ``tck``   TAP data in, sampled on the rising edge
``tdo``           out    1          ``tck``   TAP data out, changes on the falling edge
``tdo_en``        out    1          ``tck``   enable of the chip's TDO driver, changes on the falling edge
``test_mode``     in     1          static    1 in scan test
``scan_en``       in     1          static    scan shift enable
``scan_in``       in     11         note 1    chains 0 to 7: partitions; 8, 9: top ``clk``; 10: top ``fclk``
``scan_out``      out    11         note 1    as ``scan_in``
================  =====  =========  ========  ==================================================

In functional use ``test_mode`` and ``scan_en`` are 0. Note 1: scan ports
0 to 9 are timed on ``clk`` and port 10 on ``fclk``, the clock of its chain.

2 Column lanes
==============

2.1 Sample beats
----------------

The DDC sends one sample on all eight lanes in the same cycle, every 9
cycles. A lane carries a sample when ``col_valid[i]`` is 1 and
``col_ctrl[i]`` is 0.

After ``rst_n`` is released, the first cycle in which all eight lanes carry
a sample is the lock beat. It is sample 0, and from then on a sample beat is
expected every 9 cycles exactly. The lock holds until the next ``rst_n``. A
BIST run does not change it.

The outcome of each kind of beat is given in the following table.

=========================================  ===================================================
Beat                                       Outcome
=========================================  ===================================================
expected cycle, lane carries a sample      the sample is used
expected cycle, lane i has no sample       sample 0 is used for lane i; ``lane_error`` is set
other cycle, lane i >= 1 has valid         ignored; ``lane_error`` is set
other cycle, lane 0 valid, ctrl 0          ignored; ``lane_error`` is set
other cycle, lane 0 valid, ctrl 1          configuration beat (section 4)
expected cycle, lane 0 valid, ctrl 1       sample 0 for lane 0, ``lane_error`` and ``beat_dropped`` set, beat dropped
any beat before the lock                   ignored (the lock beat itself is used)
=========================================  ===================================================

2.2 After reset
---------------

Beats at the pins in the first two cycles after ``rst_n`` rises are
ignored. Beats from the fifth cycle on are accepted. The third and fourth
cycles may go either way, so a source should not start in them.

3 Beam lanes
============

3.1 Words
---------

Lane 0 carries beams 0 to 3 and lane 1 beams 4 to 7. For each sample index
n the lane sends one word per beam, in increasing beam order, and then the
words of sample n + 1. ``beam_idx`` gives the beam number of the word. A
word is sent with ``beam_valid[j]`` high for one ``fclk`` cycle, and there
is no backpressure.

Beam sample b of sample n is the value y_b[n] of the specification's
synthesis bank (specification, section 3.7), with I in the upper 12 bits.

3.2 Latency
-----------

The word y_b[n] enters its lane FIFO exactly 885 + b ``clk`` cycles after
column sample n is at the pins. It leaves on the beam lane between 3 and 12
``fclk`` cycles later, depending on the phase of the two clocks and on the
words ahead of it in the lane. The FIFO is written four times per slot
(65.1 ns) and read once per ``fclk`` cycle, so it never fills.

3.3 Muting
----------

Beam words are sent only for output frames whose whole history was taken
after the lock, after the last BIST and with both tables valid. With V the
pin frame boundary at which the second table became valid after the last
``rst_n`` release or BIST run, output frame m (samples 16m to 16m + 15) is
sent only if m >= V + 2 (TAPS - 1), so 14 frames after V at TAPS = 8.
Earlier frames are not sent at all.

4 Configuration packets
=======================

4.1 Beats
---------

A configuration beat is a lane-0 beat with ``col_ctrl[0]`` high in a cycle
that is not a sample beat. At most one is accepted per slot (the 9 cycles
that start with an expected sample cycle). A second beat in the same slot
is dropped and sets ``beat_dropped``. Configuration beats are accepted only
after the lock and outside a BIST run. A beat during a run is dropped and
sets ``beat_dropped``.

The kind of a beat is set by bits [23:16] of its 24-bit word, as given in
the following table.

==========  =========  ======================================================
[23:16]     Kind       Content
==========  =========  ======================================================
0xA5        header     [15] table: 0 prototype, 1 twiddle; [14:0] 0
0x00        data       [15:0] one 16-bit value
0x5A        check      [15:0] sum of all data values of the packet, mod 2^16
other       invalid    the packet is aborted and ``format_error`` is set
==========  =========  ======================================================

4.2 Packets
-----------

A packet is a header, the data beats of one whole page, and a check beat.
The prototype page has 16 x TAPS data beats (128 at TAPS = 8): beat i is
h[i]. The twiddle page has 256 data beats: beats 2e and 2e + 1 are the I
and Q of entry e = 16 b + q, the twiddle of beam b and subband q. A packet
writes the shadow page of its table as its beats arrive.

The outcome of each case is given in the following table.

========================================================  ==========================================================
Case                                                      Outcome
========================================================  ==========================================================
check beat after the right number of data, sum matches    the swap is pending; it takes effect at the boundary of pin frame F + 2, where F is the check beat's pin frame
check beat after the wrong number of data                 no swap; ``format_error``; the sum is not compared
check beat with a wrong sum                               no swap; ``check_error``
more data beats than the page holds                       packet aborted; ``format_error``
header while a packet is being received                   that packet is aborted, ``format_error``; the new one starts
header while a swap is pending                            header dropped, ``pending_drop``; data and check beats up to the next header are ignored
data or check beat outside a packet                       ignored
BIST run starts                                           packet being received and pending swap discarded; ``bist_discard`` if there was one
========================================================  ==========================================================

The next header must therefore come no earlier than pin frame F + 2. A page
that was partly written by an aborted packet stays the shadow page and is
rewritten by the next packet. The active page is never written.

4.3 Swap
--------

At the swap the shadow page becomes the active page and the table's valid
flag is set. The frames that use the new page are given in the
specification, section 5.1. After a swap of a table that was already
valid, beams stay unmuted and frames in flight use the old and new pages as
stated there.

5 Resets
========

5.1 Each reset alone
--------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. The effect of each reset alone and
its minimum length are given in the following table. A minimum length
counts cycles of a running clock of that domain.

==========  ====================  ===================================================================
Reset       Minimum length        Effect
==========  ====================  ===================================================================
``rst_n``   16 ``clk`` cycles     lock lost; tables invalid; status cleared; BIST aborted (BIST accesses stop at once and BIST_EN falls two ``clk`` edges later);
                                  the lane FIFOs stop: the read side finishes the word it is sending and then drops
                                  ``beam_valid`` within 4 ``fclk`` cycles, with no word repeated or torn
``frst_n``  16 ``fclk`` cycles    beam lanes go to 0 at once; the core keeps running and its FIFO writes stop
``trst_n``  2 ``tck`` cycles      TAP in Test-Logic-Reset with IDCODE selected; a request to the core is withdrawn;
                                  a running BIST continues
==========  ====================  ===================================================================

5.2 Lane FIFOs
--------------

The lane FIFOs have their own reset, asserted on both sides while either
``rst_n`` or ``frst_n`` is low. The side whose own reset is low resets at
once. The other side sees it through a two-flop synchronizer and clears
synchronously, so its outputs never change in the middle of its clock
cycle. The write pointer reaches the read side through four flops, two more
than the stop signal, so reads stop before a reset write pointer can be
seen. After release the read side raises a ready flag, and the write side
starts once it sees the flag. Each lane starts with a whole sample, beam 0
on lane 0 and beam 4 on lane 1. ``beam_valid`` is driven only for words
written after both sides were released.

6 Test access port
==================

6.1 Controller
--------------

The TAP has the 16-state controller of IEEE 1149.1, with TMS and TDI
sampled on the rising edge of TCK and TDO changed on the falling edge, as
in 'Design of a Reconfiguration Controller Based on ARM+FPGA', section 2.
Five TCK cycles with TMS high reach Test-Logic-Reset from any state. TDO is
0 outside Shift-IR and Shift-DR and goes to 0 at once while the TAP is held
in reset.

``tdo_en`` enables the chip's TDO driver, which IEEE 1149.1 requires to be
inactive outside Shift-IR and Shift-DR. It is registered on the falling
edge of TCK, like TDO. It rises at the first falling edge in
Shift-IR or Shift-DR and falls at the falling edge in Exit1-IR or
Exit1-DR, so TDO carries valid data exactly while ``tdo_en`` is 1. It is 0
while ``trst_n`` or its synchronizer holds the TAP in reset, and in
Test-Logic-Reset. The timing of ``tdo_en`` at each falling edge is given in
the following table, by the controller state during that edge.

===============================  ==========================
State at the falling edge        ``tdo_en`` after the edge
===============================  ==========================
Shift-IR, Shift-DR               1
any other state                  0
TAP in reset (any time)          0, asynchronously
===============================  ==========================

6.2 Instructions
----------------

The instruction register is 4 bits long and captures 0101. Test-Logic-Reset
selects IDCODE. The instructions are listed in the following table.
Unlisted codes select BYPASS.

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

The block has no boundary-scan cells, so EXTEST and SAMPLE/PRELOAD select
the bypass register. The bypass register captures 0. The identification
register holds 0x1B4F0001 (version 1, part 0xB4F0, manufacturer field 0,
bit 0 set).

6.3 Requests to the core
------------------------

The TAP reaches the core by a four-phase request and acknowledge. A
request is issued by the Update-DR of MBIST_CTRL with bit 0 set (a run
request), and by the Update-IR or Update-DR of MBIST_STATUS or CFG_STATUS (a
status request). A request made while another is pending is ignored. A
request is pending until the TAP has seen the acknowledge fall, at most 8
TCK cycles while ``rst_n`` is high.

The core acknowledges each request after it has copied its status into a
holding register. The TAP withdraws the request when it sees the
acknowledge, and the core withdraws the acknowledge when it sees the
request low. The core takes a request only if it has seen the request low
since its own reset. If it leaves reset with a request high that it had
not acknowledged before the reset, it acknowledges it with ``aborted`` set
and starts nothing. ``rst_n`` does not lower an acknowledge: it falls only
once the core has seen the request low. A status register
captures the holding register once the acknowledge has been seen, and
captures 0 in bit 0 (``ready``) before that. ``rst_n`` does not change the
snapshot of a request answered before it. A new request reads the cleared
status. A tester allows 8 TCK cycles in Run-Test/Idle between a request and
the Capture-DR that reads it.

6.4 BIST control register
-------------------------

The register bits are given in the following table. Capture-DR loads the
value last written. Test-Logic-Reset clears it to 00.

=====  ==========  ============================================================
Bit    Name        Function
=====  ==========  ============================================================
0      run         1 at Update-DR: request a BIST run
1      inject      1: the run flips bit 0 of the expected data of ``u_twid``, so it must fail
=====  ==========  ============================================================

6.5 BIST status register
------------------------

The register bits are given in the following table.

=======  ===========  ===================================================================
Bit      Name         Meaning
=======  ===========  ===================================================================
0        ready        the snapshot answers the latest request
1        busy         a BIST run is in progress
2        done         a BIST run has finished since the last ``rst_n``
3        fail         the last finished run found a fault
4        aborted      the latest request was high when the core left reset (section 6.3)
5        fail_ctin    ``u_ctin`` failed
6        fail_ctout   ``u_ctout`` failed
7        fail_twid    ``u_twid`` failed
11:8     fail_pfb     partition 3 to 0 failed (one of its three SRAMs)
15:12    0
=======  ===========  ===================================================================

6.6 Table status register
-------------------------

The register bits are given in the following table. The error bits are
sticky until ``rst_n``.

=======  ==============  ===============================================================
Bit      Name            Meaning
=======  ==============  ===============================================================
0        ready           the snapshot answers the latest request
1        coef_valid      prototype table valid
2        twid_valid      twiddle table valid
3        coef_page       active prototype page, 0 after ``rst_n`` and kept by a BIST run
4        twid_page       active twiddle page, 0 after ``rst_n`` and kept by a BIST run
5        pending_drop    a header came while a swap was pending
6        format_error    invalid beat, wrong length or aborted packet
7        check_error     check sum mismatch
8        bist_discard    a packet or swap was discarded by a BIST run
9        lane_error      a column beat was missing or out of place
10       locked          the slot timing is locked
11       beat_dropped    a configuration beat was dropped
15:12    0
=======  ==============  ===============================================================

7 BIST
======

7.1 Run
-------

A run request starts the BIST on all 15 SRAMs: the top's three and,
through each partition's engine, the partitions' twelve. The datapath stops
as described in the specification, section 5.4, so no beam word is sent
during the run. Each SRAM gets the March C- test (10 accesses per word,
2,560 cycles at 256 words). When it ends, ``busy`` falls, ``done`` rises and
``fail`` and the fail bits show the result. Both tables are then invalid and
the beams stay muted until both are reloaded (section 3.3). ``rst_n`` aborts
a run.

7.2 Run length
--------------

Every engine runs the same sequence from the edge at which its run input
rises, as given in the following table. The action of each step takes
effect at the edge that ends it.

==========  ======  ==========================================================
Step        Cycles  Action
==========  ======  ==========================================================
start       1       run edge seen; the SRAM's functional port is stopped
enter       1       BIST_EN rises
settle      1       first element and address loaded
march       2,560   March C- accesses
drain       2       last read data compared; BIST_EN falls
leave       1       ``done`` of the engine rises; the functional port is free
total       2,566
==========  ======  ==========================================================

The whole run is counted in ``clk`` edges from the edge at which the core
takes the run request (section 6.3), as given in the following table. The
partitions' engines see their run input and return their done through two
register stages each way.

=====  ======================================================================
Edge   Event
=====  ======================================================================
0      run request taken; ``busy`` rises
3      run input of the top's three engines rises
5      run input of the partitions' engines rises
2,569  ``done`` of the top's engines
2,571  ``done`` of the partitions' engines
2,574  ``busy`` falls, ``done`` rises and the fail bits take the result
=====  ======================================================================

A run therefore takes exactly 2,574 cycles. A status request that the core
takes k cycles after the run request shows ``busy`` and the previous result
for k < 2,574, and ``done`` with the result of this run for k >= 2,574.

7.3 SRAMs in reset
------------------

An SRAM macro allows no access in the cycle before and the cycle after a
change of its BIST_EN. While ``rst_n`` is low no SRAM is accessed, neither
by the datapath nor by BIST, from the first ``clk`` edge after ``rst_n``
falls to the release. BIST_EN, which falls two ``clk`` edges after
``rst_n`` (at once in test mode), therefore changes with the SRAM idle, and
the rule holds through a reset that aborts a run.

8 Order where requests meet
===========================

Where two requests can meet on one resource, the outcome is fixed, as given
in the following table.

===============================================  ==================================================================
Requests                                         Outcome
===============================================  ==================================================================
configuration write and datapath read, one SRAM  they use different pages, so reads never see a partly written page
packet check beat and the frame boundary         the swap is at the boundary of pin frame F + 2, whatever the cycle in frame F
second header and pending swap                   header dropped (4.2)
BIST request and packet in flight                packet and pending swap discarded (4.2)
BIST request and a swap at its boundary          either order; both tables are invalid after the run, and
                                                 ``bist_discard`` is set only if the swap was still pending
BIST request during a BIST run                   ignored; status shows ``busy``
status request during a BIST run                 answered at once
``rst_n`` and an unanswered TAP request          acknowledged with ``aborted`` after the reset ends (6.3)
``rst_n`` and an answered TAP request            the acknowledge and the snapshot are kept (6.3)
two configuration beats in one slot              the second is dropped (4.1)
===============================================  ==================================================================
