.. ===========================================================================
   make_signoff_2.rst : second whole make signoff, stopped
   ===========================================================================

###################################
make_signoff_2
###################################

1 Run
=====

``make signoff`` was run from a clean clone of commit 51be758, with
build/ empty, an empty HOME, 8 threads and SIGNOFF_RECORD=1. It was the
first run of the parallel script (scripts/make_signoff.sh), of the clock
tree over register clusters, the SRAM antenna diodes, the scaled final
report and repairs on the kit's Liberty 0.1.4 at both corners. It was
stopped by hand after 89 minutes, once the partition's sign-off had
failed and the top's build had stopped.

2 Result
========

The steps that ran are given in the following table.

====================  ======  =====================================================
Step                  Status  Result
====================  ======  =====================================================
build-pfb             pass    26 minutes; final report (func) setup -0.142 ns
check-floorplan-pfb   pass
four-state            pass    0 unknown values in 130,194 samples
column-path           fail    ran before the top existed (script order)
antenna-pfb           pass    no gate over the ratio of 200 without a diode
signoff-pfb           FAIL    25 passed; design, slack and electrical failed
em-pfb                pass    20.6 % of the bar
build-top             fail    the ECO stopped on one antenna violation
tm2-top, channels-top pass    on the top before its ECO
scan-sim, netlist-sim pass    on the top's netlist before its ECO
====================  ======  =====================================================

The partition's sign-off failed three checks::

    design      bench/inside: 4 places where the bench reaches inside the design:
                tb/bfn_tb.sv:80 bind SRAM_1P_behavioral_bm_bist, ...
    slack       setup/func/slow_1p08V_125C -0.062284 ns, col_ctrl[0] to
                u_io.lane0_q[2]$_SDFFCE_PP0P_/D; 9 of 16894 endpoints miss
    electrical  fanout/func/slow_1p08V_125C 1 pins over; worst
                clkbuf_0_u_ana.u_mac/result_clk/X 16 (at most 8)

The top's ECO stopped with::

    Net: u_cti.a_din_q\[0\]
      Pin:   place15778/A (sg13g2_buf_2)
        Layer: Metal2
          Cumulative area ratio:  204.90
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [ERROR FLW-0981] Antenna violations remain after the ECO's routing

3 Causes and fixes
==================

- Design: the bench's SRAM probes were bound into the kit's SRAM models.
  They moved into tb/sram_probes.sv, which only the own runs compile
  (make sram-faults, make netlist-sim).
- Slack: hold repair on the kit's fast view added 763 hold buffers at the
  clock tree stage instead of 542, one of them a 0.91 ns delay cell on the
  input path of ``col_ctrl[0]``. Hold repair went back to the platform's
  fast view, and the SRAM BIST clock pins got 0.15 ns of hold uncertainty
  in the flow mode. A test partition built so (pfb_final_t2, 6 threads)
  passed flat timing under both revisions (0.1.3: +0.223 ns setup, +0.047
  ns hold; 0.1.4: +0.145 ns, +0.007 ns).
- Electrical: a clock buffer over the fanout limit now gets a twin after
  the tree (flow/common/post_cts.tcl).
- Antenna: two diode rounds and two jumper rounds left the net, since the
  router joined the diode above Metal2. The last rounds now size the
  violating gate up one drive.
- column-path now runs after the top's build.

The strict antenna check passed on this partition, so the SRAM diodes
cured the seven nets of make_signoff_1.
