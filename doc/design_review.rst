..
   ===========================================================================
   design_review.rst : review findings of the plan and their cover
   ===========================================================================

###############################
jijiga-bfn design review
###############################

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault that could be shown with a failing case is listed
in the following table with its fix and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The partitions get staggered ``frame_sync`` but the column sample in
       the same cycle. A plain port register makes partitions 1 to 3 write a
       later cycle's lane value, and a late phase makes ``u_pfb3`` write the
       next slot's sample, so columns 6 and 7 are one sample off.
     - high
     - The column register loads only on a sample beat and holds for the
       slot. ``u_pfb0`` writes 1 cycle and ``u_pfb3`` 7 cycles after the
       sample reaches it (specification, section 2.3). Every partition has
       the same number of spine stages.
     - ``impulse``: the same impulse on all columns gives beam 0 only
   * - R2
     - BIST_EN may not change next to an access, yet the delay lines are
       busy every cycle. March data would reach the beams with
       ``beam_valid`` high, and the tables would hold March patterns
       afterwards.
     - high
     - The BIST stops the datapath, idles one cycle on each side of every
       BIST_EN edge and leaves both tables invalid (specification, section
       5.4). Each SRAM wrapper asserts the idle cycles.
     - ``bist``: BIST in traffic, no beam word until reload, correct after;
       wrapper assertions
   * - R3
     - With the FIFO's write side on ``rst_n`` and its read side on
       ``frst_n``, either reset alone replays stale words or lets the Gray
       pointer jump by more than one code.
     - high
     - One FIFO reset on both sides, released per side, a ready flag and a
       start of each lane with a whole sample (interface specification,
       section 5.2).
     - ``resets``, ``fifo``
   * - R4
     - A packet that follows another one before its swap overwrites the
       pending shadow page, so the active table becomes a mix of two packets
       with no error.
     - high
     - A header during a pending swap is dropped and sets ``pending_drop``.
       The minimum gap is two pin frames after the check beat (interface
       specification, section 4.2).
     - ``packets``
   * - R5
     - ``rst_n`` returns the active page to page 0 while the SRAM keeps old
       contents, so the block runs on unloaded tables with ``beam_valid``
       high.
     - medium-high
     - A valid flag per table, cleared by ``rst_n`` and BIST, set by a
       checked swap. Beams are muted while either is invalid.
     - ``resets``
   * - R6
     - ``rst_n`` alone with the TAP idle after a BIST lets the core take the
       still-high request as new, and ``trst_n`` in mid-BIST looks like a new
       request. The status register was sampled by TCK from core flops.
     - medium
     - The core takes a request only after seeing it low since its reset.
       The TAP withdraws it on acknowledge and in Test-Logic-Reset. Status
       crosses through a holding register qualified by the acknowledge.
     - ``handshake``; the crossing list of the specification, section 6.3
   * - R7
     - The three partition SRAMs are 1,430 um long together and do not fit
       along the 1,200 um far edge.
     - high
     - ``u_adl`` and ``u_coef`` lie along the far edge, ``u_sdl`` is turned
       90 degrees onto a short edge, pins facing the logic.
     - partition placement and its picture; the floorplan check
   * - R8
     - TopMetal2 runs east-west and the top has no north-south metal over
       the partitions, so three of the six taps each feed one strap.
     - high
     - A ring in the die margins (TopMetal2 south and north, TopMetal1 west)
       ties every strap end, and every tap lands on it.
     - top IR-drop run with the six taps per rail as sources
   * - R9
     - The taps do not share the current evenly. The south tap under the hub
       carries up to about 100 mA at 1.25 times peak, so a tap sized for an
       even share exceeds the TopMetal2 limit.
     - high
     - Each tap and its first junctions are sized from the grid's own
       solution at 1.25 times peak.
     - the electromigration check of every grid wire and via at both levels;
       the TM2.bR spacing check
   * - C1
     - After a reset or a BIST run, ``u_sdl`` still holds up to TAPS frames
       computed with invalid tables when both flags are set, so more than
       128 wrong samples per beam would be sent as valid.
     - high
     - Output frame m is sent only if m >= V + 2 (TAPS - 1), V being the
       frame boundary at which both tables became valid (interface
       specification, section 3.3).
     - ``tables``, ``resets``, ``bist``
   * - C2
     - ``rst_n`` alone clears the FIFO's read side asynchronously to
       ``fclk`` while the framer runs, so a beam word or its valid can change
       inside the framer's setup window.
     - high
     - The ``rst_n`` stop reaches the read side through a two-flop
       synchronizer and clears it synchronously. The write pointer crosses
       through four flops, so reads stop first.
     - ``fifo``
   * - C3
     - A packet that overlaps a BIST run loses the beats written while
       functional writes are off, yet passes its check and validates a
       corrupted table.
     - high
     - A BIST run discards the packet being received and any pending swap
       and sets ``bist_discard``.
     - ``bist``
   * - C4
     - A TAP request that is high across a core reset is never acknowledged,
       because the core waits for it to go low and the TAP waits for the
       acknowledge.
     - medium
     - A core leaving reset with a request high acknowledges it with
       ``aborted`` set and starts nothing.
     - ``handshake``
   * - C5
     - The rotated ``u_sdl`` has its Metal4 supply bars parallel to the
       horizontal Metal5 straps, so a strap may meet only a few bars and the
       abstract-level checks still pass.
     - medium
     - Every Metal4 supply bar of ``u_sdl`` is fed from the TopMetal1
       straps through its own Metal5 connection, and the floorplan check
       counts the contacted bars.
     - partition power grid and the floorplan check

2 Release 1.2
=============

The plan of release 1.2 (fill, density and spare cells, specification
section 11) was reviewed in the same way. Its findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R10
     - Filler cells carry Metal1 only in their rails and take 44% of the
       partition's row sites, so the rows read about 30% Metal1 and 32%
       Activ against the 35% minimum. The flow's 2 x 5 um fill at 1.0 um
       from other metal never fits between rails 3.34 um apart, and the
       technology LEF has no Activ or GatPoly.
     - high
     - The density is measured first. Free row sites take decap cells
       where no routed Metal1 conflicts, Activ and GatPoly fill is drawn
       in the GDS top cell outside every cell instance, and metal fill
       follows the kit's rules, not the flow's defaults.
     - fill_measure_1 (the deck on the 1.1 GDS); sign-off's drc with
       density at ``bfn_pfb_fill``
   * - R11
     - The deck's last row and column of 800 x 800 um windows put three
       windows wholly in the empty keep-out, at 0% on every layer, so the
       window rules fail at the top alone, and a pending row keyed by rule
       would hide real misses elsewhere.
     - high
     - Sign-off's drc at ``bfn_top_fill`` runs without the density rules,
       and the project's density check runs the deck on the same GDS,
       fails on any marker in a window clear of the keep-out and takes the
       global figures over the die less the keep-out.
     - ``make density-top``, seen to fail on a copy with a low window
       outside the keep-out
   * - R12
     - The plan repaired timing before the fill, and nothing timed the
       layout after it. Fill must supply three quarters of Metal2 to
       Metal4, mostly at small clearance, while setup already failed at 5%
       more capacitance.
     - medium-high
     - Fill, extraction and timing form a loop: quiet nets (clock nets and
       nets within 0.3 ns of failing setup) keep fill at a distance, and a
       miss is repaired at its cause before the fill is drawn again. Only
       the last pass is signed off. The repair is a stage ahead of the
       decaps that sizes, buffers and adds hold delay under the kit's
       Liberty with 1.15 times the capacitance for the fill
       (specification, section 11.3).
     - the fill levels' run records (pfb_fill_2, top_fill_2), slack before
       and after fill
   * - R13
     - Grounding all fill also slows the capture clock, which credits
       setup on paths into the hub, and slows data wires, which hides
       hold loss where the partition's flat hold is +0.004 ns.
     - medium
     - Each check takes its worse case from extractions with and without
       the grounded fill, merged net by net (setup: data and launch clock
       with fill, capture clock without; hold the reverse).
     - ``make fill-timing`` in every mode and corner at both levels, and
       ``make flat-timing`` with the fill
   * - R14
     - The top's TopMetal2 straps of 24 um a net at a 60 um pitch cover
       80% of the strapped area, so TopMetal2 is at or over its 70%
       maximum before any fill.
     - high
     - The straps are narrowed to 16 um on the frozen database at
       ``bfn_top_fill``, with IR drop and current density at 1.25 times
       peak judged again. The 5 um TM2.bR gap only widens.
     - fill_measure_1 (70.04% on the 1.1 top); ``make density-top``,
       sign-off's ir, ``make grid-report`` and ``make em-top``
