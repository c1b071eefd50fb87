Extra DRC rules on release 1.2
==============================

Sign-off leaves the kit's extra DRC rules out of a release run above 10,000
cells. They were run on release 1.2's base GDS (layout-8-r10, commit
``1eedeca``) with ``make drc-extra DRC_EXTRA_PATIENCE=5``, which runs
sign-off's drc check alone from a copy of the configuration with
``extra_rules = true`` and five times the tool time-outs. The GDS was the
one in the build cache, whose stage checksums all matched ``1eedeca``; the
run used a worktree of that commit with its own build folder, so that the
new layouts could not overwrite the GDS under it.

The run took 140 minutes (8,425 s in the check). The extra rules were split
into six parts; five ended within an hour, and the largest ran for 2 hours
10 minutes on one core. No part timed out.

::

   PASS  drc          3 of 3 items passed, 8425 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Every marker database of the run is empty: the main rules (front end, back
end, wells) and the six parts of the extra rules hold no item. Release 1.2's
base is therefore clean under the extra rules as well. The SRAM macros are
checked at their pins only, and density was not run, as in every sign-off
run of the block.

Release 1.3 changes the netlist and the layout, so the extra rules remain
unchecked on it until the same run is made on its base GDS.
