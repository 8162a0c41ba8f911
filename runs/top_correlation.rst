.. ===========================================================================
   top_correlation.rst : final report timing against sign-off
   ===========================================================================

###################################
Final report against sign-off
###################################

1 Cause
=======

The flow's final report and sign-off extract the same routed layout with
the same OpenRCX rules (the platform's rcx_patterns.rules is the kit's
IHP_rcx_patterns.rules). The flow's 6_final.spef of top_eco_9 is identical
to sign-off's typical SPEF of top_signoff_8, and the partition's differs
only in the escaping of ``/`` inside names. Layer RC and via resistance
therefore play no part.

Two things differ.

* Sign-off reads the nominal extraction once a corner with the capacitance
  scaled, 1.12 at slow and 0.88 at fast (``*C_UNIT 1.12 PF``), resistance
  unchanged. The final report reads its one nominal SPEF into both corners,
  so its slow corner sees 12 % less and its fast corner 12 % more wire
  capacitance than sign-off.
* The final report times the flow's own SDC mode, which keeps repair
  margins: 0.45 ns of hold uncertainty at the partition's SRAM clock pins,
  and scan_en and test_mode left free at the functional period. Sign-off
  times the committed SDC in the func, mbist and shift modes.

Derates (5 % early and late on cells and nets) are set by the SDC in both
and are not a cause. The first effect lowers setup at slow by 58 ps in the
partition and 120 ps in the top. The second puts the partition's hold
85 ps below sign-off's, and the top's setup 68 ps below it once the
capacitance is scaled (``scan_out[3]`` from ``u_pfb1``, timed at 7.233 ns
in the flow's mode).

2 Fix
=====

flow/common/final_rc.tcl is sourced as PRE_FINAL_REPORT_TCL. It replaces
``read_spef`` for the final report's session. The report's own extraction
and 6_final.spef are unchanged. Each corner gets a copy
(6_final_slow.spef, 6_final_fast.spef) whose C_UNIT carries the scale from
FINAL_RC_SCALE, and reads it with ``-corner``. With FINAL_REPORT_MODE set,
the constraints are then cleared and the committed SDC (SDC_SOURCE) is read
in that sign-off mode, with the corner SPEFs read before and after it,
since the port budgets pick their reference pin from the clock arrivals.
The hook stops with FLW-0990 to FLW-0993 when a variable or a corner's
scale is missing or a SPEF has no C_UNIT. Sourced with FINAL_RC_SCALE set
to ``slow 1.12`` alone it stopped with FLW-0991, and on a SPEF header
without C_UNIT with FLW-0992.

The lines below go into the common settings, in the finishing section.
They act only in the final report step (``do-6_report``).

::

    export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_rc.tcl
    export FINAL_RC_SCALE       = slow 1.12 fast 0.88
    export FINAL_REPORT_MODE    = func

3 Results
=========

The final report step was run again on copies of 6_1_fill.odb and
6_1_fill.sdc of both levels (the databases of top_signoff_8 and
pfb_signoff_3), each in a work folder of its own, with the stock
``do-6_report`` target. The following table compares its worst slack
with sign-off's figures in report.json. Capacitance is the total of the
nets' SPEF capacitance that each reads at the slow and fast corners.

=====================  ===============  ===============  ===============  ===============
Figure                 Flow before      Scaled C only    Scaled C, func   Sign-off
=====================  ===============  ===============  ===============  ===============
Top setup              +0.421 ns        +0.301 ns        +0.369 ns        +0.369 ns
Top hold               +0.074 ns        +0.073 ns        +0.080 ns        +0.080 ns
Top capacitance        363.8 / 363.8    407.4 / 320.1    407.4 / 320.1    407.4 / 320.1 pF
Partition setup        +0.328 ns        +0.269 ns        +0.269 ns        +0.269 ns
Partition hold         -0.076 ns        -0.107 ns        +0.008 ns        +0.008 ns
Partition capacitance  285.5 / 285.5    319.8 / 251.2    319.8 / 251.2    319.8 / 251.2 pF
=====================  ===============  ===============  ===============  ===============

With both changes each level's report equals sign-off's to the
picosecond (top setup 0.368615 ns and hold 0.080064 ns, partition setup
0.269273 ns and hold 0.008325 ns, in both). The same
figures came from a session a corner with the committed SDC in func mode
(top slow setup +0.3686 ns, top fast hold +0.0801 ns, partition fast hold
+0.0083 ns), so holding several corners in one session costs nothing
here.

Before the fix the top's setup happened to lie within 52 ps of sign-off,
because the two effects partly cancel. The margins in the top's settings
(SETUP_SLACK_MARGIN, ECO_SETUP_MARGIN, ECO_SRAM_SLEW, ECO_CLOCK_SLEW) were
sized on that gap and have not been changed.

4 Not done
==========

Only the final report step was run. No stage was rebuilt and sign-off was
not run again. The ECO scripts of the top still read the nominal
6_final.spef into both corners, and the partition's Liberty views are
written from it. Those were left as they are. The mbist and shift modes
are not reported by the flow. Their slack equals or exceeds func's at
both levels in sign-off.
