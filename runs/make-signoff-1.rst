Make-signoff-1: the whole make run judged by one summary
========================================================

Commit ``d91ff80`` makes ``make signoff`` judge its checks with
``scripts/check_summary.sh``, as CI does: each check that passes leaves a
result file, utilization at start is a listed miss that counts only when it
ran and printed its figure, and utilization at start and routed are two
targets. The run cloned that commit into a folder beside the project, with
an empty build folder and an empty home folder and no environment but
``PATH`` and ``PDK_ROOT``, and ran ``make -j2 signoff``: synthesis, the
base layout, ECO round 1, both sign-off configurations side by side
(``SIGNOFF_JOBS`` at its default of 4), then the own checks. It took 54
minutes (3,250 s, 22:18 to 23:12), alone on the machine, and ``make``
exited with status 0.

The end of its output::

   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults
   ...
   PASS signoff-base
   PASS signoff-eco
   PASS xcheck
   PASS scan-shift
   PASS scan-shift-eco
   PASS eco-equiv
   PASS eco-limits
   MISS layout-utilization-start: failed, as listed: FAIL: 59.2% is more than 0.5 points from 62.0%
   PASS layout-utilization-routed
   PASS layout-skew
   PASS layout-loop
   10 passed, 0 failed, 1 listed misses (layout-utilization-start)

The routed utilization check ran on its own and passed::

   utilization 69.9% (3495305 um2 of cells and macros in a core of 4999579 um2)

The figures of both sign-off reports equal those of signoff-8-9 and
signoff-eco-9 (``runs/signoff.csv``): setup +0.360 ns at 6.666 ns and
+0.309 ns at 6.45 ns, hold +0.110 ns, 143.75 mW for the base and 148.48 mW
at 6.45 ns. The rtl check again noted that 197 of 63,129 compare points
rest on random cycles rather than a proof. The ECO round resized 20 cells,
moved no register and left all 9,113 clock nets' wires as in the base. The
routed DEFs of the base and of the 155 MHz revision are identical byte for
byte to those of the project's own build of the same commit.

The run was made without ``SIGNOFF_FLAGS=--release``, so it holds neither
configuration to the release bars; release 1.6 (``runs/release-1.6.rst``)
is the last run that did.
