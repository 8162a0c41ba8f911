..
   ===========================================================================
   integration.rst : notes for chip integration of jijiga-bfn
   ===========================================================================

###############################
jijiga-bfn integration notes
###############################

1 Hand-off views
================

The block is delivered as the views listed in the following table. They
are built by ``make signoff`` from a clean checkout, gathered by ``make
handoff`` and not kept in the repository. The top's Liberty views are
written from the flow's constraints, whose driving cell on the clock
inputs adds its delay to every arc.

================  ======================================  =============================
View              File                                    Level
================  ======================================  =============================
GDS               build/handoff/bfn_top.gds               top, partitions included
GDS               build/handoff/bfn_pfb.gds               partition
LEF abstract      build/handoff/bfn_top.lef, bfn_pfb.lef  top and partition
Liberty           build/handoff/*_{slow,fast,typ}.lib     one corner per file
Netlist           build/handoff/bfn_top.v, bfn_pfb.v      final
SPEF              build/handoff/*_{slow,fast}.spef        extracted
SDC               flow/top/bfn_top.sdc                    by mode
================  ======================================  =============================

2 Placement in the chip
=======================

The column lanes enter on the west edge at the spine and the beam, TAP and
scan ports leave on the east edge below the keep-out. The process monitor
sits in the keep-out in the north-east corner, and nothing of the block
crosses it on any layer through TopMetal2. The chip feeds each rail at six
taps on TopMetal2 (specification, section 8.2), and the block's grid is
sized for those taps only.

3 Clocks and resets
===================

``clk`` and ``fclk`` are asynchronous. The chip must keep ``fclk``
running while ``frst_n`` is released, and must hold each reset for its
minimum length (interface specification, section 5.1). The TAP may run
with the core in reset.

4 Test
======

Scan has 11 chains. In scan shift ``test_mode`` and ``scan_en`` are 1 and
``clk`` and ``fclk`` run at up to 20 MHz. The memory BIST runs at the core
clock through the TAP and needs no chip pins beyond the TAP.
