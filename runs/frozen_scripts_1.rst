.. ===========================================================================
   frozen_scripts_1.rst : build scripts of the frozen levels against release 1.1
   ===========================================================================

####################################################################
Run frozen_scripts_1: build scripts of the frozen levels since 1.1
####################################################################

1 Run
=====

The fill levels of release 1.2 start from the final databases of
``bfn_pfb`` and ``bfn_top_eco``, which are built again by ``make signoff``
and must come out as in release 1.1 (make_signoff_8, commit fe69971). The
scripts that build those three levels are flow/pfb, flow/top,
flow/common, designs/, rtl/, tb/, eco/ and the Makefile's sections for
the partition, the top and the ECO. They were compared with fe69971 by:

.. code-block:: text

   git diff --stat fe69971 -- flow/pfb flow/top flow/common designs rtl tb eco
   git diff fe69971 -- Makefile

This record gives the result for the commit that carries it. The diff is
not empty: three scripts changed and one was removed, as given in the
following table. The Makefile's changes lie in its help text and in
sections of its own for the fill levels, the own checks and the
hand-off; no target or variable of the three builds changed.

=================================  ==========================================================
File                               Change and reason
=================================  ==========================================================
flow/pfb/views.tcl                 optional ``VIEW_SPEF`` names the extraction that the
                                   Liberty views read, so that the filled partition's setup
                                   views read the extraction with the fill tied to VSS.
                                   Unset, as in the partition's build, the script reads
                                   ``6_final.spef`` as before; its log line FLW-956 also
                                   names the file
flow/top/views.tcl                 the same for the top's views (FLW-965)
flow/top/report_clock_slew.tcl     the same for the clock slew report, so that the filled
                                   top's clock slew reads the extraction with fill
flow/common/fill_margin.tcl        removed: it served only the own check fill-margin of
                                   release 1.1, which the fill timing check replaces
                                   (specification, section 11.3); no build read it
=================================  ==========================================================

With ``VIEW_SPEF`` unset each changed script computes what it did in
release 1.1. Whether the three levels do come out as in release 1.1 is
shown by the final DEFs of the next clean-clone run of ``make signoff``
against make_signoff_8's; this record does not show it.
