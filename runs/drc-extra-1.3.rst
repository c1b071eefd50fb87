Extra DRC rules on release 1.3
==============================

Sign-off leaves the kit's extra DRC rules out of a release run above 10,000
cells. They were run on release 1.3's base GDS (layout-8-r14, the base with
register clock gates) with ``make drc-extra DRC_EXTRA_PATIENCE=5``, which
runs sign-off's drc check alone from a copy of the configuration with
``extra_rules = true`` and five times the tool time-outs, on 4 threads
beside the other runs.

The GDS was built from an empty build folder at commit ``cd96460``, whose
synthesis script, constraints and flow are those of the release. The base
of the release run (``release-1.3.rst``) has a routed DEF identical byte
for byte to this one, and a GDS of the same length that differs in 1,440
bytes, every one of them inside the date fields of the library and
structure headers (``BGNLIB``, ``BGNSTR``), read by walking both streams
record by record.

The run took 71 minutes (4,268 s in the check). The extra rules were split
into six parts; no part timed out.

::

   PASS  drc          3 of 3 items passed, 4268 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database of the run is empty: the main rules (front end, back
end, wells) and the six parts of the extra rules hold no item
(``back``, ``front``, ``wells``, ``extra0`` to ``extra5``: 0 items each).
Release 1.3's base is therefore clean under the extra rules as well, as
release 1.2's was (``drc-extra-1.2.rst``). The SRAM macros are checked at
their pins only, and density was not run, as in every sign-off run of the
block.

155 MHz revision
----------------

The 155 MHz revision differs from the base by 21 resized cells and the
wires of 130 nets. ``make drc-extra DRC_EXTRA_REVISION=eco
DRC_EXTRA_PATIENCE=5`` at commit ``56e49c6`` ran the same rules on its GDS
(ECO round 1 of commit ``b227912``, whose routed DEF is identical byte for
byte to the release run's), from a copy of the revision's own
configuration. It took 74 minutes (4,448 s in the check), and no part timed
out::

   PASS  drc          3 of 3 items passed, 4448 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database is empty here too (``back``, ``front``, ``wells``,
``extra0`` to ``extra5``: 0 items each), so both revisions of release 1.3
are clean under the extra rules. Density was not run.
