Extra DRC rules on release 1.4
==============================

Sign-off leaves the kit's extra DRC rules out of a release run above 10,000
cells. They were run on release 1.4's base GDS (layout-8-r15) with ``make
drc-extra DRC_EXTRA_PATIENCE=5``, which runs sign-off's drc check alone from
a copy of the configuration with ``extra_rules = true`` and five times the
tool time-outs, on 4 threads beside the release run.

The GDS was built by run signoff-8-7's make run at commit ``dd3002e``,
whose synthesis script, constraints and flow are those of the release
(``78b458b`` changed a comment of the ECO round and run records only). The
base of the release run (``release-1.4.rst``) has a routed DEF identical
byte for byte to this one, and a GDS of the same length whose records
differ only in ``BGNLIB`` and ``BGNSTR``, the date fields (1,452 bytes),
read by walking both streams record by record.

The run took 78 minutes (4,698 s in the check). The extra rules were split
into six parts, and no part timed out.

::

   PASS  drc          3 of 3 items passed, 4698 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database of the run is empty: the main rules (front end, back
end, wells) and the six parts of the extra rules hold no item (``back``,
``front``, ``wells``, ``extra0`` to ``extra5``: 0 items each). The SRAM
macros are checked at their pins only, and density was not run, as in every
sign-off run of the block.

155 MHz revision
----------------

The 155 MHz revision differs from the base by 54 resized cells and the
wires of 103 nets. ``make drc-extra DRC_EXTRA_REVISION=eco
DRC_EXTRA_PATIENCE=5`` at commit ``e680db6`` ran the same rules on its GDS,
from a copy of the revision's own configuration. That ECO round was
rebuilt at that commit after its comment changed, and its routed DEF is
identical byte for byte to the release run's, with the GDS differing in the
same date records. It took 84 minutes (5,041 s in the check), and no part
timed out::

   PASS  drc          3 of 3 items passed, 5041 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database is empty here too (``back``, ``front``, ``wells``,
``extra0`` to ``extra5``: 0 items each), so both revisions of release 1.4
are clean under the extra rules. Density was not run.
