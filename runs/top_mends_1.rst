.. ===========================================================================
   top_mends_1.rst : three mends of the top's RTL and their tests
   ===========================================================================

###########################################
Run top_mends_1: mends of the top's RTL
###########################################

1 Faults and mends
==================

Three faults of the top's RTL were mended by patches in eco/, which
``make eco-src`` applies after the TDO enable patches of release 1.1. rtl/,
tb/ and tests/ are unchanged. The partition's RTL does not change.

=========================  ==================================================  ===========================
Patch                      Mend                                                Test
=========================  ==================================================  ===========================
eco/taps_rtl.patch         the four ``bfn_pfb`` instances take the top's       ``make taps-sim``
                           TAPS, so the bank at TAPS = 6 or 7 sums TAPS taps
                           and reads only the page that a packet writes
eco/pending_rtl.patch      a configuration beat is judged against the swap's   bench run ``packets``
                           pending state at its own pin cycle: the beats of
                           the last two pin cycles of a frame arrive after
                           the swap at its boundary, so ``u_cfg`` keeps two
                           cycles of the swap and counts them as pending
eco/crossing_rtl.patch     ``req_run_q`` and ``req_inject_q`` in ``u_tap``     ``make crossing-sim``
                           and ``hold_q`` in ``u_mbist`` lose their
                           asynchronous reset; each loads only with a new
                           request or copy
=========================  ==================================================  ===========================

The tests come as patches too: eco/pending_tb.patch extends the case
generator and the bench (the generator runs again on each copy),
eco/taps_tb.patch adds tb/taps_tb.sv and tests/gen_taps.py, and
eco/crossing_tb.patch adds tb/crossing_tb.sv. ``make unmended-src`` makes
the same copy without the three mends, on which each test must fail.

2 Tests on the copy without the mends
=====================================

Each test was run on both copies. The results are given in the following
table.

======================  =========================================  ===========================================
Test                    Without the mends                          With the mends
======================  =========================================  ===========================================
bench run ``packets``   BENCH FAIL (sign-off bench, 16 of 17)      BENCH PASS (bench 17 of 17)
``taps-sim``            TAPS 6 and 7 FAIL, TAPS 8 PASS             TAPS 6, 7 and 8 PASS
``crossing-sim``        FAIL, 2,000 violations                     FAIL, 95 violations (section 4)
======================  =========================================  ===========================================

The packets run puts a header at every cycle of slot 15 of pin frame
F + 1, after a check beat in slot 14 of frame F, with two data beats and
a check beat or a whole packet after it, for headers of both tables.
Without the mend the headers at c1 to c6 are dropped, and only those at
c7 and c8 fail. Those at c7 and c8 leave ``pending_drop`` at 0 and start
a packet, and a whole packet behind them is swapped in:

.. code-block:: text

   ERROR packets t=216094.231 ns cycle=29875: CFG_STATUS read 044b, expected 042b under mask ffff (bits 0060 differ)
   ERROR packets t=233094.231 ns cycle=32225: CFG_STATUS read 044b, expected 042b under mask ffff (bits 0060 differ)
   ERROR packets t=292394.231 ns cycle=40424: CFG_STATUS read 0403, expected 042b under mask ffff (bits 0028 differ)
   ERROR packets t=325994.231 ns cycle=45069: CFG_STATUS read 041f, expected 042b under mask ffff (bits 0034 differ)

``taps-sim`` builds the top at TAPS = 6, 7 and 8 with Icarus and
compares every beam word with the reference model. The stimulus is an
impulse through each tap, with a BIST run first and again from unknown
SRAM contents. Without the mend the impulse of tap 0 at TAPS = 6 (sample
524) comes out at sample 636, which is n0 + 112 as an 8-tap bank gives,
and not at 604. From unknown SRAMs every word is unknown from the first
unmuted frame:

.. code-block:: text

   bist: ERROR t=72522.907 ns cycle=6357: beam 0 of sample 604 is 000000 (I 0, Q 0), expected 7ff000 (I 2047, Q 0)
   bist: ERROR t=74606.235 ns cycle=6645: beam 0 of sample 636 is 7ff000 (I 2047, Q 0), expected 000000 (I 0, Q 0)
   power_up: ERROR t=44902.535 ns cycle=6105: beam 0 of sample 576 is xxxxxx (I x, Q x), expected 000000 (I 0, Q 0)
   FAIL TAPS 7: start after BIST, 2140 errors in 4624 expected words; start from unknown SRAMs, 4618 errors in 4624 expected words (24 s)
   PASS TAPS 8: start after BIST, 5130 beam words equal the model; start from unknown SRAMs, 5130 beam words equal the model (32 s)

``crossing-sim`` builds the top with Verilator and asserts that
``u_tap.req_run`` and ``u_tap.req_inject`` hold while either stage of the
core's request synchronizer is high, and that ``u_mbist.hold`` holds while
either stage of the TAP's acknowledge synchronizer is high. It sweeps the
fall of ``trst_n`` (2 and 5 TCK cycles) and of ``rst_n`` (16 and 40 clk
cycles) from 20 ns before the TCK edge that raises a request to 560 ns
after it in steps of a quarter clk period, for run, run with inject and
both status requests (5,136 points). Without the mends every point at
which an assertion was active fails:

.. code-block:: text

   ERROR req_run while core sees req: req_run went to 0 with the core synchronizer at 01 at 36119.599 ns; trst_n of 200.000 ns fell 0.000 ns earlier, 1.699 ns after the request edge (core synchronizer), run request
   ERROR req_inject while core sees req: req_inject went to 0 with the core synchronizer at 01 at 1040521.407 ns; trst_n of 200.000 ns fell 0.000 ns earlier, 3.507 ns after the request edge (core synchronizer), run+inject request
   FAIL 2000 crossing violations, 0 points not idle again

3 Netlist at TAPS = 8
=====================

The top was synthesized with all patches and again without
eco/taps_rtl.patch, in the flow's synthesis with the same settings. The
two netlists differ only in eight source attributes, which give the line
numbers of the four partition instances. The partition's cell has no
parameter, so the flow's synthesis drops the TAPS override on its
instances (flow/top/config.mk), and the netlist at TAPS = 8 is unchanged
by the mend.

4 Open: the holding register after a short rst_n
================================================

With the mends, ``req_run`` and ``req_inject`` hold in every phase of both
resets, and ``hold`` holds under ``trst_n`` and under ``rst_n`` of 40
cycles. ``crossing-sim`` still fails at 95 of 442 active points with
``rst_n`` at its minimum of 16 cycles:

.. code-block:: text

   TAP first stage          rst_n       16     220      95
   ERROR hold while TAP sees ack: hold went to 00000010 with the TAP synchronizer at 10 at 9587171.524 ns; rst_n of 115.728 ns fell 152.472 ns earlier, 101.153 ns after the request edge (TAP first stage), run request
   FAIL 95 crossing violations, 0 points not idle again

The hazard is not the reset of ``hold_q`` but the refusal after the
reset. When ``rst_n`` falls just after the TAP's first stage has taken
the acknowledge, the core leaves reset with the request still high,
refuses it and copies the status with ``aborted`` about 155 ns after the
fall. The TAP's synchronizer still holds the acknowledge from before the
reset, and it takes its snapshot at the next TCK edge. Reset lengths from
16 to 22 cycles give failures (82 at 17, 31 at 20, 1 at 22), and none do
from 23 cycles on. The item stands in signoff/pending as
``crossing-sim``. A mend would change the handshake after a reset, which
the interface specification, section 6.3, does not give.

5 Not run
=========

The tests ran at one seed each. Both resets together, ``frst_n`` and
requests back to back without a reset between them were not swept, and
the crossing test does not check the status value that a snapshot reads.
