Extra DRC rules on release 1.6
==============================

Sign-off leaves the kit's extra DRC rules out of a release run above 10,000
cells. They were run on both revisions of release 1.6 (layout-8-r17) with
``make drc-extra DRC_EXTRA_PATIENCE=5`` and ``make drc-extra
DRC_EXTRA_REVISION=eco DRC_EXTRA_PATIENCE=5``, which run sign-off's drc
check alone from a copy of each revision's configuration with
``extra_rules = true`` and five times the tool time-outs, on 4 threads each.

The GDS files were built in the project's own build at commit ``e87165e``,
whose synthesis script, constraints, flow and ECO round are those of the
release. Both routed DEFs are identical byte for byte to those of the
release run (``release-1.6.rst``), and the GDS files hold the same records
but for their ``BGNLIB`` and ``BGNSTR`` dates, read by walking both streams
record by record.

::

   base  PASS  drc          3 of 3 items passed, 3910 s
   eco   PASS  drc          3 of 3 items passed, 4106 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database of both runs is empty: the main rules (``back``,
``front``, ``wells``) and the six parts of the extra rules (``extra0`` to
``extra5``) hold no item, and no part timed out. The SRAM macros are
checked at their pins only, and density was not run, as in every sign-off
run of the block. The base's run went beside the release run, and the
155 MHz revision's beside the release run and then CI.
